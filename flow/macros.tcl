source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x0}]
set core_height [expr {[microns [$core yMax]] - $core_y0}]
set site_width 0.054
set row_height 0.27

# x on the site grid of the rows
proc snap_x {x} {
  set sites [expr {round(($x - $::core_x0) / $::site_width)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

# y on a row boundary that also puts the macro's M4 pins on the M4 tracks
proc snap_y {y} {
  set row [expr {round(($y - $::core_y0) / $::row_height)}]
  for {set step 0} {$step < 16} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set value [expr {$::core_y0 + $candidate * $::row_height}]
      if {[dbu $value] % [dbu 0.048] == 0} {
        return $value
      }
    }
  }
  fail "no row near $y puts macro pins on the M4 tracks"
}

proc macros_under {prefix master} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# The 64x64 macro is 28.0 um tall, off the M4 track pitch, so stacked
# macros step by whole tracks and keep the 72 nm that wide M4 needs between
# their obstructions. With 32 nm the router left spacing markers there.
# The 128x64 macro is on the pitch and abuts.
proc stack_pitch {master} {
  set height [microns [[[ord::get_db] findMaster $master] getHeight]]
  set tracks [expr {$height / 0.048}]
  if {abs($tracks - round($tracks)) < 1e-6} {
    return $height
  }
  return [expr {ceil(($height + 0.072) / 0.048 - 1e-6) * 0.048}]
}

proc place_stack {insts x y orient} {
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [stack_pitch [[$inst getMaster] getName]]}]
  }
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# queue-bank stacks: stacks whose pins face each other share a channel,
# the others stand back to back
set queue_master fakeregfile_64x64
set queue_width [microns [[[ord::get_db] findMaster $queue_master] getWidth]]
set queue_height [microns [[[ord::get_db] findMaster $queue_master] getHeight]]
set band_left [expr {$core_x0 + [lindex $queue_band 0] * $core_width}]
set band_right [expr {$core_x0 + [lindex $queue_band 1] * $core_width}]
set stack_count [expr {[llength $queue_stacks] / 2}]
set channels 0
set orients [dict values $queue_stacks]
for {set i 0} {$i < $stack_count - 1} {incr i} {
  if {[lindex $orients $i] eq "MY" && [lindex $orients [expr {$i + 1}]] eq "R0"} {
    incr channels
  }
}
set spare [expr {$band_right - $band_left - $stack_count * $queue_width}]
if {$channels == 0} {
  set queue_channel 0.0
  set x [snap_x [expr {$band_left + $spare / 2}]]
} else {
  set queue_channel [expr {floor($spare / $channels / $site_width) * $site_width}]
  set x [snap_x $band_left]
}
if {$channels > 0 && $queue_channel < 4 * $row_height} {
  fail "queue channel of $queue_channel um is too narrow"
}
set queue_pitch [stack_pitch $queue_master]
set y [snap_y [expr {$core_y0 + ($core_height - 3 * $queue_pitch - $queue_height) / 2}]]
set previous ""
dict for {prefix orient} $queue_stacks {
  set insts [macros_under $prefix $queue_master]
  if {[llength $insts] != 4} {
    fail "expected 4 $queue_master under $prefix, found [llength $insts]"
  }
  if {$previous eq "MY" && $orient eq "R0"} {
    set x [expr {$x + $queue_channel}]
  }
  place_stack $insts $x $y $orient
  puts [format "%s stack at x %.3f y %.3f to %.3f, %s" $prefix $x $y [expr {$y + 3 * $queue_pitch + $queue_height}] $orient]
  set x [expr {$x + $queue_width}]
  set previous $orient
}

# payload column: slice s in stack s mod 2 at level s / 2, so each level
# holds the bits of the east pins beside it
set payload_master fakeregfile_128x64
set payload_width [microns [[[ord::get_db] findMaster $payload_master] getWidth]]
set payload_height [microns [[[ord::get_db] findMaster $payload_master] getHeight]]
set slices [macros_under u_payload $payload_master]
if {[llength $slices] != 2 * $payload_slices_per_stack} {
  fail "expected [expr {2 * $payload_slices_per_stack}] $payload_master under u_payload, found [llength $slices]"
}
set band_left [expr {$core_x0 + [lindex $payload_band 0] * $core_width}]
set band_right [expr {$core_x0 + [lindex $payload_band 1] * $core_width}]
set west_x [snap_x $band_left]
set east_x [snap_x [expr {$band_right - $payload_width}]]
set payload_channel [expr {$east_x - $west_x - $payload_width}]
set payload_pitch [stack_pitch $payload_master]
set payload_y [snap_y [expr {$core_y0 + ($core_height - ($payload_slices_per_stack - 1) * $payload_pitch - $payload_height) / 2}]]
for {set s 0} {$s < [llength $slices]} {incr s} {
  set inst [lindex $slices $s]
  set level [expr {$s / 2}]
  set y [expr {$payload_y + $level * $payload_pitch}]
  if {$s % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

set payload_top [expr {$payload_y + ($payload_slices_per_stack - 1) * $payload_pitch + $payload_height}]
puts [format "payload stacks at x %.3f (MY) and %.3f (R0), y %.3f to %.3f" $west_x $east_x $payload_y $payload_top]

# channel load: write registers of the slices and the macro inputs' hold buffers
set hold_area [expr {[microns [[[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] getWidth]] * $row_height}]
set flop_area [expr {[microns [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height}]
set inputs 0
set registers {}
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }
    incr inputs
    # a flop reaches the macro through the inverter on its QN
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      lappend registers [$driver getName]
    }
  }
}
set registers [llength [lsort -unique $registers]]
set channel_load [expr {$registers * $flop_area + 5 * $inputs * $hold_area}]
set channel_room [expr {$payload_channel * ($payload_top - $payload_y)}]
puts [format "payload channel %.3f um wide: %d registers and %d timed inputs need %.0f of %.0f um2 (%.0f%%)" \
  $payload_channel $registers $inputs $channel_load $channel_room [expr {100.0 * $channel_load / $channel_room}]]
if {$channel_load > $channel_max_density / 100.0 * $channel_room} {
  fail "payload channel would be over $channel_max_density% full"
}

# rows, keep-outs and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Row pieces in narrow channels get no tap from tapcell, so one is placed
# at the middle of every row piece that has none.
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [[block] getInsts] {
  if {[$inst getMaster] eq $tap} {
    set box [$inst getBBox]
    lappend tapped [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach piece $tapped {
    lassign $piece y x0 x1
    if {$y == [$box yMin] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([$box xMax] - [$box xMin]) / [$site getWidth]}]
  set x [expr {[$box xMin] + ($sites / 2) * [$site getWidth]}]
  set inst [odb::dbInst_create [block] $tap "tap_channel_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "taps added in narrow row pieces: $added"

# low density over the parser, and a cap on the payload channel
set parser [odb::dbBlockage_create [block] [dbu $core_x0] [dbu $core_y0] \
  [dbu [expr {$core_x0 + [lindex $parser_band 1] * $core_width}]] [dbu [expr {$core_y0 + $core_height}]]]
$parser setMaxDensity $parser_max_density
set channel [odb::dbBlockage_create [block] [dbu [expr {$west_x + $payload_width}]] [dbu $payload_y] \
  [dbu $east_x] [dbu $payload_top]]
$channel setMaxDensity $channel_max_density

# A fence holds every cell of one unit in a box, and its fill is printed
# with each flop counted as its scan twin.
proc fence {unit x0 y0 x1 y1} {
  set region [odb::dbRegion_create [block] $unit]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $unit]
  set members 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp "^${unit}\[./\]" [$inst getName]]} {
      continue
    }
    $group addInst $inst
    incr members
    set name [$master getName]
    set base [lindex [split $name _] 0]
    if {[dict exists $::scan_twins $base]} {
      set master [[ord::get_db] findMaster [string map [list $base [dict get $::scan_twins $base]] $name]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$members == 0} {
    fail "no cells found for $unit"
  }
  puts [format "%s: %d cells fenced in %.2f %.2f %.2f %.2f, %.0f%% full" $unit $members $x0 $y0 $x1 $y1 \
    [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# ring stations in the rows north and south of the queue-bank stacks
set ring_width [expr {272 * $ring_pin_pitch}]
set queue_left [microns [[[lindex [macros_under [lindex $queue_stacks 0] $queue_master] 0] getBBox] xMin]]
set queue_right [microns [[[lindex [macros_under [lindex $queue_stacks end-1] $queue_master] 0] getBBox] xMax]]
set ring_left [expr {($queue_left + $queue_right - $ring_width) / 2}]
set queue_boxes [lmap inst [macros_under [lindex $queue_stacks 0] $queue_master] {$inst getBBox}]
set queue_bottom [microns [[lindex $queue_boxes 0] yMin]]
set queue_top [microns [[lindex $queue_boxes end] yMax]]
dict for {station share} $ring_station_rows {
  set middle [expr {$core_y0 + $share * $core_height}]
  set bottom [snap_y [expr {$middle - $ring_station_height / 2}]]
  if {$share > 0.5 && $bottom < $queue_top + $macro_row_halo} {
    set bottom [snap_y [expr {$queue_top + $macro_row_halo + $row_height}]]
  }
  if {$share < 0.5 && $bottom + $ring_station_height > $queue_bottom - $macro_row_halo} {
    set bottom [snap_y [expr {$queue_bottom - $macro_row_halo - $row_height - $ring_station_height}]]
  }
  fence $station $ring_left $bottom [expr {$ring_left + $ring_width}] [expr {$bottom + $ring_station_height}]
}

# payload write side in the channel, egress in the strip along the east pins
fence u_payload [expr {$west_x + $payload_width + $macro_row_halo}] $payload_y \
  [expr {$east_x - $macro_row_halo}] $payload_top
fence u_egress [expr {$east_x + $payload_width + $macro_row_halo}] $core_y0 \
  [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]

check_macros

save_stage 2_macros
