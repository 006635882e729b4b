source [file join [file dirname [info script]] load.tcl]

# Setup slack at SS through each net that the patch joins, and through
# the output of each cell whose input it moves, on the base layout's
# extracted wires, so that the spare clusters can be chosen by it.
read_db $::env(ECO_BASE)
read_libraries
source [file join [file dirname [info script]] eco_tech.tcl]
write_tech_values $::env(ECO_BASE_TECH)
set ::clock_tree_built 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints $func_sdc

# worst arrival of a pin, and the time by which it must arrive, in ps
proc arrival_ps {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc required_ps {pin} {
  set rise [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]}]
  set fall [expr {[get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall]}]
  return [expr {min($rise, $fall)}]
}

set file [open $::env(ECO_SLACKS) w]
puts $file "# net: setup slack and arrival at its driver; moved pin: setup slack and required time; ps at SS"
set count 0
foreach line [split [read [open $::env(ECO_PATCH)]] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "cell"} {
    foreach assignment [lrange $words 3 end] {
      lassign [split $assignment =] pin net_name
      set net [get_nets -quiet $net_name]
      if {[llength $net] == 0} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        fail "net $net_name has no single driver"
      }
      puts $file [format "%s %.1f %.1f" $net_name [get_property $driver slack_max] [arrival_ps $driver]]
      incr count
    }
  } elseif {[lindex $words 0] eq "move"} {
    set pin [get_pins [lindex $words 1]]
    puts $file [format "%s %.1f %.1f" [lindex $words 1] [get_property $pin slack_max] [required_ps $pin]]
    incr count
  }
}
close $file
puts "FLOW eco slacks: $count nets and pins"
