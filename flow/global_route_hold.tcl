# HOLD ON ROUTED WIRES ONLY
# The grade repairs hold on the extracted wires alone. The repair on global routes then gets a hold margin of
# minus one nanosecond, which no path reaches, so it mends the limits and setup only.
if {[info exists ::env(RMM_HOLD_ON_ROUTED_WIRES)]} {
  set ::env(HOLD_SLACK_MARGIN) -1000
  puts "global route: hold is left to the repair on routed wires"
  return
}

# MACRO CLOCK PINS
# Hold is repaired after global routing, with the macros' clock pins at the repair's own hold uncertainty
# until flow/global_route.tcl takes it off again.
set ::rmm_macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ fake*"]] {
  if {[string match *clk [get_property $pin name]]} {
    lappend ::rmm_macro_clock_pins $pin
  }
}
set_clock_uncertainty -hold $::env(RMM_MACRO_HOLD_UNCERTAINTY) $::rmm_macro_clock_pins
puts "global route: [llength $::rmm_macro_clock_pins] macro clock pins at $::env(RMM_MACRO_HOLD_UNCERTAINTY) ps of hold uncertainty"
