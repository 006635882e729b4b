source [file join [file dirname [info script]] load.tcl]

load_stage $::env(LOOP_STAGE)
read_constraints $func_sdc
set_wire_values
estimate_parasitics -placement

# registers of the hazard loop: the head buffers and the hazard table
set registers {}
foreach cell [get_cells {u_queue_req.head_* u_queue_snp.head_* u_queue_rsp.head_* u_hazard.*}] {
  if {[get_property $cell is_sequential]} {
    lappend registers $cell
  }
}
if {[llength $registers] == 0} {
  fail "no register of the hazard loop found"
}

# length of each worst path, from cell centre to cell centre
set count $hazard_loop_paths
set paths [find_timing_paths -path_delay max -from $registers -to $registers \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] != $count} {
  fail "[llength $paths] paths of the hazard loop found, not $count"
}
set report [open $reports_dir/hazard_loop_$::env(LOOP_STAGE).rpt w]
set total 0.0
foreach path $paths {
  set length 0.0
  set last {}
  foreach point [get_property $path points] {
    set inst [[block] findInst [lindex [split [get_full_name [get_property $point pin]] /] 0]]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$last ne {}} {
      set length [expr {$length + [microns [expr {abs([lindex $centre 0] - [lindex $last 0]) + abs([lindex $centre 1] - [lindex $last 1])}]]}]
    }
    set last $centre
  }
  puts $report [format "%8.1f ps %7.1f um  %s -> %s" [get_property $path slack] $length \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set total [expr {$total + $length}]
}
close $report

set mean [expr {$total / $count}]
puts [format "FLOW hazard loop: %d worst paths, mean length %.1f um, at most %.1f um" $count $mean $hazard_loop_max_um]
if {$mean > $hazard_loop_max_um} {
  fail [format "the hazard loop's paths are %.1f um long on average, over %.1f um" $mean $hazard_loop_max_um]
}
