set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set out [open $::env(CLOCK_TABLE) w]

# CLOCK SLEW LIMITS
# Every set_max_transition -clock_path that the constraints give is kept here before it reaches the timer.
set ::clock_slew_limits [dict create]
rename set_max_transition ::real_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach clock [lindex $args end] {
      dict set ::clock_slew_limits [get_property $clock name] $value
    }
  }
  ::real_set_max_transition {*}$args
}

# DESIGN
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)

if {$::env(CLOCK_PARASITICS) ne "ideal"} {
  set ::clock_tree_built 1
}
foreach constraints $::env(CLOCK_SDC) {
  read_sdc $constraints
}

# The test enable held at 1 stops the timer's clock at every clock gate, so the shift mode is read without
# that case analysis. The gates' clock arcs are the same with it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

puts "clock tree: parasitics $::env(CLOCK_PARASITICS)"
switch -glob $::env(CLOCK_PARASITICS) {
  ideal -
  placed {
    estimate_parasitics -placement
  }
  *.spef {
    read_spef $::env(CLOCK_PARASITICS)
  }
}

# CLOCK NETWORK PINS
proc master_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set rows 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects $net] {
    set master [master_of $pin]
    set direction [get_property $pin direction]
    # Spare flops count as registers. They are real sinks on leaf nets of the tree, so their arrival and slew
    # are judged like any other.
    if {$direction eq "input" && ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set kind [expr {[regexp {^(fakeram|fakeregfile)} $master] ? "macro" : "register"}]
    } else {
      set kind "tree"
    }
    set clocks [get_property $pin clocks]
    foreach clock $clocks {
      set name [get_property $clock name]
      set limit [expr {[dict exists $::clock_slew_limits $name] ? [dict get $::clock_slew_limits $name] : ""}]
      # An ideal clock arrives at its latency, which the constraints leave at 0, with no slew of its own.
      if {[get_property $clock is_propagated]} {
        set arrival [get_property $pin arrival_max_rise]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      } else {
        set arrival 0
        set slew "ideal"
      }
      puts $out [join [list $corner $mode $name $kind [get_full_name $pin] $master $arrival $slew $limit] "\t"]
      incr rows
    }
    if {[llength $clocks] == 0 && $kind ne "tree"} {
      puts $out [join [list $corner $mode none $kind [get_full_name $pin] $master "" "" ""] "\t"]
      incr rows
    }
  }
}
close $out
puts "clock tree: $corner $mode, $rows pin rows"
