# PERIODS

# The crossing bounds follow the functional core period: the releases' 943 ps, or the 1.2 GHz grade's, which
# constraints/shift_1200.sdc sets ahead of this file.
if {![info exists core_period]} {
  set core_period 943
}

# CLOCKS

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name export_clk -period 10000 [get_ports export_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks export_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES

set constraints [file dirname [file normalize [info script]]]
source $constraints/common.sdc

source /opt/signoff/sdc.tcl

# CORE CHAINS AND PORTS

# Chains 0 to 14 hold core registers, chain 15 the export registers.
set core_inputs [get_ports {desc_valid desc_data[*] tod_ns[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# EXPORT CHAIN AND PORTS

set export_inputs [get_ports {m_axis_tready scan_in[15]}]
set export_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] scan_out[15]}]
set export_edge [at_mean_arrival export_clk]
set_input_delay {*}$export_edge -max 4000 $export_inputs
set_input_delay {*}$export_edge -min 0 $export_inputs
set_output_delay {*}$export_edge -max 4000 $export_outputs
set_output_delay {*}$export_edge -min 0 $export_outputs

# CROSSINGS AND RESETS

source $constraints/crossings.sdc
