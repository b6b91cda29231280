# One corner and one mode a session, from the routed DEF, as sign-off times them.
source [file join [file dirname [info script]] timing_session.tcl]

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

# PATHS BETWEEN REGISTERS AND MACROS
# The scan outputs head the setup list, so the worst paths inside the block are reported apart.
set inside_from [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -hierarchical -filter "is_macro"] -filter "direction == output"]]
set inside_to [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -hierarchical -filter "is_macro"] -filter "direction == input"]]
report_checks -path_delay max -from $inside_from -to $inside_to -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -from $inside_from -to $inside_to -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -from $inside_from -to $inside_to -group_path_count 5 -endpoint_path_count 1 -format end >> $report

# SAME-STREAM LOOP, BANK READ RETURN AND RING PORT
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 && full_name =~ u_update.*"]
set ring [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
report_checks -path_delay max -from [get_pins {u_update.a_word*/CLK}] -to [get_pins {u_update.a_word*/D}] \
  -format end >> $report
report_checks -path_delay max -from [get_pins -of_objects $banks -filter "direction == output"] -format end >> $report
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] -format end >> $report
report_checks -path_delay max -from [get_pins -of_objects $ring -filter "direction == output"] -format end >> $report
report_checks -path_delay max -to [get_pins -of_objects $ring -filter "direction == input"] -format end >> $report

# FIFO REGISTER FILES OF THE DERIVATIVE
set fifo_rams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64 && full_name =~ u_export_fifo.*"]
if {[llength $fifo_rams] > 0} {
  report_checks -path_delay max -from [get_pins -of_objects $fifo_rams -filter "direction == output"] -format end >> $report
  report_checks -path_delay max -to [get_pins -of_objects $fifo_rams -filter "direction == input"] -format end >> $report
}
