# MACRO CLOCK PINS
if {[info exists ::rmm_macro_clock_pins]} {
  unset_clock_uncertainty -hold $::rmm_macro_clock_pins
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set route_report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_tns > $route_report
report_wns >> $route_report
report_worst_slack -max >> $route_report
report_worst_slack -min >> $route_report
report_clock_skew -setup >> $route_report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $route_report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $route_report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} >> $route_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $route_report
