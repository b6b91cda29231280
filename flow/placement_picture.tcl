foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# MACRO NETS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set macro_net([$iterm getNet]) 1
    }
  }
}

# Every other signal net loses its wiring in this session, so the wires leaving the macro pins show above the
# cells. Nothing is written back.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![info exists macro_net($net)]} {
    odb::dbWire_destroy $wire
  }
}

# LOWER LAYERS
save_image -width 800 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M2 true} \
  -display_option {Layers/M3 true} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE_FILE)
