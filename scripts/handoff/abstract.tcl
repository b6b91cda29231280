set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every routing layer in use is blocked over the whole block, so chip signals pass neither through nor between
# its wires, and the chip grid meets the block only at the M9 supply pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLISTS
# Physical-only cells are those whose every pin is a supply: fill, tap and decap.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
  }
}
puts "handoff: physical-only masters [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
