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
# Where hold is repaired on the routed wires alone, the macros' clock pins carry the extra hold uncertainty of
# their typical-only view here, as they do on global routes otherwise.
set macro_clock_pins {}
if {[info exists ::env(RMM_ROUTED_MACRO_HOLD_UNCERTAINTY)]} {
  foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ fake*"]] {
    if {[string match *clk [get_property $pin name]]} {
      lappend macro_clock_pins $pin
    }
  }
  set_clock_uncertainty -hold $::env(RMM_ROUTED_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
}
# The grade pads only the ends that miss the margin. The repair otherwise pads ends that meet it by some
# picoseconds too, which on route g2 took about 1,030 of its 1,176 cells. The grade also keeps setup slack in
# hand on the routed wires.
set setup_margin 0
if {[info exists ::env(RMM_ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(RMM_ROUTED_SETUP_MARGIN)
}
repair_routed_design $::env(RMM_ROUTED_HOLD_MARGIN) [info exists ::env(RMM_HOLD_MISSED_ONLY)] $setup_margin
if {[llength $macro_clock_pins] > 0} {
  unset_clock_uncertainty -hold $macro_clock_pins
}
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_branch_*]
set_case_analysis 0 [get_ports scan_en]
