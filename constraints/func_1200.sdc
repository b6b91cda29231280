# Functional mode of the 1.2 GHz grade rmm_rf_1200: the releases' constraints at a core period of 833 ps
# (the specification, Speed grade rmm_rf_1200).

set core_period 833

# The 15 core chain ends carry, with scan_en low, a flop that nothing outside the block reads, and the chip reads
# them only in shift mode. At 833 ps the stream outputs' 800 ps would leave 3 ps after the uncertainty for the
# flop, its buffer and the port, so they get 600 ps, which leaves those 203 ps.
set core_scan_out_budget 600

set constraints [file dirname [file normalize [info script]]]
source $constraints/func.sdc
