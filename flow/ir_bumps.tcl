# An estimate ahead of sign-off: the bump points of the sign-off configuration feed the grid, the macros draw
# the specification's power and the logic switches at the default activity.
set bumps [dict create]
set handle [open $::env(RMM_BUMPS)]
set net ""
foreach line [split [read $handle] "\n"] {
  regexp {^sources\.(\w+) = } $line -> net
  foreach {point x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $line] {
    dict lappend bumps $net $x $y
  }
}
close $handle

foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow}
    fakeram7_64x256 {set_pdnsim_inst_power -inst [$inst getName] -power 0.005 -corner slow}
  }
}

set ir_report [open $::env(REPORTS_DIR)/6_ir_bumps.rpt w]
dict for {net points} $bumps {
  set volts [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set sources [open $::env(RESULTS_DIR)/$net.vsrc w]
  foreach {x y} $points {
    puts $sources "$x, $y, 1.6, $volts"
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS_DIR)/$net.vsrc \
    -voltage_file $::env(RESULTS_DIR)/$net.voltage.csv
  set worst 0.0
  set handle [open $::env(RESULTS_DIR)/$net.voltage.csv]
  foreach line [lrange [split [read $handle] "\n"] 1 end] {
    set voltage [lindex [split $line ,] end]
    if {[string is double -strict $voltage]} {
      set worst [expr {max($worst, abs($voltage - $volts))}]
    }
  }
  close $handle
  puts $ir_report [format "%s worst drop %.2f mV (%.2f%% of 0.63 V) from %d bump points" $net \
    [expr {$worst * 1000}] [expr {$worst / 0.63 * 100}] [expr {[llength $points] / 2}]]
}
close $ir_report
