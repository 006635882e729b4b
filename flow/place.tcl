source [file join [file dirname [info script]] load.tcl]

load_stage 6_stitch

read_constraints $func_sdc
check_endpoints $reports_dir/place_endpoints.rpt
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Synthesis ties every write-mask pin of the register files to one cell,
# and repair would give each of the 1,280 pins a cell of its own. The pins
# of one macro share cells here instead, tie_fanout pins to a cell in their
# order along the edge, kept from repair by dont_touch.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set tie_groups {}
set old_ties {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output [output_iterm $inst]
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend tie_groups [list [[$iterm getInst] getName] [$master getName]] \
        [list [[$iterm getBBox] yMin] $iterm]
      dict set old_ties $inst 1
    }
  }
}
set ties_added 0
set pins_moved 0
dict for {key members} $tie_groups {
  lassign $key macro_name master_name
  set master [[ord::get_db] findMaster $master_name]
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set chunk [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    set tie [odb::dbInst_create [block] $master "shared_tie_$ties_added"]
    set net [odb::dbNet_create [block] "shared_tie_${ties_added}_net"]
    [output_iterm $tie] connect $net
    set box [[lindex [lindex $chunk 0] 1] getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    foreach group [[block] getGroups] {
      if {[string match "[$group getName].*" $macro_name]} {
        $group addInst $tie
      }
    }
    foreach member $chunk {
      set load [lindex $member 1]
      $load disconnect
      $load connect $net
      incr pins_moved
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties_added
  }
}
set ties_removed 0
dict for {inst unused} $old_ties {
  set net [[output_iterm $inst] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
global_connect
puts "FLOW macro tie pins: $pins_moved on $ties_added shared cells, $ties_removed cells removed"

# Each ring bit runs from a station 0 register through an inverter to
# station 1, 138 um over the queue stacks. Left to repair, that wire gets
# buffers in the rows beside the stacks and bends on M6 to reach them.
# The inverter stands in station 0 instead, at a size that drives the
# whole run, and both are kept from repair, which would otherwise grow the
# inverters past the room in the station's fence.
set station_0 [[block] findGroup u_ring_station_0]
set station_1 [[block] findGroup u_ring_station_1]
set ring_driver [[ord::get_db] findMaster $ring_driver_master]
set ring_runs 0
foreach inst [$station_1 getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set run [[$inst findITerm D] getNet]
  set inverter [[$run getFirstOutput] getInst]
  set source [[[$inverter findITerm A] getNet] getFirstOutput]
  if {![string match INV* [[$inverter getMaster] getName]] || $source eq "NULL"
      || [[$source getInst] getGroup] ne $station_0} {
    fail "station 1 register [$inst getName] is fed by [[$inverter getMaster] getName] [$inverter getName], not through one inverter from station 0"
  }
  $inverter swapMaster $ring_driver
  $station_0 addInst $inverter
  $inverter setLocation {*}[[$source getInst] getLocation]
  $inverter setDoNotTouch 1
  $run setDoNotTouch 1
  incr ring_runs
}
puts "FLOW ring runs driven from station 0 and kept from repair: $ring_runs"

# Logic whose every load sits in the egress fence or is a port east of
# it joins that fence. Left free, the payload read multiplexers and the
# output inverters settle west of the payload column, since the fence keeps
# other cells out, and their wires then cross both macro stacks, where only
# M6 runs east to west.
set egress_group [[block] findGroup u_egress]
set egress_x [[lindex [[$egress_group getRegion] getBoundaries] 0] xMin]
set joined 0
foreach pass {1 2} {
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {[[$load getInst] getGroup] ne $egress_group} {
          incr outside
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        incr loads
        if {[[$port getBBox] xMin] < $egress_x} {
          incr outside
        }
      }
    }
    if {$loads > 0 && $outside == 0} {
      $egress_group addInst $inst
      incr joined
    }
  }
}
puts "FLOW cells joined to the egress fence: $joined"

# The registers of the west pins are clocked after the mean arrival that
# the port delays count from, and each of their inputs takes about 40 ps
# of hold delay once the tree stands. At the 1.0 GHz period synthesis puts
# more logic beside them, and hold repair then found no free sites there.
# Padding keeps sites free beside each register through placement; the
# clock-tree stage, which sets no padding, fills them with the hold cells.
set west_registers [get_cells $west_hold_registers]
set_placement_padding -instances $west_registers -left $west_hold_room_sites -right $west_hold_room_sites
puts "FLOW west pin registers padded for hold cells: [llength $west_registers], $west_hold_room_sites sites a side"

# global placement from the stitched places
# Timing-driven weighting is for the hazard loop and the one-cycle paths
# from the queue banks. Routability-driven inflation is for the rotator,
# whose wires rather than its cells fill the parser band.
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density $place_density

# The partial blockages over the parser and the payload channel only guide
# global placement. The legalizer takes them as hard, so they are removed
# before any cell is legalized.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# electrical and setup repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $timing_setup_margin

detailed_placement

# Station 1 takes the arrangement of station 0, so that each ring bit
# leaves station 0 and enters station 1 at the same x and runs straight
# between them on its track.
set box_0 [lindex [[$station_0 getRegion] getBoundaries] 0]
set box_1 [lindex [[$station_1 getRegion] getBoundaries] 0]
set rise [expr {[$box_1 yMin] - [$box_0 yMin]}]
set mirrored 0
foreach inst [$station_1 getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set twin [[block] findInst [string map {u_ring_station_1. u_ring_station_0.} [$inst getName]]]
  if {$twin eq "NULL"} {
    fail "no station 0 register for [$inst getName]"
  }
  lassign [$twin getLocation] x y
  $inst setLocation $x [expr {$y + $rise}]
  incr mirrored
}
puts "FLOW station 1 registers placed under their station 0 twins: $mirrored"
detailed_placement
optimize_mirroring
check_placement
check_macros

# supplies of the cells added since the grid was built
global_connect
check_supply_pins
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "power grid check of $net_name: $message"
  }
}

# reports
estimate_parasitics -placement
report_design_area > $reports_dir/place_area.rpt
report_worst_slack -max > $reports_dir/place_wns.rpt
report_tns > $reports_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $reports_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/place_electrical.rpt

set counts {}
set classes {}
set slvt 0
set total 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts $master
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master]} {
    set class tap
  } elseif {[string match scan_enable_buffer_* $name]} {
    set class scan_enable_tree
  } elseif {[string match scan_lockup_* $name] || [string match scan_out_buffer_* $name]} {
    set class scan_stitch
  } elseif {[string match SDF* $master]} {
    set class scan_flop
  } elseif {[string match ICG* $master]} {
    set class clock_gate
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set class buffer_inverter
  } else {
    set class logic
  }
  dict incr classes $class
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set file [open $reports_dir/place_cells.rpt w]
puts $file "cells $total"
puts $file [format "slvt %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $total}]]
dict for {class count} $classes {
  puts $file "class $class $count"
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $file "master $master $count"
}
close $file
puts "cells as placed: $total, slvt $slvt"

save_stage 7_place
write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/$design.placed.v
