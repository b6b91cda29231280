# CONSTRAINTS ON THE ROUTED TREE
# The port delays count from the mean clock arrival, which moves a little with the routed clock wires.
set ::clock_tree_built 1
read_sdc $::env(RMM_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR ON EXTRACTED WIRES
# Scan chain hold met its margin on global routes but missed by a few ps at some scan inputs once the wires
# were extracted, so hold and the limits are repaired again on the routed design. The scan enable tree is
# open to this repair, with its constant lifted, because sign-off holds its slew to the limit in every mode.
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets scan_en_branch_*]
source $::env(LAYOUT_STEPS)
repair_routed_design $::env(RMM_ROUTED_HOLD_MARGIN)
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_branch_*]
set_case_analysis 0 [get_ports scan_en]
