source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 8_cts

set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
add_shift_mode
set_wire_values
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# bus layers
# The payload bus, the ring and the header channels keep to the layers of
# the bus plan, so that their long runs stay off M2, M3 and M7. The way into
# each pin still leaves the range.
if {![info exists ::env(LAYOUT_HOOKS)]} {
  fail "LAYOUT_HOOKS names no file with keep_bus_layers"
}
source $::env(LAYOUT_HOOKS)
source $results_dir/bus_nets.tcl
foreach route $bus_routes {
  lassign $route name layers nets
  keep_bus_layers $layers $nets
  puts "FLOW $name: [llength $nets] nets kept to $layers"
}

# global route
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
reread_constraints
report_corner_slacks global_route

# repair on global routes
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $timing_setup_margin
set_dont_use $slvt_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $timing_hold_margin -max_buffer_percent $hold_buffer_percent

# A delay cell at the end of a hold chain can drive too long a wire for
# the slew limit, and the buffers that mend it take back some hold delay.
repair_design
repair_timing -hold -hold_margin $timing_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks repaired
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $reports_dir/route_global_paths.rpt
save_stage 9_groute

# detailed route
# The router stops after a fixed number of rounds in its hard mode, and a
# further call goes on from where it stopped, so a few violations left at
# crowded pins get more calls.
proc route_violations {} {
  detailed_route -output_drc $::reports_dir/route_drc.rpt -droute_time_limit $::detailed_route_seconds
  set report [open $::reports_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  return $violations
}

set violations [route_violations]
for {set call 2} {$violations > 0 && $call <= $detailed_route_calls} {incr call} {
  puts "FLOW router violations after call [expr {$call - 1}]: $violations"
  set violations [route_violations]
}
puts "FLOW router violations: $violations"

# ASAP7's technology LEF has no antenna rules, so this check counts nothing.
set antennas [check_antennas -report_file $reports_dir/route_antenna.rpt]
puts "FLOW antenna violations: $antennas"

save_stage 9_route
