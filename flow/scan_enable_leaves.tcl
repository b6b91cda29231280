# The scan enable tree is built when the chains are stitched, on the rough placement that comes before the
# pins are placed. By detailed placement many of its leaves span half the die and cross the bank row, where
# they crowd the few horizontal tracks over the macros. Here the enable pins are grouped again by place, and
# the leaves by their new places, each group cut in two along its longer side until it fits a buffer.
set block [ord::get_db_block]

proc split_by_place {items size} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_place [lrange $sorted $cut end] $size]]
}

proc regroup {level fanout master_name} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match "scan_en_tree_${level}_*" [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  set buffers [lsort -dictionary $buffers]
  set source [[[$block findInst [lindex $buffers 0]] findITerm A] getNet]

  # LOADS
  set loads {}
  foreach name $buffers {
    set net [[[$block findInst $name] findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
      $iterm disconnect
    }
  }

  # GROUPS
  set master [[ord::get_db] findMaster $master_name]
  set groups [split_by_place $loads $fanout]
  set index 0
  foreach group $groups {
    set name "scan_en_tree_${level}_$index"
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "scan_en_branch_${level}_$index"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
    }
    set net [[$buffer findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr index
  }

  # Leaves left without loads
  foreach name [lrange $buffers $index end] {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "scan enable: level $level, [llength $loads] loads in [llength $groups] groups, was [llength $buffers]"
}

unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets scan_en_branch_*]
regroup 0 32 BUFx4_ASAP7_75t_R
regroup 1 16 BUFx12_ASAP7_75t_R
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_branch_*]
