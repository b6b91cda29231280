# Hold paths into the burst channels' event_time registers, at one corner of the routed DEF.
source [file join [file dirname [info script]] timing_session.tcl]

# EVENT TIME
set endpoints [get_pins -hierarchical {u_burst.g_channel*event_time*/D}]
puts [format "hold WNS %.2f ps, %d event_time endpoints" [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $endpoints]]
report_checks -path_delay min -to $endpoints -group_path_count [llength $endpoints] -endpoint_path_count 1 \
  -format json > $::env(HOLD_STUDY_JSON)
