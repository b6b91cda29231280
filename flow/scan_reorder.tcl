# Scan chains are stitched by clock gate and place before the clock tree
# exists, so neighbours on a chain can still hang on leaves far apart in the
# tree. Each chain keeps its flops, its first and its last, and the flops
# between them are put in the order of the built tree, so that neighbours
# share a leaf or branch off close to it.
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

# REORDER
set tree_index [dict create]
foreach port {core_clk export_clk} {
  scan_tree_order [[$block findBTerm $port] getNet] tree_index
}
set moved 0
set chained 0
set chains [scan_chains $block]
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
