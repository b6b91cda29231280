set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)

# DESIGN
# One session a corner: with several corners loaded, the fast model took the slow clock to output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from the same model of them.
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
read_sdc $::env(HANDOFF_MODEL_SDC)

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rmm_$corner -cell_name rmm $::env(HANDOFF_LIBERTY)
