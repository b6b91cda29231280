foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so the picture shows placement alone.
save_image -width 800 -display_option {Layers/* false} $::env(PICTURE_FILE)
