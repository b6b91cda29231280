# ECO 1 on the routed layout of release 1.0: burst seen flags and identifier 0x524D4D02.
# Every object is found by its name or by its connections. New cells take free sites beside the cells that they
# connect to, and every cell of the start stays where it is.

set_thread_count $::env(ECO_THREADS)

# SESSION
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# The routing session opens before the edits, so that it knows the routes as they stand.
source $::env(LAYOUT_STEPS)
set start_timing [open_edit_session]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# The database keeps the brackets of instance names escaped, as DEF writes them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# Output net of a register, by the name that synthesis gave it.
proc register_qn {pattern {masters SDFH*}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [string match $masters [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [[[lindex $found 0] findITerm QN] getNet]
}

set new_cells {}
set changed_nets {}

proc changed {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

# A new cell with its inputs on the given nets and its output on a new net named after it.
proc gate {master name inputs {output Y}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend ::new_cells $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    changed $net
  }
  if {$output ne ""} {
    set net [odb::dbNet_create $::block ${name}_y]
    [$inst findITerm $output] connect $net
    changed $net
    return $net
  }
  return $inst
}

# Moves load pins from their net to a new driver.
proc move_load {iterm net} {
  changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  changed $net
}

# FILL
# Fill gives way to new cells and is laid again in the gaps, from the masters that the start used.
set start_fill {}
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    lassign [$inst getLocation] x y
    dict set start_fill [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    if {[lsearch -exact $filler_masters [$master getName]] < 0} {
      lappend filler_masters [$master getName]
    }
  }
}
note "[dict size $start_fill] fill and decap cells at the start, of [lsort $filler_masters]"

# SOURCES
# The answer register holds the read that enters the response queue. Its address is bits 56 to 45.
proc answer_bit {bit} {
  return [register_qn "u_regs.answer\\\[$bit\\\]\$*"]
}
set address_qn {}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set address_qn $bit [answer_bit [expr {45 + $bit}]]
}
set answer_valid_qn [register_qn {u_regs.answer_valid$*}]
set count_qn {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend count_qn [register_qn "u_regs.count\\\[$bit\\\]\$*"]
}
set decide_qn [register_qn {u_burst.decide_step$*}]

# The synchronized core reset is the output of the last synchronizer stage, which holds 0 in reset and so drives
# the reset level from QN. Its buffer tree is followed to the net nearest to the flags.
set reset_root [register_qn {u_core_reset_sync.stages\[2\]$*} DFFASRHQN*]

# Bit 2 of the answer reaches the four queue entries through one inverter.
set entry_d2 {}
foreach entry {0 1 2 3} {
  lappend entry_d2 [[find_inst "u_regs.g_entry\[$entry\].entry\[2\]\$_DFF_P_"] findITerm D]
}
set answer_bit2 [[lindex $entry_d2 0] getNet]
foreach iterm $entry_d2 {
  if {[$iterm getNet] ne $answer_bit2} {
    error "eco: the queue entries do not share bit 2 of the answer"
  }
}

# PLACES
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set queue_insts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_regs.g_entry*.entry\[2\]*} $name] || [string match {u_regs.answer\[*} $name]} {
    lappend queue_insts $inst
  }
}
set flag_place [mean_place $queue_insts]
note [format "flags placed around (%.2f, %.2f) um, the mean of %d queue and answer registers" \
  [expr {[lindex $flag_place 0] / 1000.0}] [expr {[lindex $flag_place 1] / 1000.0}] [llength $queue_insts]]

# The pins that a net drives.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc distance {inst place} {
  lassign [centre $inst] x y
  return [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
}

# Copies of a signal: nets reached from it through buffers keep its polarity, through inverters they flip. A new
# load takes the copy of the right polarity whose driver lies nearest, so that it adds little wire to the net.
proc copy_near {root place} {
  set best $root
  set best_distance [distance [[$root getFirstOutput] getInst] $place]
  set pending [list $root 1]
  while {[llength $pending] > 0} {
    lassign $pending net same
    set pending [lrange $pending 2 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set polarity $same
      } elseif {[string match INV* $master]} {
        set polarity [expr {!$same}]
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend pending $out $polarity
      if {$polarity && [distance $inst $place] < $best_distance} {
        set best $out
        set best_distance [distance $inst $place]
      }
    }
  }
  return $best
}
set reset_net [copy_near $reset_root $flag_place]
note "flags reset from [$reset_net getName]"

# DECODE OF THE ANSWER
# status: the answer is a read of CHANNEL_STATUS in the channel space (address 0x1c7 with c in bits 7 to 4).
proc qn {bit} {
  return [dict get $::address_qn $bit]
}
set upper_zero [gate AND4x1_ASAP7_75t_R eco1_status_zero [list A [qn 11] B [qn 10] C [qn 9] D [qn 3]]]
set upper_ones_n [gate OR4x1_ASAP7_75t_R eco1_status_ones_n [list A [qn 8] B [qn 2] C [qn 1] D [qn 0]]]
set upper_ones [gate INVx1_ASAP7_75t_R eco1_status_ones [list A $upper_ones_n]]
set status [gate AND2x2_ASAP7_75t_R eco1_status [list A $upper_zero B $upper_ones]]

foreach bit {4 5 6 7} {
  set channel_bit($bit,0) [qn $bit]
  set channel_bit($bit,1) [gate INVx2_ASAP7_75t_R eco1_channel_bit$bit [list A [qn $bit]]]
}
foreach high {0 1 2 3} {
  set high_select($high) [gate AND3x1_ASAP7_75t_R eco1_channel_high$high \
    [list A $status B $channel_bit(7,[expr {$high >> 1}]) C $channel_bit(6,[expr {$high & 1}])]]
}

# PUSH
# The response enters the queue when the answer is valid and the queue does not hold four.
set count2 [gate INVx1_ASAP7_75t_R eco1_count2 [list A [lindex $count_qn 2]]]
set full [gate AND3x1_ASAP7_75t_R eco1_queue_full [list A $count2 B [lindex $count_qn 1] C [lindex $count_qn 0]]]
set push_n [gate OR2x2_ASAP7_75t_R eco1_push_n [list A $answer_valid_qn B $full]]

set decide [gate BUFx4_ASAP7_75t_R eco1_decide_qn [list A $decide_qn]]
set decide_tap [list [$block findInst eco1_decide_qn] [[$decide_qn getFirstOutput] getInst]]

# FLAGS
# The start decision is formed beside its channel and sent to the flag, which sits at the queue.
set flags {}
set channel_cells {}
set selected {}
for {set channel 0} {$channel < 13} {incr channel} {
  set prefix "u_burst.g_channel\\\[$channel\\\].u_channel"
  set judged_qn [register_qn "$prefix.judged\$*"]
  set reached_qn [register_qn "$prefix.start_reached\$*"]
  set in_burst_qn [register_qn "$prefix.in_burst\$*"]

  set flag [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] \
    [db_name "u_regs.burst_seen\[$channel\]\$_SDFF_PP0_"]]
  lappend new_cells $flag
  lappend flags $flag
  set flag_qn [odb::dbNet_create $block "eco1_burst_seen_qn$channel"]
  [$flag findITerm QN] connect $flag_qn
  changed $flag_qn

  set decode_n [gate NAND3x1_ASAP7_75t_R eco1_decode_n$channel [list A $high_select([expr {$channel >> 2}]) \
    B $channel_bit(5,[expr {($channel >> 1) & 1}]) C $channel_bit(4,[expr {$channel & 1}])]]
  set clear [gate NOR2xp67_ASAP7_75t_R eco1_clear$channel [list A $push_n B $decode_n]]
  set kept [gate NOR2xp67_ASAP7_75t_R eco1_kept$channel [list A $flag_qn B $clear]]
  set decided [gate NOR3x1_ASAP7_75t_R eco1_decided$channel [list A $decide B $judged_qn C $reached_qn]]
  set start [gate AND2x2_ASAP7_75t_R eco1_start$channel [list A $decided B $in_burst_qn]]
  lappend channel_cells [$block findInst eco1_decided$channel] [$block findInst eco1_start$channel]
  dict set channel_place $channel [mean_place [list [[$judged_qn getFirstOutput] getInst] \
    [[$reached_qn getFirstOutput] getInst] [[$in_burst_qn getFirstOutput] getInst]]]
  set next_n [gate NOR2xp67_ASAP7_75t_R eco1_next_n$channel [list A $start B $kept]]
  set next [gate NOR2xp67_ASAP7_75t_R eco1_next$channel [list A $reset_net B $next_n]]
  [$flag findITerm D] connect $next
  changed $next
  lappend selected [gate NOR2xp67_ASAP7_75t_R eco1_selected$channel [list A $flag_qn B $decode_n]]
}

# ANSWER BIT 2
# The selected flag is ORed into bit 2 on its way into the queue. The inverter that drove the entries now drives
# the OR alone.
set seen_low [gate OR5x1_ASAP7_75t_R eco1_seen_low [list A [lindex $selected 0] B [lindex $selected 1] \
  C [lindex $selected 2] D [lindex $selected 3] E [lindex $selected 4]]]
set seen_mid [gate OR5x1_ASAP7_75t_R eco1_seen_mid [list A [lindex $selected 5] B [lindex $selected 6] \
  C [lindex $selected 7] D [lindex $selected 8] E [lindex $selected 9]]]
set seen_high [gate OR4x1_ASAP7_75t_R eco1_seen_high [list A [lindex $selected 10] B [lindex $selected 11] \
  C [lindex $selected 12] D $answer_bit2]]
set entry_bit2 [gate OR3x1_ASAP7_75t_R eco1_entry_bit2 [list A $seen_low B $seen_mid C $seen_high]]
foreach iterm $entry_d2 {
  move_load $iterm $entry_bit2
}

# IDENTIFIER
# Address 0 at the input stage: bit 0 of the first read stage is forced low and bit 1 high.
set result_place [mean_place [list [find_inst {u_regs.g_read[1].stage_result[0]$_DFF_P_}] \
  [find_inst {u_regs.g_read[1].stage_result[1]$_DFF_P_}]]]
# The descriptor's address bits lie along the west edge and already drive long nets, so each is tapped by a
# buffer beside its register, which keeps the decode's wire off the net.
set desc_qn {}
set tap_cells {}
for {set bit 44} {$bit < 56} {incr bit} {
  set source [register_qn "u_input.desc_q\\\[$bit\\\]\$*"]
  lappend desc_qn [gate BUFx2_ASAP7_75t_R eco1_id_tap[expr {$bit - 44}] [list A $source]]
  lappend tap_cells [$block findInst eco1_id_tap[expr {$bit - 44}]] [[$source getFirstOutput] getInst]
}
set zero_a [gate AND4x1_ASAP7_75t_R eco1_id_a [list A [lindex $desc_qn 0] B [lindex $desc_qn 1] C [lindex $desc_qn 2] D [lindex $desc_qn 3]]]
set zero_b [gate AND4x1_ASAP7_75t_R eco1_id_b [list A [lindex $desc_qn 4] B [lindex $desc_qn 5] C [lindex $desc_qn 6] D [lindex $desc_qn 7]]]
set zero_c [gate AND4x1_ASAP7_75t_R eco1_id_c [list A [lindex $desc_qn 8] B [lindex $desc_qn 9] C [lindex $desc_qn 10] D [lindex $desc_qn 11]]]
set is_id [gate AND3x1_ASAP7_75t_R eco1_id [list A $zero_a B $zero_b C $zero_c]]
set is_id_n [gate INVx1_ASAP7_75t_R eco1_id_n [list A $is_id]]
set result0 [[find_inst {u_regs.g_read[1].stage_result[0]$_DFF_P_}] findITerm D]
set result1 [[find_inst {u_regs.g_read[1].stage_result[1]$_DFF_P_}] findITerm D]
move_load $result0 [gate AND2x2_ASAP7_75t_R eco1_id_bit0 [list A [$result0 getNet] B $is_id_n]]
move_load $result1 [gate OR2x2_ASAP7_75t_R eco1_id_bit1 [list A [$result1 getNet] B $is_id]]

# SCAN
# The core chains are traced from their scan inputs. Each flag joins a chain of its own, the shortest first, so
# that the chains stay within one flop of each other, just ahead of the chain's flop nearest to the flags that
# takes its scan input straight from another flop. Each such chain gains one stage and one inversion.
# The next flop of a chain: the scan input that a net reaches directly or through hold buffers, inverters and
# lockup latches. A flop's output also feeds logic, so only a path that ends at a scan input counts.
proc scan_next {net {depth 0}} {
  if {$depth > 8} {
    return NULL
  }
  set followed {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend followed [[$inst findITerm Y] getNet]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend followed [[$inst findITerm Q] getNet]
    }
  }
  foreach next $followed {
    set inst [scan_next $next [expr {$depth + 1}]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc trace_chain {port} {
  set flops {}
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set inst [scan_next $net]
    if {$inst eq "NULL"} {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [trace_chain "scan_in\[$chain\]"]
  if {[llength $flops] == 0} {
    error "eco: no flops traced on chain $chain"
  }
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  set best "NULL"
  foreach inst $flops {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$best eq "NULL" || [distance $inst $flag_place] < $best_distance} {
      set best $inst
      set best_distance [distance $inst $flag_place]
    }
  }
  note "chain $chain: [llength $flops] flops, nearest hop [$best getName] at [format %.1f [expr {$best_distance / 1000.0}]] um"
  lappend chains [list [llength $flops] $best_distance $chain $best]
}

# The export domain's chain, 15, is left out.
set core_chains [lsort -integer -index 0 [lsort -integer -index 1 [lrange $chains 0 14]]]
foreach flag $flags entry [lrange $core_chains 0 [expr {[llength $flags] - 1}]] {
  lassign $entry length distance chain best
  set scan_in [$best findITerm SI]
  [$flag findITerm SI] connect [$scan_in getNet]
  changed [$scan_in getNet]
  move_load $scan_in [[$flag findITerm QN] getNet]
  set enable [[$best findITerm SE] getNet]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$flag findITerm SE] connect $enable
  $enable setDoNotTouch $held
  changed $enable
  note "[$flag getName] joins chain $chain ([expr {$length + 1}] flops) ahead of [$best getName]"
}

# CLOCK
# The flags need the free-running clock, since most of the register file sits behind clock gates. A leaf buffer
# of their own, of the same size, hangs on the net that feeds the nearest ungated register leaf, so no leaf gains
# a load and the flags are clocked with their neighbours.
proc trunk_near {root place} {
  set best "NULL"
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {!$leaf || $net eq $root} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {$best eq "NULL" || [distance $driver $place] < $best_distance} {
      set best [[$driver findITerm A] getNet]
      set best_distance [distance $driver $place]
      set best_buffer $driver
    }
  }
  return [list $best $best_buffer]
}
lassign [trunk_near [$block findNet core_clk] $flag_place] trunk sibling
set leaf_buffer [gate [[$sibling getMaster] getName] clkbuf_eco1_burst_seen [list A $trunk] ""]
set leaf_net [odb::dbNet_create $block clknet_eco1_burst_seen]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm Y] connect $leaf_net
changed $leaf_net
foreach flag $flags {
  [$flag findITerm CLK] connect $leaf_net
}
note "flag leaf buffer [[$sibling getMaster] getName] on trunk net [$trunk getName], beside [$sibling getName]"

# SUPPLY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, the flags and their leaf buffer at the
# queue. The start's cells are fixed while the new ones are legalized.
foreach inst $new_cells {
  $inst setLocation [lindex $flag_place 0] [lindex $flag_place 1]
  $inst setPlacementStatus PLACED
}
for {set channel 0} {$channel < 13} {incr channel} {
  lassign [dict get $channel_place $channel] x y
  foreach name [list eco1_decided$channel eco1_start$channel] {
    [$block findInst $name] setLocation $x $y
  }
}
# The descriptor's address bits lie along the west edge, and their nets already pass the first read stage, so
# the identifier's decode sits at that stage.
set identifier_cells {}
foreach name {eco1_id_a eco1_id_b eco1_id_c eco1_id eco1_id_n eco1_id_bit0 eco1_id_bit1} {
  set inst [$block findInst $name]
  $inst setLocation [lindex $result_place 0] [lindex $result_place 1]
  lappend identifier_cells $inst
}
foreach {tap register} [concat $tap_cells $decide_tap] {
  lassign [centre $register] x y
  $tap setLocation $x $y
  lappend identifier_cells $tap
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $flags $inst] >= 0 || $inst eq $leaf_buffer || [lsearch -exact $channel_cells $inst] >= 0
        || [lsearch -exact $identifier_cells $inst] >= 0} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend neighbours [$other getInst]
        }
      }
    }
    lassign [mean_place $neighbours] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}

set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [dict exists $start_fill [$inst getName]]} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# ROUTING
# The router lays new nets and joins new pins to the wires that their nets already have.
note "[llength $new_cells] cells added, [llength $changed_nets] nets changed"
set result [route_edits]
note "before the edits: $start_timing"
note "after routing: $result"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(ECO_REPORT).paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(ECO_REPORT).paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(ECO_REPORT).paths
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} >> $::env(ECO_REPORT).paths

# HOLD ROUND
# A block's hold reads a few ps worse inside the chip than alone, so every endpoint that the ECO touched keeps at
# least release 1.0's worst hold slack at the fast corner. A hold cell goes in front of each one below it, and the
# round repeats until none is left.
set hold_floor 11.2
set hold_pins {}
foreach flag $flags {
  lappend hold_pins [$flag findITerm D] [$flag findITerm SI]
}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $hold_pins $iterm] < 0} {
      lappend hold_pins $iterm
    }
  }
}
proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach iterm $hold_pins {
    set slack [get_property [get_pins [pin_name $iterm]] slack_min]
    if {$slack < $hold_floor} {
      lappend short $iterm $slack
    }
  }
  note "hold round $round: [expr {[llength $short] / 2}] of [llength $hold_pins] touched endpoints below $hold_floor ps"
  if {[llength $short] == 0} {
    break
  }
  foreach {iterm slack} $short {
    lassign [centre [$iterm getInst]] x y
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [pin_name $iterm]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco1_hold -net_name eco1_hold]
    lappend new_cells [$block findInst [get_full_name $cell]]
    incr hold_cells
    note [format "hold cell %s in front of %s, which had %.1f ps" [get_full_name $cell] [pin_name $iterm] $slack]
  }
  set result [route_edits]
  note "after hold round $round: $result"
}

dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

# FILL
# Routing took the fill out. Each fill cell of the start comes back in its place unless a new cell is there, and
# the gaps that are left get new fill.
set taken_rows {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
dict for {name fill} $start_fill {
  lassign $fill master_name x y orient
  if {[$block findInst $name] ne "NULL"} {
    incr restored
    continue
  }
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $taken_rows $y]} {
    foreach span [dict get $taken_rows $y] {
      if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
global_connect
note "$restored fill cells kept in place, $dropped give way to new cells"
filler_placement -prefix FILLER_eco1_ $filler_masters

foreach inst $new_cells {
  lassign [centre $inst] x y
  note [format "%s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
write_db $::env(ECO_OUTPUT)
