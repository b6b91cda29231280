# The abstract lists the threshold implants of the cells again, each over the whole block as the router wrote them.
/^    LAYER M7 ;$/{
N
p
s/M7/LVTN/p
s/LVTN/LVTP/p
s/LVTP/RVTN/p
s/RVTN/RVTP/
}
