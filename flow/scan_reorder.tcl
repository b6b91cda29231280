# Scan chains are stitched by clock gate and place before the clock tree
# exists, so neighbours on a chain can still hang on leaves far apart in the
# tree. Each chain keeps its first flop, may take a last flop that the tree
# reaches earlier, and the flops between them are put in the order of the
# built tree, so that neighbours share a leaf or branch off close to it.
set block [ord::get_db_block]

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# TREE ORDER
# Depth first from the clock port: the registers of a leaf in order of place,
# then the branches below it in order of place.
proc scan_tree_order {net index_var} {
  upvar $index_var index
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [concat [scan_location $inst] [list $inst]]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      set output [scan_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend branches [concat [scan_location $inst] [list [$output getNet]]]
      }
    }
  }
  foreach sink [lsort -integer -index 1 [lsort -integer -index 0 $sinks]] {
    dict set index [lindex $sink 2] [dict size $index]
  }
  foreach branch [lsort -integer -index 1 [lsort -integer -index 0 $branches]] {
    scan_tree_order [lindex $branch 2] index
  }
}

# CHAIN TRACE
# Each scan input is followed back through buffers and inverters to the flop
# or the port that drives it, and the chains are read off from the ports.
proc scan_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc scan_chains {block} {
  set following [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
      error "scan reorder: the scan input of [$inst getName] comes from no flop or port"
    }
    if {[dict exists $following $source]} {
      error "scan reorder: two scan inputs follow $source"
    }
    dict set following $source $inst
  }
  set chains {}
  for {set number 0} {$number < 16} {incr number} {
    set chain {}
    set key "scan_in\[$number\]"
    while {[dict exists $following $key]} {
      set key [dict get $following $key]
      lappend chain $key
    }
    lappend chains $chain
  }
  return $chains
}

# Buffers left with no load once their scan input moved away.
proc scan_sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[scan_output $inst] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# LAST FLOP BY CLOCK ARRIVAL
# Each scan output is timed against the output budget from its chain's last
# flop, which the stitch chose by place before the tree existed. Where a flop
# of the core clock's chains lies within 10 um of that last flop and the built
# tree reaches it at least 5 ps earlier, the two change places: the earlier
# one ends the chain and drives the scan output, and the other joins the body
# of the chain that held it, so every chain keeps its length. A flop whose
# data comes straight from a port or from an export clock flop never ends a
# chain. The arrivals are the timer's, on the propagated tree with placement
# parasitics.
proc scan_arrival {flop} {
  return [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
}

proc scan_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The scan output's link to its chain: the pin where the path to the port
# leaves the functional loads. From the port back, a buffer belongs to the
# scan output alone while its output net has no other load; the first net
# that has one, or the last flop's own output net, holds the link.
proc scan_output_link {block number tail} {
  set port [$block findBTerm "scan_out\[$number\]"]
  set net [$port getNet]
  set link $port
  while {$net ne [[$tail findITerm QN] getNet] && [scan_loads $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set link [[$driver getInst] findITerm A]
    set net [$link getNet]
  }
  set source $net
  while {$source ne [[$tail findITerm QN] getNet]} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      error "scan reorder: scan_out\[$number\] is not driven from [$tail getName]"
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  return $link
}

proc scan_ends_badly {flop export_flops} {
  set net [[$flop findITerm D] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return [dict exists $export_flops $inst]
    }
    if {![scan_is_buffer $inst]} {
      return [scan_crosses $inst $export_flops 2]
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# A synchronizer's first stage may take the export flop through a gate, such as its own reset's AND, and a
# reset synchronizer's flops stay off the chains, so the data is followed through a few gates.
proc scan_crosses {inst export_flops depth} {
  set master_name [[$inst getMaster] getName]
  if {[scan_is_flop $inst]} {
    return [dict exists $export_flops $inst]
  }
  if {[string match DFF* $master_name]} {
    return [expr {[scan_clock_port $inst] ne "core_clk"}]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock] || [string match ICG* $master_name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![scan_is_buffer $source]} {
        if {[scan_crosses $source $export_flops [expr {$depth - 1}]]} {
          return 1
        }
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return 0
}

# The clock port of a flop off the chains, such as a reset synchronizer's, through buffers and clock gates.
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc scan_choose_ends {block chains} {
  set dbu [$block getDbUnitsPerMicron]
  set export_flops [dict create]
  foreach flop [lindex $chains 15] {
    dict set export_flops $flop 1
  }
  set where [dict create]
  for {set number 0} {$number < 15} {incr number} {
    foreach flop [lrange [lindex $chains $number] 1 end-1] {
      dict set where $flop $number
    }
  }
  for {set number 0} {$number < 15} {incr number} {
    set tail [lindex [lindex $chains $number] end]
    lassign [$tail getLocation] tail_x tail_y
    set tail_arrival [scan_arrival $tail]
    set best ""
    set best_arrival [expr {$tail_arrival - 5.0}]
    dict for {flop owner} $where {
      lassign [$flop getLocation] x y
      if {abs($x - $tail_x) + abs($y - $tail_y) > 10 * $dbu} {
        continue
      }
      set arrival [scan_arrival $flop]
      if {$arrival < $best_arrival && ![scan_ends_badly $flop $export_flops]} {
        set best $flop
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      puts [format "scan reorder: chain %d keeps its last flop, %.1f ps" $number $tail_arrival]
      continue
    }
    set owner [dict get $where $best]
    set link [scan_output_link $block $number $tail]
    $link disconnect
    $link connect [[$best findITerm QN] getNet]
    set owner_chain [lindex $chains $owner]
    lset owner_chain [lsearch -exact $owner_chain $best] $tail
    lset chains $owner $owner_chain
    set chain [lindex $chains $number]
    lset chain end $best
    lset chains $number $chain
    dict unset where $best
    dict set where $tail $owner
    puts [format "scan reorder: chain %d ends on %s at %.1f ps for %s at %.1f ps, which joins chain %d" \
      $number [$best getName] $best_arrival [$tail getName] $tail_arrival $owner]
  }
  return $chains
}

# REORDER
set tree_index [dict create]
foreach port {core_clk export_clk} {
  scan_tree_order [[$block findBTerm $port] getNet] tree_index
}
set moved 0
set chained 0
set chains [scan_choose_ends $block [scan_chains $block]]
for {set number 0} {$number < 16} {incr number} {
  set chain [lindex $chains $number]
  if {[llength $chain] < 3} {
    error "scan reorder: chain $number holds [llength $chain] flops"
  }
  set body {}
  foreach flop [lrange $chain 1 end-1] {
    if {![dict exists $tree_index $flop]} {
      error "scan reorder: [$flop getName] is on no clock tree leaf"
    }
    lappend body [list [dict get $tree_index $flop] $flop]
  }
  set order [list [lindex $chain 0]]
  foreach entry [lsort -integer -index 0 $body] {
    lappend order [lindex $entry 1]
  }
  lappend order [lindex $chain end]
  for {set position 1} {$position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    set previous [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    set input [$flop findITerm SI]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
      incr moved
    }
  }
  puts "scan reorder: chain $number [llength $order] flops"
  incr chained [llength $order]
}
set flops 0
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    incr flops
  }
}
if {$chained != $flops} {
  error "scan reorder: the chains hold $chained of $flops scan flops"
}
puts "scan reorder: $moved scan inputs moved, [scan_sweep $block] buffers left without load removed"
