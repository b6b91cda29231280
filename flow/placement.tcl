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
