set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc on_grid {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}

# The macros' M4 pins must sit on M4 tracks. A macro flush with an edge
# moves inward by less than one track pitch where the edge is off that grid.
proc place_on_tracks {inst x y orientation inward} {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] -orientation $orientation -exact

  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step}]
  $inst setPlacementStatus PLACED
  if {$offset != 0} {
    lassign [$inst getLocation] location_x location_y
    set shift [expr {$inward eq "down" ? -$offset : $step - $offset}]
    $inst setLocation $location_x [expr {$location_y + $shift}]
  }

  # The pins are 24 nm squares, 24 nm from the ends of the macro's own M4 supply stripes. A pin centred on an
  # M5 track gets its via right on it, and the via's M4 enclosure then breaks spacing to those stripes, so the
  # macro moves west until its pins lie midway between M5 tracks.
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set pin [$iterm getBBox]
  set offset [expr {(([$pin xMin] + [$pin xMax]) / 2 - $origin - $step / 2) % $step}]
  if {$offset != 0} {
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x - $offset}] $location_y
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] location_x location_y
  set dbu [$block getDbUnitsPerMicron]
  puts "macro [$inst getName] [[$inst getMaster] getName] at [expr {double($location_x) / $dbu}] [expr {double($location_y) / $dbu}] $orientation"
}

# FIND MACROS
# The derivative keeps its export FIFO in two register files of the banks' master.
set banks {}
set fifo_rams {}
foreach inst [macros_of fakeregfile_128x64] {
  if {[string match u_export_fifo.* [$inst getName]]} {
    lappend fifo_rams $inst
  } else {
    lappend banks $inst
  }
}
set rings [macros_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $rings] != 1} {
  error "expected 8 fakeregfile_128x64 banks and 1 fakeram7_64x256 ring, found [llength $banks] and [llength $rings]"
}
set ring [lindex $rings 0]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set ring_width [expr {double([[$ring getMaster] getWidth]) / $dbu}]
set ring_height [expr {double([[$ring getMaster] getHeight]) / $dbu}]
set halo 2.0

# PIN CHANNEL
# Two facing banks share one channel, wide enough for about five hold
# buffers for every data, address and enable input of both banks at half
# density.
set bank_inputs 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
    incr bank_inputs
  }
}
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]
set buffer_room [expr {2 * $bank_inputs * 5 * $buffer_area / ($bank_height * 0.5)}]
set channel [expr {2 * $halo + ceil($buffer_room / 0.108) * 0.108}]
set pair_width [expr {2 * $bank_width + $channel}]
puts "bank channel $channel um for $bank_inputs inputs a bank"

# RING
# Flush with the north and east edges, pins facing west toward the burst
# channels.
set ring_x [expr {$core_right - $ring_width}]
set ring_y [expr {$core_top - $ring_height}]
place_on_tracks $ring $ring_x $ring_y R0 down

# BANK PAIRS
# The west band holds the input, timebase and register logic. The two pairs
# of each row follow it back to back, so that the update pipeline sits in the
# band between the rows and reaches all eight pin channels.
set west_band 25.0
set pair_gap [expr {2 * $halo}]
set first_pair [expr {$core_left + $west_band}]
set rows_end [expr {$first_pair + 2 * $pair_width + $pair_gap}]
if {$rows_end + 2 * $halo > $ring_x} {
  error "bank rows end at $rows_end um and run into the ring at $ring_x um"
}

# North banks read out at their bottom ends in R0, next to the centre band.
# The south banks are flipped about the x axis to keep that.
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
set channels {}
foreach pair {0 1} {
  set left [expr {$first_pair + $pair * ($pair_width + $pair_gap)}]
  set right [expr {$left + $bank_width + $channel}]
  place_on_tracks [lindex $banks [expr {2 * $pair}]] $left $north_y MY down
  place_on_tracks [lindex $banks [expr {2 * $pair + 1}]] $right $north_y R0 down
  place_on_tracks [lindex $banks [expr {4 + 2 * $pair}]] $left $south_y R180 up
  place_on_tracks [lindex $banks [expr {5 + 2 * $pair}]] $right $south_y MX up
  set from_x [expr {$left + $bank_width + $halo}]
  set to_x [expr {$right - $halo}]
  set strip [expr {($to_x - $from_x) / 4}]
  foreach {y0 y1} [list $north_y $core_top $south_y [expr {$south_y + $bank_height}]] {
    lappend channels [list $from_x $y0 [expr {$from_x + $strip}] $y1]
    lappend channels [list [expr {$to_x - $strip}] $y0 $to_x $y1]
  }
}

# FIFO PAIR
# The derivative's FIFO register files face each other across one channel like a bank pair, flush with the
# south edge between the formatter and the stream pins. RMM_FIFO_EAST_ROOM keeps a strip beside the east edge
# for the output register and the stream pins' buffers.
if {[llength $fifo_rams] > 0} {
  if {[llength $fifo_rams] != 2} {
    error "expected 2 FIFO register files, found [llength $fifo_rams]"
  }
  set fifo_right [expr {$core_right - $::env(RMM_FIFO_EAST_ROOM) - $bank_width}]
  set fifo_left [expr {$fifo_right - $channel - $bank_width}]
  if {$fifo_left - $halo < $rows_end + $halo} {
    error "FIFO pair at $fifo_left um runs into the south banks ending at $rows_end um"
  }
  place_on_tracks [lindex $fifo_rams 0] $fifo_left $south_y R180 up
  place_on_tracks [lindex $fifo_rams 1] $fifo_right $south_y MX up
  set from_x [expr {$fifo_left + $bank_width + $halo}]
  set to_x [expr {$fifo_right - $halo}]
  set strip [expr {($to_x - $from_x) / 4}]
  lappend channels [list $from_x $south_y [expr {$from_x + $strip}] [expr {$south_y + $bank_height}]]
  lappend channels [list [expr {$to_x - $strip}] $south_y $to_x [expr {$south_y + $bank_height}]]
}

# The ring's pins get a channel of the same kind on its west side.
set ring_inputs 0
foreach mterm [[$ring getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
    incr ring_inputs
  }
}
set ring_room [expr {$ring_inputs * 5 * $buffer_area / ($ring_height * 0.5)}]
set ring_channel [expr {ceil($ring_room / 0.108) * 0.108}]
lappend channels [list [expr {$ring_x - $halo - $ring_channel}] $ring_y [expr {$ring_x - $halo}] $core_top]

# PIN CHANNELS
# Global placement leaves a strip along every macro pin edge empty, a
# quarter of each bank channel and the whole ring channel, for the hold
# buffers that the clock tree stage adds. The blockages are soft, so that
# legalization may put those buffers there.
foreach box $channels {
  lassign $box from_x from_y to_x to_y
  set blockage [odb::dbBlockage_create $block [expr {round($from_x * $dbu)}] [expr {round($from_y * $dbu)}] \
    [expr {round($to_x * $dbu)}] [expr {round($to_y * $dbu)}]]
  $blockage setSoft
  puts "hold buffer strip [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
