# INPUT PORT BUFFERS
# Setup repair may take out the buffer between an input port and the logic, which sign-off requires at
# every port that switches (it took the one of core_rst_n in one run), so each input port's buffer is
# kept from repair from here on. Output buffers stay open to resizing, which the scan outputs need.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
    incr kept
  }
}
puts "placement: $kept input port buffers kept from repair"

# DERIVATIVE ONLY
# The scan enable leaves are grouped again by place. Each burst channel's peak and holding gates go side by
# side at their midpoint, so that the tree can feed both from one branch and their hold paths share the clock.
if {[info exists ::env(RMM_SCAN_ENABLE_BY_PLACE)]} {
  source $::env(RMM_FLOW)/scan_enable_leaves.tcl
}
if {[info exists ::env(RMM_PAIRED_CHANNEL_GATES)]} {
  set block [ord::get_db_block]
  set pairs 0
  foreach peak [$block getInsts] {
    if {![string match {u_burst.g_channel*.u_channel.u_peak_gate.u_cell} [$peak getName]]} {
      continue
    }
    set holding [$block findInst [string map {u_peak_gate u_holding_gate} [$peak getName]]]
    lassign [$peak getLocation] peak_x peak_y
    lassign [$holding getLocation] holding_x holding_y
    set x [expr {($peak_x + $holding_x) / 2}]
    set y [expr {($peak_y + $holding_y) / 2}]
    $peak setLocation $x $y
    $holding setLocation [expr {$x + [[$peak getMaster] getWidth]}] $y
    incr pairs
  }
  puts "placement: $pairs channel gate pairs side by side"
}

# The FIFO's write port is not registered, so the gates that drive its data, row and enable sit with the
# formatter, and its 128 data bits would cross the south bank row on the few horizontal tracks above the banks. The gates go to the top of
# the pair's pin channel instead, so the bits cross in the centre band and drop down the channel.
if {[info exists ::env(RMM_FIFO_WRITE_AT_CHANNEL)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rams {}
  foreach inst [$block getInsts] {
    if {[string match u_export_fifo.u_ram.u_* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend rams $inst
    }
  }
  lassign [lsort -integer -index 0 [lmap ram $rams {list [[$ram getBBox] xMin] $ram}]] left right
  set left_box [[lindex $left 1] getBBox]
  set right_box [[lindex $right 1] getBBox]
  set mouth_x [expr {([$left_box xMax] + [$right_box xMin]) / 2}]
  set mouth_y [expr {[$left_box yMax] + 3 * $dbu}]
  set drivers {}
  foreach ram $rams {
    foreach iterm [$ram getITerms] {
      set net [$iterm getNet]
      if {![regexp {^w(data|addr|en)_in} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  set index 0
  foreach inst [dict values $drivers] {
    set column [expr {$index % 16 - 8}]
    set row [expr {$index / 16}]
    $inst setLocation [expr {$mouth_x + $column * 4 * $site_width}] [expr {$mouth_y + $row * $row_height}]
    incr index
  }
  puts "placement: $index FIFO write drivers at the top of the pair's channel"
}

if {[info exists ::env(RMM_SCAN_ENABLE_BY_PLACE)] || [info exists ::env(RMM_PAIRED_CHANNEL_GATES)] ||
    [info exists ::env(RMM_FIFO_WRITE_AT_CHANNEL)]} {
  detailed_placement
}

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# TIMING REPORT
set timing_report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} >> $timing_report

# CONSTRAINTS
# The flow stops here if the constraints leave endpoints untimed, a cell or
# macro is placed illegally, or a supply is open.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
  error "placed design: constraints leave gaps, see $setup_report"
}

# PLACEMENT
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_check_grid_$net.rpt
}

# CONGESTION
# A trial route of a copy shows where the placement crowds the wiring.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(LAYOUT_STEPS)
set routable [congestion_trial $::env(REPORTS_DIR)/3_congestion.rpt]
puts "placed design routes without overflow: [expr {$routable ? "yes" : "no"}]"
