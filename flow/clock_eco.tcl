source [file join [file dirname [info script]] corners.tcl]

# The port budgets count from the mean clock arrival of the port
# registers, and sign-off holds each of them within 5% of the period of
# that mean. The tree builder balances all sinks, not these alone, so a
# late leaf can put a few port registers just over. This stage takes the
# routed database, sizes up the leaf buffers of the latest port registers
# and routes their two nets again. Every other cell and wire stays.
load_stage 9_route
set_thread_count $flow_threads
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints

# port registers of the core clock, with their clock pins
proc port_register_clocks {} {
  set inputs [get_ports -filter "direction == input" $::clock_eco_ports]
  set outputs [get_ports -filter "direction == output" $::clock_eco_ports]
  set insts {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
      dict set insts [get_full_name [get_property $pin instance]] [get_property $pin instance]
    }
  }
  set clocks {}
  foreach inst [dict values $insts] {
    set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set names {}
    foreach clock [get_property $clock_pin clocks] {
      lappend names [get_name $clock]
    }
    if {$::core_clock in $names} {
      lappend clocks $clock_pin
    }
  }
  return $clocks
}

# arrival of each at the slow corner, midway between early and late, the
# mean of them all and the distance of the latest from it, in ps
proc port_register_skew {clock_pins} {
  set arrivals {}
  set total 0.0
  foreach pin $clock_pins {
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    lappend arrivals [list $arrival $pin]
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  set skew 0.0
  foreach entry [list [lindex $arrivals 0] [lindex $arrivals end]] {
    set distance [expr {abs([lindex $entry 0] - $mean)}]
    if {$distance > $skew} {
      set skew $distance
      set worst [get_full_name [lindex $entry 1]]
    }
  }
  return [list $skew $mean $worst $arrivals]
}

set clock_pins [port_register_clocks]
if {[llength $clock_pins] == 0} {
  fail "no port registers of $core_clock found"
}
set period [get_property [get_clocks $core_clock] period]
set target [expr {$period * $clock_eco_skew_share}]
lassign [port_register_skew $clock_pins] skew mean latest arrivals
puts [format "FLOW clock ECO: %d port registers, skew %.1f ps from the mean %.1f ps at %s, target %.1f ps" \
  [llength $clock_pins] $skew $mean $latest $target]

# sizes up, one step along the clock buffer list, the leaf buffer of
# every port register that is later than the target allows
set sizes [lreverse $clock_buffers]
set resized {}
if {$skew > $target} {
  global_route -start_incremental
}
foreach round {1 2 3} {
  if {$skew <= $target} {
    break
  }
  set limit [expr {$mean + $target}]
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival <= $limit} {
      break
    }
    set pin_name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set net [[$inst findITerm CLK] getNet]
    set leaf [[$net getFirstOutput] getInst]
    set master [[$leaf getMaster] getName]
    set step [lsearch -exact $sizes $master]
    if {$step < 0 || $step == [llength $sizes] - 1 || [dict exists $resized [$leaf getName] $round]} {
      continue
    }
    set larger [lindex $sizes [expr {$step + 1}]]
    $leaf swapMaster [[ord::get_db] findMaster $larger]
    dict set resized [$leaf getName] $round 1
    dict set swapped [$leaf getName] $larger
    puts "FLOW clock ECO: [$leaf getName] $master to $larger, for $pin_name at [format %.1f $arrival] ps"
  }
  lassign [port_register_skew $clock_pins] skew mean latest arrivals
  puts [format "FLOW clock ECO round %d: skew %.1f ps from the mean %.1f ps at %s" $round $skew $mean $latest]
}

if {[info exists swapped]} {
  # only the resized buffers move, to legal sites beside their old places
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  global_route -end_incremental

  # the wires of each resized buffer's input and output net are drawn again
  set eco_nets {}
  dict for {name master} $swapped {
    set inst [[block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set eco_nets [$net getName] $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set rerouted [dict size $eco_nets]
  detailed_route -output_drc $reports_dir/clock_eco_drc.rpt -droute_time_limit $detailed_route_seconds
  set report [open $reports_dir/clock_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "FLOW clock ECO: [dict size $swapped] buffers resized, $rerouted nets rerouted, router violations $violations"
  if {$violations > 0} {
    fail "the clock ECO left $violations router violations"
  }
  dict for {name net} $eco_nets {
    if {[$net getWire] eq "NULL"} {
      fail "the clock ECO left net $name unrouted"
    }
  }

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  reread_constraints
  lassign [port_register_skew $clock_pins] skew mean latest arrivals
  puts [format "FLOW clock ECO routed: skew %.1f ps from the mean %.1f ps at %s" $skew $mean $latest]
} else {
  if {$skew > $target} {
    global_route -end_incremental
  }
  puts "FLOW clock ECO: nothing to resize"
}

save_stage 9_clock_eco
