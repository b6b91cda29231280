foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# M8 and M9 carry only the grid and would hide the routing under them. This session drops their straps and
# vias before drawing, and writes nothing back.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
save_image -width 800 $::env(PICTURE_FILE)
