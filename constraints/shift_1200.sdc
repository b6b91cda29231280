# Shift mode of the 1.2 GHz grade rmm_rf_1200: the releases' constraints, with the crossing bounds of its
# 833 ps core period (the specification, Speed grade rmm_rf_1200).

set core_period 833

set constraints [file dirname [file normalize [info script]]]
source $constraints/shift.sdc
