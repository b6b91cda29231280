foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ECO CELLS AND NETS
# Only the macros, the cells that ECO 1 added and the nets that they drive or load keep their shapes in this
# session, so the change shows against the floorplan. Nothing is written back.
set block [ord::get_db_block]
proc eco_cell {name} {
  return [expr {[string match eco1_* $name] || [string match clkbuf_eco1_* $name]
                || [string match {u_regs.burst_seen*} [string map {\\ {}} $name]]}]
}
foreach inst [$block getInsts] {
  if {[eco_cell [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set eco_net([$iterm getNet]) 1
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![info exists eco_net($net)]} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![eco_cell [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

save_image -width 800 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M2 true} \
  -display_option {Layers/M3 true} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE_FILE)
