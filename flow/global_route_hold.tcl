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
