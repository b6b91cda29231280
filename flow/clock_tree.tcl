# CLOCK WIRE ESTIMATE
# The platform prices clock wires at about 51 ohm/um, more than twice what M5 and the layers above it have,
# and the tree is routed there. Sizing it with M5's values keeps the insertion delay and the leaf counts honest.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would hang the banks and the ring on a tree of their own, clocked well ahead of the
# registers that feed them. Their clock pins leave the clock net here and join the register tree once it
# is built (clock_tree_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach port {core_clk export_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
    }
  }
}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name port
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
