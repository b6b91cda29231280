# M9 is blocked over the whole block, supply pins and all.
/^    LAYER M7 ;$/{
N
p
s/M7/M9/
}
