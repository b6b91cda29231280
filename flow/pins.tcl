set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set halo 2.0

# PINS OF A RELEASED LEF
# A layout that replaces a release in the chip takes every signal pin exactly where that release's LEF has it,
# with its layer and size, and the placer then has none left to place.
if {[info exists ::env(RMM_PIN_LEF)]} {
  set lef [open $::env(RMM_PIN_LEF)]
  set pin ""
  set placed 0
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set signal 1
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && $signal} {
          lassign [lrange $words 1 4] x_low y_low x_high y_high
          place_pin -pin_name $pin -layer $layer \
            -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
            -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
          incr placed
          set pin ""
        }
      }
    }
  }
  close $lef
  if {$placed != [llength [$block getBTerms]] - 2} {
    error "pins: $placed signal pins in $::env(RMM_PIN_LEF) for [expr {[llength [$block getBTerms]] - 2}] signal ports"
  }
  puts "pins: $placed signal pins placed from $::env(RMM_PIN_LEF)"
  return
}

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# EDGES CLOSED BY MACROS
# A macro flush with the core edge leaves no room for pin wires, so the
# stretch of die edge beside it and its halo gets no pins. Flush macros may
# stand up to one M4 track inside the edge.
set near [expr {round(0.048 * $dbu)}]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set from_x [expr {[$box xMin] / double($dbu) - $halo}]
  set to_x [expr {[$box xMax] / double($dbu) + $halo}]
  set from_y [expr {[$box yMin] / double($dbu) - $halo}]
  set to_y [expr {[$box yMax] / double($dbu) + $halo}]
  if {[$box yMin] - [$core yMin] < $near} {
    lappend excluded -exclude bottom:$from_x-$to_x
  }
  if {[$core yMax] - [$box yMax] < $near} {
    lappend excluded -exclude top:$from_x-$to_x
  }
  if {[$core xMax] - [$box xMax] < $near} {
    lappend excluded -exclude right:$from_y-$to_y
  }
  if {[$box xMin] - [$core xMin] < $near} {
    lappend excluded -exclude left:$from_y-$to_y
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]

# WEST EDGE
# The core clock and reset enter at the middle of the edge, which the
# clock tree's root then shares with the input registers.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region left:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [ports {desc_*}] -region left:*
set_io_pin_constraint -pin_names [ports {tod_*}] -region left:*

# EAST EDGE
set_io_pin_constraint -pin_names [ports {m_axis_* export_clk export_rst_n}] -region right:*

# SOUTH EDGE
set_io_pin_constraint -pin_names [ports {scan_*}] -region bottom:*
