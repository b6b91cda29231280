set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# Follows a pin back through buffers and inverters to a port, a flop or a
# clock gate's output.
proc source_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return [list port [[lindex [$net getBTerms] 0] getName]]
}

proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while 1 {
    lassign [source_of $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind eq "inst" && [string match ICG* [[$object getMaster] getName]]} {
      set net [[$object findITerm CLK] getNet]
      continue
    }
    error "scan: no clock port found for [$flop getName]"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [$::scan_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders objects along a path that runs east on one band of rows and west on
# the next, so that neighbours in the list are neighbours on the die. Each
# entry pairs an instance, whose place counts, with the object to return.
set ::scan_band 10.8
proc serpentine {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst object
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($::scan_band * $::scan_dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $object]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc by_place {insts} {
  set entries {}
  foreach inst $insts {
    lappend entries [list $inst $inst]
  }
  return [serpentine $entries]
}

# A chain must not end on a flop whose data comes straight from a port or
# from the other clock, such as a synchronizer's first stage, because the
# scan output would then carry that crossing.
proc ends_badly {flop clock} {
  lassign [source_of [[$flop findITerm D] getNet]] kind object
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "inst"} {
    return [crosses $object $clock 2]
  }
  return 0
}

# A synchronizer's first stage may take the other clock's flop through a gate, such as its own reset's AND,
# and a reset synchronizer's flops stay off the chains, so the data is followed through a few gates to the
# flops that drive it.
proc crosses {inst clock depth} {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    return [expr {[dict get $::scan_clock $inst] ne $clock}]
  }
  if {[string match DFF* $master_name]} {
    return [expr {[clock_of $inst] ne $clock}]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock] || [string match ICG* $master_name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] kind object
    if {$kind eq "inst" && [crosses $object $clock [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc port {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  return $bterm
}

proc stitch {number chain} {
  set previous [[port "scan_in\[$number\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties each scan output low. The tie cell goes once the port
  # moves to the last flop.
  set out [port "scan_out\[$number\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tied eq "NULL"} {
    return
  }
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

# Clock gate or port that clocks a flop, through buffers.
proc gate_of {flop} {
  lassign [source_of [[$flop findITerm CLK] getNet]] kind object
  if {$kind eq "inst"} {
    return [$object getName]
  }
  return $object
}

# Orders flops so that the flops of one clock gate follow each other, with the
# gates in the order of their flops' centre on the serpentine. Neighbours on a
# chain then share a gated branch except at one hop a gate.
proc by_gate {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [gate_of $flop] $flop
  }
  set entries {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend entries [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [by_place $members]]
  }
  set keyed {}
  foreach entry $entries {
    lassign $entry x y members
    set row [expr {int($y / ($::scan_band * $::scan_dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return [list [dict size $groups] $ordered]
}

# Chain ends near the south edge, where the scan ports go. The core is cut
# into one strip a chain, and each strip gives its chain the two flops lowest
# in it, the lower one as the last flop unless it may not end a chain.
proc south_ends {flops chains clock} {
  set core [$::scan_block getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $chains}]
  set strips [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set strip [expr {min($chains - 1, int(($x - [$core xMin]) / $width))}]
    dict lappend strips $strip [list $y $flop]
  }
  set ends {}
  for {set number 0} {$number < $chains} {incr number} {
    if {![dict exists $strips $number]} {
      error "scan: no $clock flop in strip $number of the core"
    }
    set candidates [lsort -integer -index 0 [dict get $strips $number]]
    set tail ""
    foreach candidate $candidates {
      if {![ends_badly [lindex $candidate 1] $clock]} {
        set tail [lindex $candidate 1]
        break
      }
    }
    if {$tail eq ""} {
      error "scan: every $clock flop of strip $number takes its data from outside the clock"
    }
    set head ""
    foreach candidate $candidates {
      if {[lindex $candidate 1] ne $tail} {
        set head [lindex $candidate 1]
        break
      }
    }
    if {$head eq ""} {
      error "scan: strip $number holds a single $clock flop"
    }
    lappend ends [list $head $tail]
  }
  return $ends
}

proc without {list items} {
  set drop [dict create]
  foreach item $items {
    dict set drop $item 1
  }
  set kept {}
  foreach item $list {
    if {![dict exists $drop $item]} {
      lappend kept $item
    }
  }
  return $kept
}

# CLOCK OF EVERY SCAN FLOP
set ::scan_clock [dict create]
set core_flops {}
set export_flops {}
foreach flop [scan_flops] {
  set clock [clock_of $flop]
  dict set ::scan_clock $flop $clock
  switch $clock {
    core_clk {lappend core_flops $flop}
    export_clk {lappend export_flops $flop}
    default {error "scan: [$flop getName] is clocked by $clock"}
  }
}

# CORE CHAINS 0 TO 14
set chains 15
set ends [south_ends $core_flops $chains core_clk]
lassign [by_gate [without $core_flops [concat {*}$ends]]] gates ordered
set total [llength $ordered]
set start 0
for {set number 0} {$number < $chains} {incr number} {
  set end [expr {($number + 1) * $total / $chains}]
  lassign [lindex $ends $number] head tail
  set chain [concat [list $head] [lrange $ordered $start [expr {$end - 1}]] [list $tail]]
  stitch $number $chain
  puts "scan: chain $number core_clk [llength $chain] flops"
  set start $end
}
puts "scan: core chains cross $gates clock branches"

# EXPORT CHAIN 15
lassign [lindex [south_ends $export_flops 1 export_clk] 0] head tail
lassign [by_gate [without $export_flops [list $head $tail]]] gates ordered
stitch 15 [concat [list $head] $ordered [list $tail]]
puts "scan: chain 15 export_clk [expr {[llength $ordered] + 2}] flops over $gates clock branches"

# SCAN ENABLE TREE
# Leaves of at most 32 enable pins along the same serpentine, then one level
# of 16 leaves a branch. The tree is kept from later repair, which would
# otherwise remove it as it removes the netlist's buffers.
set scan_en [[port scan_en] getNet]
set loads {}
foreach iterm [$scan_en getITerms] {
  lappend loads $iterm
}

proc build_level {net loads fanout master_name level} {
  set master [[ord::get_db] findMaster $master_name]
  set entries {}
  foreach load $loads {
    lappend entries [list [$load getInst] $load]
  }
  set ordered [serpentine $entries]

  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $::scan_block $master "scan_en_tree_${level}_$index"]
    set branch [odb::dbNet_create $::scan_block "scan_en_branch_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      $load disconnect
      $load connect $branch
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

set leaves [build_level $scan_en $loads 32 BUFx4_ASAP7_75t_R 0]
set branches [build_level $scan_en $leaves 16 BUFx12_ASAP7_75t_R 1]
global_connect
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets scan_en_branch_*]
puts "scan: scan_en drives [llength $branches] branches and [llength $leaves] leaves over [llength $loads] pins"
