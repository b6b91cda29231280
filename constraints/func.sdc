# PERIODS AND BUDGETS

# The releases take these defaults. The 1.2 GHz grade sets its own ahead of this file
# (constraints/func_1200.sdc), and the crossing bounds follow the core period.
if {![info exists core_period]} {
  set core_period 943
}
if {![info exists core_scan_out_budget]} {
  set core_scan_out_budget 800
}

# CLOCKS

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name export_clk -period 2000 [get_ports export_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks export_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES

set constraints [file dirname [file normalize [info script]]]
source $constraints/common.sdc

source /opt/signoff/sdc.tcl

# DESCRIPTORS AND TIME OF DAY

set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 425 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max 470 [get_ports {tod_ns[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {tod_ns[*]}]

# AXI4-STREAM OUTPUT

set export_edge [at_mean_arrival export_clk]
set_input_delay {*}$export_edge -max 1200 [get_ports m_axis_tready]
set_input_delay {*}$export_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$export_edge -max 800 [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set_output_delay {*}$export_edge -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*]}]

# SCAN PORTS

# With scan_en low the chain ends carry no data. They are held to the budgets of the functional ports of their
# clock, so that every chain end stays timed, and shift mode holds them to their own budget. Chains 0 to 14 hold
# core registers, chain 15 the export registers. The core chain ends' output budget is the stream outputs' 800 ps
# in the releases and the grade's own in the 1.2 GHz grade (the specification, Speed grade rmm_rf_1200).
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 425 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max $core_scan_out_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$export_edge -max 425 [get_ports {scan_in[15]}]
set_input_delay {*}$export_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$export_edge -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$export_edge -min 0 [get_ports {scan_out[15]}]

# CROSSINGS AND RESETS

source $constraints/crossings.sdc
