# IR_DEF, IR_LEFS, IR_LIBS, IR_POWER (instance table in W), IR_OFFSETS (macro offsets in mW, "MASTER MW ..."),
# IR_SOURCES (net x y ... per line), IR_LIMIT_PCT, IR_OUT

# DESIGN
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The kit's wire and via resistances. M8 and M9 have none in the kit's RC set, so they take M7's sheet
# resistance of 0.401 ohm a square and the last via's 6.3 ohm, which is how the sign-off analysis counts them.
source $::env(PLATFORM_DIR)/setRC.tcl
[$tech findLayer M8] setResistance 0.401
[$tech findLayer M9] setResistance 0.401
[$tech findLayer V8] setResistance 6.3
[$tech findLayer V9] setResistance 6.3
set sheet {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend sheet "$layer [format %.3f [[$tech findLayer $layer] getResistance]]"
}
puts "ir: resistances [join $sheet {, }]"

# INSTANCE POWER
# Every instance draws the power of the sign-off workload. Each macro also gets its offset, so that a bank
# and the ring draw what the specification states for them.
set offsets [dict create {*}$::env(IR_OFFSETS)]
set handle [open $::env(IR_POWER)]
gets $handle header
set total 0.0
set macro_total [dict create]
set count 0
set listed [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name master internal switching leakage watts
  # The layout keeps the escapes of bus bits in instance names.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ir: instance $name of the power table is not in the layout"
  }
  if {[dict exists $offsets $master]} {
    set watts [expr {$watts + [dict get $offsets $master] / 1000.0}]
    dict lappend macro_total $master [format %.3f [expr {$watts * 1000}]]
    puts [format "ir: macro %s %s %.3f mW" $name $master [expr {$watts * 1000}]]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst $name -power $watts
  }
  set total [expr {$total + $watts}]
  incr count
  dict set listed $name 1
}
close $handle

# A table of another layout would leave cells without power.
foreach inst [$block getInsts] {
  if {[dict exists $listed [$inst getName]]} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      error "ir: [$inst getName] ([[$inst getMaster] getName]) is missing from the power table"
    }
  }
}
if {$count == 0} {
  error "ir: the power table is empty"
}
dict for {master offset} $offsets {
  if {![dict exists $macro_total $master]} {
    error "ir: no instance of $master in the power table"
  }
}
puts [format "ir: %d instances, %.2f mW" $count [expr {$total * 1000}]]

# BUMPS
# Each source is a 1.6 um square on M9 at a point of the sign-off configuration.
set report [open $::env(IR_OUT)/ir.txt w]
set failed 0
set handle [open $::env(IR_SOURCES)]
set points [dict create]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 3} {
    dict lappend points {*}$line
  }
}
close $handle
foreach net {VDD VSS} {
  if {![dict exists $points $net]} {
    error "ir: no sources for $net"
  }
  set volts [expr {$net eq "VDD" ? 0.63 : 0.0}]
  set vsrc $::env(IR_OUT)/$net.vsrc
  set sources [open $vsrc w]
  foreach {x y} [dict get $points $net] {
    puts $sources "$x, $y, 1.6, $volts"
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(IR_OUT)/$net.voltage.csv

  # WORST NODE
  set worst 0.0
  set place ""
  set handle [open $::env(IR_OUT)/$net.voltage.csv]
  gets $handle header
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      error "ir: unreadable line in $net.voltage.csv: $line"
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
  }
  close $handle
  set percent [expr {$worst / 0.63 * 100}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "%s ir drop %s: %.2f%% (%.1f mV at 0.63 V) at %s, limit %s%%, %d sources" $verdict $net \
    $percent [expr {$worst * 1000}] $place $::env(IR_LIMIT_PCT) [expr {[llength [dict get $points $net]] / 2}]]
}
puts $report [format "ir: %.2f mW in %d instances; macros %s" [expr {$total * 1000}] $count $macro_total]
close $report
