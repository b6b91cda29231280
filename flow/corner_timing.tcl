# One corner and one mode a session, from the routed DEF, as sign-off times them.
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set report $::env(TIMING_REPORT)
set handle [open $report w]
puts $handle [format "corner %s mode %s setup %.1f ps hold %.1f ps setup tns %.1f ps" $::env(TIMING_CORNER) \
  $::env(TIMING_MODE) [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $handle
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} >> $report
