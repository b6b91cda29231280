# CONSTRAINTS ON THE ROUTED TREE
# The port delays count from the mean clock arrival, which moves a little with the routed clock wires.
set ::clock_tree_built 1
read_sdc $::env(RMM_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR ON EXTRACTED WIRES
# Scan chain hold met its margin on global routes but missed by a few ps at some scan inputs once the wires
# were extracted, so hold and the limits are repaired again on the routed design.
repair_routed_timing -hold_margin 8 -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
