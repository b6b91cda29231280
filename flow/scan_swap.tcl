set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "port scan_en has no net"
}

# FLOP TO SCAN FLOP
# DFFHQNx1 to x3 and DFFLQNx1 to x3 have twins with the same QN output. The
# flops with a Q output have none, and they are kept out of the netlist by
# the do-not-use list. The reset synchronizers' flops with an asynchronous
# clear have none either, and they stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge inverted drive corner]} {
    if {$inverted ne "N"} {
      lappend kept "[$inst getName] ($master_name)"
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$corner]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
  }
}

puts "scan: $swapped flops swapped to scan flops"
if {[llength $kept] > 0} {
  error "scan: [llength $kept] flops have no scan twin, such as [lrange $kept 0 4]"
}

# Replacing a flop drops every constraint that named its pins, such as the
# crossing exceptions, so the constraints are read again for the new flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
