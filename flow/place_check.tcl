# The placed design stops the flow here if the constraints leave endpoints
# untimed, a cell or macro is placed illegally, or a supply is open.

# CONSTRAINTS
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
set routable [check_routability -report_file $::env(REPORTS_DIR)/3_congestion.rpt]
puts "placed design routes without overflow: [expr {$routable ? "yes" : "no"}]"
