# CONGESTION TRIAL
# Routes a copy of the placed design and returns 1 when it has no overflow.
proc congestion_trial {report_file} {
  return [check_routability -report_file $report_file]
}

# REPAIR ON EXTRACTED WIRES
# With missed_only set, the hold repair pads only the ends that miss the margin. By default it also keeps
# slack in hand at ends that already meet it. A setup margin above 0 is passed on, 0 is the repair's default.
proc repair_routed_design {hold_margin {missed_only 0} {setup_margin 0}} {
  set more_args {}
  if {$missed_only} {
    lappend more_args -hold_args -hold_missed_only
  }
  if {$setup_margin > 0} {
    lappend more_args -setup_margin $setup_margin
  }
  repair_routed_timing -hold_margin $hold_margin -design_args "-slew_margin 10" {*}$more_args \
    -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
}

# ECO ROUTING
# The session must open before the first edit, so that it knows the routes as they stand. Both calls return
# the router's summary of overflow and timing.
proc open_edit_session {} {
  return [follow_edits]
}

proc route_edits {} {
  return [follow_edits -detailed -route_args "-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1" \
    -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"]
}

# EXTRACTION FOR THE TIMER
proc extract_for_timing {rules_file} {
  extract_parasitics -for_timing -ext_model_file $rules_file
}
