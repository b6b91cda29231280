set_thread_count 4

# LIBRARIES

# The standard cells come first, since the first library sets the units (ps, fF), and the macros last.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set barred {}
foreach list_file $::env(SYNTH_DONT_USE) {
  set handle [open $list_file]
  lappend barred {*}[split [string trim [read $handle]] "\n"]
  close $handle
}
# Scan flops are placed by the scan stage of the layout, never by synthesis.
lappend barred SDF*
set_dont_use -quiet $barred

# The reset synchronizers alone need a flop with an asynchronous clear. The kit's only one has no scan twin, so
# it is freed here for them and they stay out of the scan chains.
unset_dont_use DFFASRHQNx1_ASAP7_75t_*

# DESIGN RULES

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN

read_rtl -top rmm {*}$::env(SYNTH_RTL)

# CONSTRAINTS

foreach sdc_file $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc_file
}

# Synthesis aims at a late derate 5% above the layout's, to leave room for what placement and the clock tree lose.
set_timing_derate -late -cell_delay $::env(SYNTH_LATE_DERATE)

# An always-enabled gate would otherwise be removed, and every gate must stay for scan and the clock tree.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# SYNTHESIS

set out_dir $::env(SYNTH_DIR)
synthesize -stages $out_dir/stages

write_netlist $out_dir/rmm.new.v

# REPORTS

# Reports time at the constraints' own derate.
set_timing_derate -late -cell_delay 1.05

set report [open $out_dir/report.txt w]
set cells [get_cells *]
set flops [all_registers -cells -edge_triggered]
set gates [get_cells -filter "ref_name =~ ICG*"]
set buffers [get_cells -filter "is_buffer == 1"]
set inverters [get_cells -filter "is_inverter == 1"]
set macros [get_cells -filter "is_macro == 1 || is_memory == 1"]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set lvt [get_cells -filter "ref_name =~ *_ASAP7_75t_L"]
set rvt [get_cells -filter "ref_name =~ *_ASAP7_75t_R"]
puts $report "instances    [llength $cells]"
puts $report "flops        [llength $flops]"
puts $report "clock gates  [llength $gates]"
puts $report "buffers      [llength $buffers]"
puts $report "inverters    [llength $inverters]"
puts $report "macros       [llength $macros]"
puts $report [format "cell area    %.1f um2 (macros included)" $area]
puts $report "RVT [llength $rvt], LVT [llength $lvt], SLVT [llength $slvt]"
close $report

report_results >> $out_dir/report.txt
report_checks -path_count 20 -format end >> $out_dir/report.txt
report_checks -path_count 5 >> $out_dir/report.txt
report_estimate -path_count 4 >> $out_dir/report.txt
report_cell_usage -flat > $out_dir/cells.txt
