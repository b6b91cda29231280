set block [ord::get_db_block]

# Nets of the tree that reach register clock pins through buffers alone, with no clock gate or inverter
# on the way. Every register is rising-edge, so these nets carry the clock in its own polarity.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      }
    }
    if {$is_leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MACRO CLOCK GATES ON THE REGISTER TREE
# A macro clock pin loads 25 fF, as much as fifty register clock pins, so a leaf net of the tree cannot take
# it. Each macro clock gate is placed beside its pin, sized up to drive it, and fed from the tree two levels
# above the nearest register leaf. The gate with its 25 fF load is slower than a leaf buffer by about one
# buffer stage, so this clocks the macro with the registers that feed it, and its inputs need less hold delay.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $::macro_clock_gates {
  lassign $gate gate_name inst_name pin_name root_name
  set gate_inst [$block findInst $gate_name]
  lassign [pin_centre [[$block findInst $inst_name] findITerm $pin_name]] pin_x pin_y

  if {![info exists leaves($root_name)]} {
    set leaves($root_name) [register_leaves [$block findNet $root_name]]
  }
  set best "NULL"
  set best_distance 0
  foreach net $leaves($root_name) {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock tree: no register leaf of $root_name for $gate_name"
  }
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set feed_driver [[$feed getFirstOutput] getInst]
  if {[string match BUF* [[$feed_driver getMaster] getName]]} {
    set feed [[$feed_driver findITerm A] getNet]
  }

  # The derivative keeps the gates' wires off the register tree: one buffer beside the feed's driver, on the
  # net above it, drives every gate of that feed, so the feed keeps the load that the tree was balanced for.
  # RMM_MACRO_FEED_LEVELS moves the buffer that many levels further up, to clock the macros ahead of the
  # registers that feed them, whose hold paths then need fewer cells.
  set feed_driver [[$feed getFirstOutput] getInst]
  if {[info exists ::env(RMM_MACRO_FEED_BUFFER)] && [string match BUF* [[$feed_driver getMaster] getName]]} {
    for {set level 0} {$level < $::env(RMM_MACRO_FEED_LEVELS)} {incr level} {
      set above [[[$feed_driver findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
        break
      }
      set feed_driver [$above getInst]
    }
    set feed_name "clkbuf_macro_feed_[$feed_driver getName]"
    set feed_buffer [$block findInst $feed_name]
    if {$feed_buffer eq "NULL"} {
      set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RMM_MACRO_FEED_BUFFER)] $feed_name]
      [$feed_buffer findITerm A] connect [[$feed_driver findITerm A] getNet]
      [$feed_buffer findITerm Y] connect [odb::dbNet_create $block "clknet_macro_feed_[$feed_driver getName]"]
      lassign [$feed_driver getLocation] driver_x driver_y
      $feed_buffer setLocation $driver_x $driver_y
      $feed_buffer setPlacementStatus PLACED
    }
    set feed [[$feed_buffer findITerm Y] getNet]
  }

  $gate_inst swapMaster $gate_master
  [$gate_inst findITerm CLK] connect $feed
  $gate_inst setLocation $pin_x $pin_y
  $gate_inst setPlacementStatus PLACED
  puts [format "clock tree: %s/%s gated by %s from %s, leaf %s" $inst_name $pin_name $gate_name [$feed getName] [$best getName]]
}
global_connect
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RMM_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SCAN ORDER ON THE BUILT TREE
# The chains' last flops are chosen by the tree's arrivals, so the order follows the constraints.
source $::env(RMM_FLOW)/scan_reorder.tcl
estimate_parasitics -placement

set tree_report $::env(REPORTS_DIR)/4_tree.rpt
report_clock_skew -setup > $tree_report
report_clock_skew -hold >> $tree_report
report_clock_min_period >> $tree_report
report_tns >> $tree_report
report_wns >> $tree_report
report_worst_slack -max >> $tree_report
report_worst_slack -min >> $tree_report

# SCAN ENABLE TREE
# The scan enable tree is kept from repair, which would take its buffers out, and the constraints hold
# scan_en constant, so the timer gives its nets no slew at all. Both are lifted for a repair of its slew,
# with a fifth of the limit in hand for the routed wires.
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets scan_en_branch_*]
repair_design -slew_margin 20
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_branch_*]
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
# The macros' data pins need 50 ps of hold from a typical-only view that also stands in at the fast corner.
# Their clock pins get more hold uncertainty during the repair (flow/config.mk), and the constraint's own
# value after.
set macro_clock_pins {}
foreach pin $::macro_clock_pins {
  lappend macro_clock_pins [get_pins "[lindex $pin 0]/[lindex $pin 1]"]
}
# The derivative repairs hold only on global routes, whose estimate comes within a few picoseconds of the
# routed extraction. The placement estimate here was up to 20 ps pessimistic on hold.
if {[info exists ::env(RMM_HOLD_ON_GLOBAL_ROUTE)]} {
  repair_timing_helper -setup
} else {
  set_clock_uncertainty -hold $::env(RMM_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
  repair_timing_helper
  unset_clock_uncertainty -hold $macro_clock_pins
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set tree_report $::env(REPORTS_DIR)/4_tree_repaired.rpt
report_tns > $tree_report
report_wns >> $tree_report
report_worst_slack -max >> $tree_report
report_worst_slack -min >> $tree_report
report_clock_skew -setup >> $tree_report
report_clock_skew -hold >> $tree_report
report_checks -path_delay max -group_path_count 5 -format end >> $tree_report
report_checks -path_delay min -group_path_count 5 -format end >> $tree_report
foreach pin $::macro_clock_pins {
  report_checks -path_delay min -to [get_pins -filter "direction == input" "[lindex $pin 0]/*"] -format end >> $tree_report
}
