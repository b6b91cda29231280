# Clock arrival at the registers of each leaf net that gained a spare flop, on release 1.4 or on route g4.
source [file join [file dirname [info script]] timing_session.tcl]

set block [ord::get_db_block]
set handle [open $::env(TIMING_REPORT) w]
puts $handle "# corner $::env(TIMING_CORNER): leaf, registers, earliest and latest arrival (ps), spare flops' arrival"
foreach name [lsort -unique $::env(TIMING_LEAVES)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare clock: no net $name"
  }
  set arrivals {}
  set spares {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    set arrival [get_property [get_pins $inst_name/CLK] arrival_max_rise]
    if {[string match spare* $inst_name]} {
      lappend spares [format %.1f $arrival]
    } else {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $handle [format "%s %d %.1f %.1f %s" $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [join $spares ,]]
}
close $handle
