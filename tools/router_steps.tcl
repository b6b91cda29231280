# CONGESTION TRIAL
# Routes a copy of the placed design and returns 1 when it has no overflow.
proc congestion_trial {report_file} {
  return [check_routability -report_file $report_file]
}

# REPAIR ON EXTRACTED WIRES
proc repair_routed_design {hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -design_args "-slew_margin 10" \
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
