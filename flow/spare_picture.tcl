foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# SPARE CLUSTERS
# Only the macros and the spare and tie cells are kept in this session, so the clusters stand out. Nothing is
# written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

save_image -width 800 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE_FILE)
