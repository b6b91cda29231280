set_thread_count $::env(HANDOFF_THREADS)

# The resolved constraints are read alone, without the sign-off command's procedures, and written again for
# comparison with what the committed ones give.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_REREAD)
