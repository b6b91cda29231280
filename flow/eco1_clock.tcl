# Clock arrival of the ECO's flags against the registers of the leaves beside which their buffer hangs. On the
# start's DEF the same trunk net is named by TIMING_TRUNK.
source [file join [file dirname [info script]] timing_session.tcl]

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  return [format "%d pins, %.1f to %.1f ps" [llength $values] [lindex $values 0] [lindex $values end]]
}

set block [ord::get_db_block]
if {[info exists ::env(TIMING_TRUNK)]} {
  set trunk [$block findNet $::env(TIMING_TRUNK)]
} else {
  set trunk [[[$block findInst clkbuf_eco1_burst_seen] findITerm A] getNet]
}
set handle [open $::env(TIMING_REPORT) w]
puts $handle "corner $::env(TIMING_CORNER): leaf buffer on [$trunk getName]"
foreach iterm [$trunk getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set buffer [$iterm getInst]
  set sinks {}
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "CLK"} {
      lappend sinks [get_pins "[string map {\\ {}} [[$load getInst] getName]]/CLK"]
    }
  }
  if {[llength $sinks] > 0} {
    puts $handle "  [$buffer getName] ([[$buffer getMaster] getName]): [arrivals $sinks]"
  }
}
close $handle
