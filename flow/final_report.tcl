# PARASITICS BY CORNER
# The stock report reads the extracted parasitics into one corner only, which leaves fast-corner hold off
# by a few ps against sign-off. The constraints are read again after them, so that the port delays count
# from the mean clock arrival on the extracted wires, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(RMM_SDC)

# TIMING
set final_report $::env(REPORTS_DIR)/6_final_timing.rpt
report_tns > $final_report
report_wns >> $final_report
report_worst_slack -max >> $final_report
report_worst_slack -min >> $final_report
report_clock_skew -setup >> $final_report
report_clock_skew -hold >> $final_report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $final_report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $final_report
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew} >> $final_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final_report

# AREA
report_design_area >> $final_report

# IR DROP AT THE BUMPS
source $::env(RMM_FLOW)/ir_bumps.tcl
