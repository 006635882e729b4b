source [file join [file dirname [info script]] load.tcl]

load_stage 7_place

read_constraints $func_sdc
set_wire_values
estimate_parasitics -placement
set slack_before [format "setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# standard cells as placed, macros, taps and fill aside
set cell_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [$master getName] eq $tap_master || [$master getName] in $filler_masters} {
    continue
  }
  incr cell_count
}

# cells of one cluster and the inputs they tie off
set db [ord::get_db]
set cluster_cells {}
set cluster_inputs 0
foreach {role master_name count} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "spare master $master_name is not in the libraries"
  }
  for {set i 0} {$i < $count} {incr i} {
    set name [expr {$count > 1 ? "$role$i" : $role}]
    lappend cluster_cells [list $name $role $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr cluster_inputs
      }
    }
  }
}
set cluster_size [llength $cluster_cells]
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  fail "tie master $spare_tie_master is not in the libraries"
}
set ties_per_cluster [expr {($cluster_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set i 0} {$i < $ties_per_cluster} {incr i} {
  lappend cluster_cells [list tie$i tie $tie_master]
}

set spare_target [expr {round($spare_share * $cell_count)}]
set cluster_count [expr {($spare_target + $cluster_size - 1) / $cluster_size}]
puts [format "FLOW spare target: %.1f%% of %d standard cells is %d, in %d clusters of %d" \
  [expr {100.0 * $spare_share}] $cell_count $spare_target $cluster_count $cluster_size]

# cluster footprint: cells fill the shorter of its rows in turn
set row_list [[block] getRows]
set site [[lindex $row_list 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_widths [lrepeat $spare_cluster_rows 0]
set cluster_layout {}
foreach cell $cluster_cells {
  set shortest 0
  for {set r 1} {$r < $spare_cluster_rows} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
      set shortest $r
    }
  }
  set width [[lindex $cell 2] getWidth]
  lappend cluster_layout [list {*}$cell [lindex $row_widths $shortest] $shortest]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

# Where the clusters may not go: macros with their row halo, the fences,
# and any blockage left from placement.
set keepout [dbu $spare_keepout]
set forbidden {}
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [dbu $macro_row_halo]
  lappend forbidden [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_spans {}
foreach row $row_list {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# a footprint at x y lies on rows and clear of every forbidden box by the keep-out
proc cluster_fits {x y} {
  set core [[block] getCoreArea]
  set x0 [expr {$x - $::keepout}]
  set y0 [expr {$y - $::keepout}]
  set x1 [expr {$x + $::cluster_width + $::keepout}]
  set y1 [expr {$y + $::cluster_height + $::keepout}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $::forbidden {
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      return 0
    }
  }
  for {set r 0} {$r < $::spare_cluster_rows} {incr r} {
    set row_y [expr {$y + $r * $::row_height}]
    set covered 0
    if {[dict exists $::row_spans $row_y]} {
      foreach span [dict get $::row_spans $row_y] {
        if {[lindex $span 0] <= $x && $x + $::cluster_width <= [lindex $span 1]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# free points of a grid of columns by lines over the core, each point the
# corner of a footprint centred in its grid cell
proc grid_points {columns lines} {
  set core [[block] getCoreArea]
  set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
  set pitch_y [expr {double([$core yMax] - [$core yMin]) / $lines}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    set rows_up [expr {round((($j + 0.5) * $pitch_y - $::cluster_height / 2.0) / $::row_height)}]
    set y [expr {[$core yMin] + $rows_up * $::row_height}]
    for {set i 0} {$i < $columns} {incr i} {
      set sites_over [expr {round((($i + 0.5) * $pitch_x - $::cluster_width / 2.0) / $::site_width)}]
      set x [expr {[$core xMin] + $sites_over * $::site_width}]
      if {[cluster_fits $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Even grid: of the grids whose x and y pitches differ by at most a
# quarter, the one with the fewest free points beyond the clusters wanted,
# then the widest. The surplus points are dropped evenly along the list.
set core [[block] getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set best {}
for {set columns 1} {$core_width / $columns >= $cluster_width + 2 * $keepout} {incr columns} {
  if {$spare_columns ne "" && $columns != $spare_columns} {
    continue
  }
  set pitch_x [expr {double($core_width) / $columns}]
  set first [expr {max(1, int(ceil($core_height / (1.25 * $pitch_x))))}]
  set last [expr {int(floor($core_height / (0.8 * $pitch_x)))}]
  for {set lines $first} {$lines <= $last} {incr lines} {
    set points [grid_points $columns $lines]
    if {[llength $points] >= $cluster_count} {
      set surplus [expr {[llength $points] - $cluster_count}]
      set pitch [expr {min($pitch_x, double($core_height) / $lines)}]
      if {$best eq "" || $surplus < [lindex $best 0]
          || ($surplus == [lindex $best 0] && $pitch > [lindex $best 1])} {
        set best [list $surplus $pitch $columns $lines $points]
      }
      break
    }
  }
  if {$best ne "" && [lindex $best 0] == 0} {
    break
  }
}
if {$best eq ""} {
  fail "no room for $cluster_count spare clusters in the free rows"
}
lassign $best surplus pitch columns lines points
set grid_points [llength $points]
set sites {}
for {set c 0} {$c < $cluster_count} {incr c} {
  lappend sites [lindex $points [expr {int(($c + 0.5) * $grid_points / $cluster_count)}]]
}
puts [format "FLOW spare cluster spacing: %.2f by %.2f um (%d by %d grid), %d clusters on %d free grid points" \
  [microns [expr {double($core_width) / $columns}]] [microns [expr {double($core_height) / $lines}]] \
  $columns $lines $cluster_count $grid_points]

# cells, ties and clock
set clock_port [[block] findBTerm $core_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "no net on clock port $core_clock"
}
set clock_net [$clock_port getNet]
set spares {}
set spare_sites {}
set mix {}
set tie_count 0
set tied_inputs 0
set flop_count 0
for {set c 0} {$c < $cluster_count} {incr c} {
  lassign [lindex $sites $c] x y
  set cluster [format %02d $c]
  set inputs {}
  set ties {}
  set kept {}
  foreach cell $cluster_layout {
    lassign $cell suffix role master offset row
    set name spare_${cluster}_$suffix
    if {[[block] findInst $name] ne "NULL"} {
      fail "an instance $name exists already"
    }
    set inst [odb::dbInst_create [block] $master $name]
    set row_y [expr {$y + $row * $row_height}]
    $inst setOrient [lindex [dict get $row_spans $row_y] 0 2]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus PLACED
    dict set spares $inst $cluster
    dict set spare_sites $inst [list [expr {$x + $offset}] $row_y]
    if {$role eq "tie"} {
      lappend ties $inst
      lappend kept $inst
      incr tie_count
      continue
    }
    dict incr mix $role
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        incr flop_count
      } elseif {[$mterm getSigType] eq "SIGNAL"} {
        lappend inputs $iterm
      }
    }
    # The tree builder stops on a flop kept from change, so only the
    # combinational spares are.
    if {$role ne "flop"} {
      lappend kept $inst
    }
  }
  for {set k 0} {$k < [llength $ties]} {incr k} {
    set tie [lindex $ties $k]
    set net_name [$tie getName]_net
    if {[[block] findNet $net_name] ne "NULL"} {
      fail "a net $net_name exists already"
    }
    set net [odb::dbNet_create [block] $net_name]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
      incr tied_inputs
    }
    $net setDoNotTouch 1
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
set spare_count [expr {[dict size $spares] - $tie_count}]
set mix_text {}
dict for {role count} $mix {
  lappend mix_text "$role $count"
}
puts "FLOW spare cells: $spare_count in $cluster_count clusters ([join $mix_text {, }])"
puts "FLOW spare tie-offs: $tie_count $spare_tie_master, $ties_per_cluster a cluster, $tied_inputs inputs tied, at most $tie_fanout a cell"
puts "FLOW spare flops clocked from $core_clock: $flop_count"

# Every other cell is locked while the spares are legalized, so that they
# alone move, and then released. The padding that placement gave the west
# pin registers lasts only for its own session, and is set again so that
# the sites kept free there for hold cells take no spare.
set_placement_padding -instances [get_cells $west_hold_registers] \
  -left $west_hold_room_sites -right $west_hold_room_sites
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spares $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  fail "spare clusters could not be legalized: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# each spare near its cluster site and outside the forbidden boxes
set farthest 0
set stray {}
dict for {inst cluster} $spares {
  lassign [dict get $spare_sites $inst] x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set farthest [expr {max($farthest, $move)}]
  set box [$inst getBBox]
  set inside 0
  foreach forbidden_box $forbidden {
    if {[overlaps $forbidden_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set inside 1
    }
  }
  if {$move > [dbu $spare_max_move] || $inside} {
    dict set stray $cluster 1
  }
}
puts [format "FLOW spare legalization: largest move %.2f um" [microns $farthest]]
if {[dict size $stray]} {
  fail "spare clusters [dict keys $stray] could not be placed within $spare_max_move um of their sites, clear of macros and fences"
}
set placed 0
foreach inst [[block] getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && [$inst getMaster] ne $tie_master && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed < $spare_target} {
  fail "$placed spare cells placed, short of $spare_target"
}

if {[catch {check_placement -verbose} message]} {
  fail "placement check: $message"
}
puts "FLOW spare placement check: legal"
global_connect
check_supply_pins

# list of the spares
set file [open $reports_dir/spares.txt w]
puts $file "# name master x y cluster"
dict for {inst cluster} $spares {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $cluster]
}
close $file

# The spares' inputs are constant and their outputs open, so no timing
# figure may change.
estimate_parasitics -placement
set slack_after [format "setup WNS %.2f TNS %.2f, hold WNS %.2f TNS %.2f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts "FLOW spare slack before: $slack_before"
puts "FLOW spare slack after: $slack_after"
if {$slack_after ne $slack_before} {
  fail "timing changed with the spares"
}

save_stage 7_spares
