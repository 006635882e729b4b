source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design

read_constraints $func_sdc
check_endpoints $reports_dir/floorplan_endpoints.rpt

# cell area with every flop counted as its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  set base [lindex [split $name _] 0]
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster [string map [list $base [dict get $scan_twins $base]] $name]]
    if {$twin eq "NULL"} {
      fail "no scan twin in the libraries for $name"
    }
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# the outline is fixed; the cells must fit it at the starting utilization
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "cells %.1f um2 with %d flops as scan flops, macros %.1f um2" $cell_area $flop_count $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $utilization}]]
if {$utilization > $core_utilization_max} {
  fail [format "starting utilization %.1f%% is over %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization_max}]]
}

set file [open $reports_dir/floorplan.txt w]
puts $file "cell_area_um2 [format %.2f $cell_area]"
puts $file "scan_flops $flop_count"
puts $file "macro_area_um2 [format %.2f $macro_area]"
puts $file "core_width_um [format %.3f $core_width]"
puts $file "core_height_um [format %.3f $core_height]"
puts $file "die_width_um [format %.3f $die_width]"
puts $file "die_height_um [format %.3f $die_height]"
puts $file "utilization [format %.4f $utilization]"
close $file

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 1_floorplan
