set_thread_count $::env(HANDOFF_THREADS)

# DESIGN AND WIRES
# The port delays count from the register whose clock arrival is nearest the mean, so that register is found
# on the extracted wires of the slow corner, as sign-off finds it.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
source $::env(LAYOUT_STEPS)
extract_for_timing $::env(HANDOFF_RULES)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_EXPANDED)

# RESOLVED TEXT
# Each file that the mode sources is written in its place, and every call of the sign-off command's
# at_mean_arrival becomes the clock and reference pin that it returned in this session. A name set twice
# from that call could not be told apart afterwards, so it stops the script.
set repository [file normalize [pwd]]
set arrivals [dict create]

proc resolve {path} {
  global repository arrivals
  set folder [file dirname [file normalize $path]]
  set local [dict create]
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  set text ""
  foreach line $lines {
    if {[regexp {^\s*set (\w+) \[file dirname \[file normalize \[info script\]\]\]\s*$} $line -> name]} {
      dict set local $name $folder
      continue
    }
    if {[regexp {^\s*source (\S+)\s*$} $line -> target]} {
      dict for {name value} $local {
        set target [string map [list "\$$name" $value] $target]
      }
      set target [file normalize $target]
      if {[string first "/opt/signoff/" $target] == 0} {
        continue
      }
      set shown [string range $target [string length $repository/] end]
      append text "# from $shown\n" [resolve $target] "\n# end of $shown\n"
      continue
    }
    if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent name clock]} {
      if {[dict exists $arrivals $name]} {
        error "handoff: $name is set from the mean arrival twice"
      }
      set options [set ::$name]
      set literal "list"
      foreach {option value} $options {
        switch -- $option {
          -clock {append literal " -clock $clock"}
          -reference_pin {append literal " -reference_pin \[get_pins {[get_full_name $value]}\]"}
          default {error "handoff: unknown option $option from at_mean_arrival"}
        }
      }
      dict set arrivals $name $literal
      append text "$indent# mean clock arrival of $clock on the routed layout\n"
      append text "${indent}set $name \[$literal\]\n"
      continue
    }
    append text $line "\n"
  }
  return $text
}

set mode_sdc $::env(HANDOFF_MODE_SDC)
set body [resolve $mode_sdc]
if {[dict size $arrivals] == 0} {
  error "handoff: $mode_sdc gives no mean clock arrival"
}

# The reference pins hold only on the built trees, so the constraints are for the routed block.
set heading "# [file tail $mode_sdc] of rmm resolved for the routed layout, with every sourced file in its place\n"
append heading "set ::clock_tree_built 1\n\n"

set handle [open $::env(HANDOFF_SDC) w]
puts -nonewline $handle $heading$body
close $handle

# MODEL CONSTRAINTS
# The timing model is written without the port drivers, which would add the driving cell's delay to every arc.
set model_text ""
foreach line [split $heading$body "\n"] {
  if {[regexp {^\s*set_driving_cell } $line]} {
    append model_text "# left out for the timing model: [string trim $line]\n"
  } else {
    append model_text $line "\n"
  }
}
set handle [open $::env(HANDOFF_MODEL_SDC) w]
puts -nonewline $handle [string trimright $model_text "\n"]\n
close $handle

puts "handoff: [file tail $mode_sdc] resolved, mean arrivals [dict keys $arrivals]"
