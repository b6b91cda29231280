# Spare cells of release 1.4 on the routed layout of route g4.
# Every object is found by its name or by its connections. The spares take free sites in place of fill, and every
# other cell of the start stays where it is, as it is.

set_thread_count $::env(SPARE_THREADS)

# SESSION
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SPARE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SPARE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(SPARE_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "spare: $text"
}

source $::env(LAYOUT_STEPS)
set start_timing [open_edit_session]

# CLUSTER MIX
# Each member is listed with the tie that its inputs take. The NAND, AOI and flop inputs are split between the
# two ties so that neither drives more than 19 pins.
set mix {
  flop      SDFHx1_ASAP7_75t_R    {D low SI low SE low}
  nand3     NAND3x1_ASAP7_75t_R   {A high B high C high}
  nor3      NOR3x1_ASAP7_75t_R    {A low B low C low}
  xor2      XOR2xp5_ASAP7_75t_R   {A low B low}
  nor2_0    NOR2xp67_ASAP7_75t_R  {A low B low}
  nor2_1    NOR2xp67_ASAP7_75t_R  {A low B low}
  aoi22     AOI22xp5_ASAP7_75t_R  {A1 high A2 high B1 high B2 high}
  oai22     OAI22xp5_ASAP7_75t_R  {A1 low A2 low B1 low B2 low}
  buffer    BUFx2_ASAP7_75t_R     {A low}
  nand2_0   NAND2xp5_ASAP7_75t_R  {A high B high}
  nand2_1   NAND2xp5_ASAP7_75t_R  {A high B high}
  inverter_0 INVx1_ASAP7_75t_R    {A low}
  inverter_1 INVx1_ASAP7_75t_R    {A low}
  tie_high  TIEHIx1_ASAP7_75t_R   {}
  tie_low   TIELOx1_ASAP7_75t_R   {}
}

# START STATE
# Every cell but fill is kept with its master and place, to prove at the end that none of them changed.
proc is_fill {master_name} {
  return [regexp {^(FILLER|FILLERxp5)_ASAP7} $master_name]
}

set start_cells {}
set start_fill {}
set fill_masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {[is_fill $master_name]} {
    dict set start_fill [$inst getName] [list $master_name $x $y [$inst getOrient]]
    if {[lsearch -exact $fill_masters $master_name] < 0} {
      lappend fill_masters $master_name
    }
  } else {
    dict set start_cells [$inst getName] [list $master_name $x $y [$inst getOrient]]
  }
}
note "[dict size $start_cells] cells and [dict size $start_fill] fill cells at the start, fill of [lsort $fill_masters]"

# ROWS AND OCCUPIED SPANS
# Rows are keyed by their lower edge. A span is taken by any cell that is not fill, so a spare lands only on
# sites that hold fill or nothing.
set site_width 54
set row_height 270
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict lappend rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
set fill_at {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[is_fill [[$inst getMaster] getName]]} {
      dict lappend fill_at $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set row_heights [lsort -integer [dict keys $rows]]
dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}

# The free stretch of the row at height y nearest to x_want for a cell of the given width, as {cost x orient}.
proc nearest_free {y x_want width} {
  set best {}
  if {![dict exists $::rows $y]} {
    return {}
  }
  set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  foreach row [dict get $::rows $y] {
    lassign $row row_low row_high orient
    set gap_low $row_low
    foreach span [concat $spans [list [list $row_high $row_high]]] {
      lassign $span span_low span_high
      if {$span_high <= $row_low} {
        continue
      }
      set gap_high [expr {min($span_low, $row_high)}]
      if {$gap_high - $gap_low >= $width} {
        set x [expr {max($gap_low, min($x_want, $gap_high - $width))}]
        set x [expr {$row_low + (($x - $row_low) / $::site_width) * $::site_width}]
        if {$x < $gap_low} {
          incr x $::site_width
        }
        if {$x + $width <= $gap_high} {
          set cost [expr {abs($x - $x_want)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $orient]
          }
        }
      }
      set gap_low [expr {max($gap_low, $span_high)}]
      if {$gap_low >= $row_high} {
        break
      }
    }
  }
  return $best
}

# Takes the span for a new cell and removes the fill under it.
proc claim {y x_low x_high} {
  dict lappend ::taken $y [list $x_low $x_high]
  dict set ::taken $y [lsort -integer -index 0 [dict get $::taken $y]]
  if {![dict exists $::fill_at $y]} {
    return 0
  }
  set kept {}
  set removed 0
  foreach fill [dict get $::fill_at $y] {
    lassign $fill fill_low fill_high inst
    if {$fill_low < $x_high && $fill_high > $x_low} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_at $y $kept
  return $removed
}

# CLOCK LEAVES
# The ungated leaves of a clock are the nets below its port, through buffers of the tree alone, that clock a
# register. A clock gate ends the walk, so no spare flop hangs behind one.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_leaves {port} {
  set leaves {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [centre $inst]
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

set leaves {}
foreach port {core_clk export_clk} {
  dict set leaves $port [clock_leaves $port]
  note "$port: [llength [dict get $leaves $port]] ungated leaf nets"
}

# The clock of the logic around a place is the one that clocks most of the 20 registers nearest to it.
set register_clocks {}
foreach port {core_clk export_clk} {
  foreach leaf [dict get $leaves $port] {
    foreach sink [lindex $leaf 1] {
      lappend register_clocks [concat $sink $port]
    }
  }
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc local_clock {place} {
  set near {}
  foreach register $::register_clocks {
    lappend near [list [manhattan $register $place] [lindex $register 2]]
  }
  set votes {core_clk 0 export_clk 0}
  foreach register [lrange [lsort -real -index 0 $near] 0 19] {
    dict incr votes [lindex $register 1]
  }
  return [expr {[dict get $votes export_clk] > [dict get $votes core_clk] ? "export_clk" : "core_clk"}]
}

proc nearest_leaf {port place} {
  set best {}
  foreach leaf [dict get $::leaves $port] {
    foreach sink [lindex $leaf 1] {
      set distance [manhattan $sink $place]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $leaf 0] $sink]
      }
    }
  }
  return $best
}

# A new cell on the free sites nearest to a place, within 11 rows, with the fill under it removed.
proc place_cell {master_name name x_target y_target} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  set width [$master getWidth]
  set best {}
  foreach y $::row_heights {
    if {abs($y + $::row_height / 2 - $y_target) > 11 * $::row_height} {
      continue
    }
    set free [nearest_free $y [expr {$x_target - $width / 2}] $width]
    if {$free eq {}} {
      continue
    }
    lassign $free cost x orient
    set cost [expr {$cost + abs($y + $::row_height / 2 - $y_target)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $orient]
    }
  }
  if {$best eq {}} {
    error "spare: no free site for $name"
  }
  lassign $best cost x y orient
  incr ::fill_removed [claim $y $x [expr {$x + $width}]]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

# CLUSTERS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set spare_cells {}
set new_nets {}
set fill_removed 0
set clock_stub 5000
set clock_buffer BUFx2_ASAP7_75t_R
set clusters [open $::env(SPARE_CLUSTERS)]
while {[gets $clusters line] >= 0} {
  lassign $line cluster x_um y_um
  set x_target [expr {round($x_um * 1000)}]
  set y_target [expr {round($y_um * 1000)}]
  set members {}

  # Each member takes the free sites nearest to the cluster's place, the largest first.
  foreach {role master_name pins} $mix {
    dict set members $role [place_cell $master_name ${cluster}_$role $x_target $y_target]
  }

  # Ties
  set high [odb::dbNet_create $block ${cluster}_high]
  set low [odb::dbNet_create $block ${cluster}_low]
  [[dict get $members tie_high] findITerm H] connect $high
  [[dict get $members tie_low] findITerm L] connect $low
  lappend new_nets $high $low
  foreach {role master_name pins} $mix {
    foreach {pin tie} $pins {
      [[dict get $members $role] findITerm $pin] connect [expr {$tie eq "high" ? $high : $low}]
    }
  }

  # The flop joins the nearest ungated leaf of the clock around it, so that it has a known state one edge after
  # power-up and no register pin goes unclocked. The tree's buffers stay as they are. A flop farther than
  # 5 um from the leaf's nearest register takes its clock through a buffer of its own beside that register,
  # because a long branch on the leaf net delays the leaf's registers and eats their hold margin.
  set flop [dict get $members flop]
  set port [local_clock [centre $flop]]
  lassign [nearest_leaf $port [centre $flop]] leaf_distance leaf sink
  lappend new_nets $leaf
  if {$leaf_distance > $clock_stub} {
    set buffer [place_cell $clock_buffer ${cluster}_clock_buffer {*}$sink]
    [$buffer findITerm A] connect $leaf
    set flop_clock [odb::dbNet_create $block ${cluster}_clock]
    $flop_clock setSigType CLOCK
    [$buffer findITerm Y] connect $flop_clock
    [$flop findITerm CLK] connect $flop_clock
    lappend new_nets $flop_clock
    dict set members clock_buffer $buffer
  } else {
    [$flop findITerm CLK] connect $leaf
  }

  foreach inst [dict values $members] {
    $inst setDoNotTouch 1
  }
  note [format "%s at (%.2f, %.2f) um: clock %s from %s, its nearest sink %.1f um away%s" $cluster $x_um $y_um $port \
    [$leaf getName] [expr {$leaf_distance / 1000.0}] [expr {$leaf_distance > $clock_stub ? ", through a buffer" : ""}]]
}
close $clusters
global_connect
foreach net $new_nets {
  if {[$net getSigType] ne "CLOCK"} {
    $net setDoNotTouch 1
  }
}
note "[llength $spare_cells] spare and tie cells added, $fill_removed fill cells removed"

# ROUTING
# The start's cells are fixed while the router lays the tie nets and joins each spare flop to its leaf.
set held {}
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set places_before {}
foreach inst $spare_cells {
  dict set places_before [$inst getName] [$inst getLocation]
}
set result [route_edits]
note "before the spares: $start_timing"
note "after routing: $result"

# FILL
# The router may take fill out beside the new nets. Start fill comes back in place wherever no spare sits,
# and the gaps left get new fill of the start's masters.
set restored 0
dict for {name fill} $start_fill {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  lassign $fill master_name x y orient
  set master [$db findMaster $master_name]
  set clash 0
  foreach inst $spare_cells {
    set box [$inst getBBox]
    if {[$box yMin] == $y && $x < [$box xMax] && $x + [$master getWidth] > [$box xMin]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix FILLER_spare_ $fill_masters
global_connect
note "$restored start fill cells put back after routing"

# PROOF OF THE START
# No start cell may have moved, changed master or gone, and no spare may have moved during routing.
set changed 0
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  lassign $cell master_name x y orient
  if {$inst eq "NULL"} {
    note "start cell $name is gone"
    incr changed
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master_name || $now_x != $x || $now_y != $y} {
    note "start cell $name changed"
    incr changed
  }
}
foreach inst $spare_cells {
  if {[$inst getLocation] ne [dict get $places_before [$inst getName]]} {
    note "[$inst getName] moved during routing"
    incr changed
  }
}
if {$changed > 0} {
  error "spare: $changed cells changed"
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach inst $spare_cells {
  lassign [centre $inst] x y
  note [format "%s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
write_db $::env(SPARE_OUTPUT)
