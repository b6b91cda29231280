# CLOCK WIRE ESTIMATE
# The platform prices clock wires at about 51 ohm/um, more than twice what M5 and the layers above it have,
# and the tree is routed there. Sizing it with M5's values keeps the insertion delay and the leaf counts honest.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Every clock pin of the banks and the ring is driven by a clock gate of its own. The tree builder would
# hang those gates on a tree of their own, clocked well ahead of the registers that feed the macros, so
# the gates' clock pins leave the clock net here and join the register tree once it is built
# (clock_tree_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
      error "clock tree: [$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set port_net [[$gate findITerm CLK] getNet]
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    lappend ::macro_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] [$port_net getName]]
  }
}
foreach gate $::macro_clock_gates {
  lassign $gate gate_name
  [[$block findInst $gate_name] findITerm CLK] disconnect
}
puts "clock tree: [llength $::macro_clock_gates] macro clock gates held off the tree"
