# CORE TO EXPORT

set core_to_export [get_pins {*u_write_pointer_sync.first_stage*/D *u_core_reset_export.first_stage*/D}]
# The write pointer is Gray coded and the core reset is a level, so only the skew between bits matters. The pointer can step at every core edge, so with each bit's path within one core period ($core_period ps, from the mode's file) a step reaches the export synchronizer before the next one leaves, and the synchronizer samples one of two adjacent codes, never a mix of two steps.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_export
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_export

# The derivative keeps its FIFO words in register files, whose read side is clocked by export_clk, so only the flop FIFO of releases 1.0 and 1.1 has these entries.
set entries [get_pins -quiet {u_export_fifo.g_entry*.entry*/CLK}]
if {[llength $entries] > 0} {
  # An entry is read only after the write pointer that covers it has passed both synchronizer stages, which leaves its word at least two export periods to settle. One export period bounds it.
  set_max_delay 2000 -ignore_clock_latency -from $entries -to [get_clocks export_clk]
  # The clocks are asynchronous, so the crossing has no hold relation.
  set_false_path -hold -from $entries -to [get_clocks export_clk]
}

# EXPORT TO CORE

set export_to_core [get_pins {*u_read_pointer_sync.first_stage*/D *u_export_reset_core.first_stage*/D *u_core_reset_ack.first_stage*/D}]
# The read pointer is Gray coded and the export reset and its acknowledge are levels, so only the skew between bits matters. The pointer steps at most once an export period, so one core period ($core_period ps) is tighter than the rule needs, and it keeps every bit within one core edge of the others at the core synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks export_clk] -to $export_to_core
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks export_clk] -to $export_to_core

# RESET PINS

# core_rst_n clears its synchronizer at once and is released through it, so it is bounded like a crossing, to one core period ($core_period ps).
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The pin has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# export_rst_n clears its synchronizer at once and is released through it, so it is bounded like a crossing, to one export period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports export_rst_n]
# The pin has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports export_rst_n]
