set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# The router can only block every layer in use over the whole die, which blocks M9 over the supply pins and lists
# the implant layers too. Its obstructions are rewritten: the routing layers below M8 stay blocked as written, M8
# is blocked on the block's own straps only, and M9 holds nothing but the pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OCCUPIED_LEF)

set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set strap_layer [$tech findLayer M8]

# M8 STRAPS
# Their vias to M7 and M9 lie within them, and signals stop at M7.
set straps {}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          expr {double($value) / $units}
        }]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "handoff: the database has no M8 straps"
}

# OBSTRUCTIONS
set handle [open $::env(HANDOFF_OCCUPIED_LEF)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set text ""
set section ""
set kept {}
foreach line $lines {
  if {$section eq "obstructions"} {
    if {[regexp {^\s*LAYER (\S+) ;\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
      set keep [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$strap_layer getRoutingLevel]}]
      if {$keep} {
        lappend kept $name
      }
    } elseif {[regexp {^\s*END\s*$} $line]} {
      append text "    LAYER M8 ;\n"
      foreach strap $straps {
        append text "     RECT  [join $strap] ;\n"
      }
      set section done
    } elseif {![regexp {^\s*RECT } $line]} {
      error "handoff: unexpected obstruction line: $line"
    }
    if {$section eq "obstructions" && !$keep} {
      continue
    }
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    if {$section ne ""} {
      error "handoff: $::env(HANDOFF_OCCUPIED_LEF) has more than one obstruction section"
    }
    set section obstructions
    set keep 0
  }
  append text $line "\n"
}
if {$section ne "done"} {
  error "handoff: $::env(HANDOFF_OCCUPIED_LEF) has no obstruction section"
}

set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle $text
close $handle
puts "handoff: obstructions kept on $kept, M8 blocked on [llength $straps] straps"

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
