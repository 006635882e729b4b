source [file join [file dirname [info script]] load.tcl]

load_stage 3_pdn

set die [[block] getDieArea]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x0}]
set core_height [expr {[microns [$core yMax]] - $core_y0}]
set placed {}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      fail "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc edge_location {edge along} {
  switch $edge {
    west  { return [list [microns [$::die xMin]] $along] }
    east  { return [list [microns [$::die xMax]] $along] }
    south { return [list $along [microns [$::die yMin]]] }
    north { return [list $along [microns [$::die yMax]]] }
  }
}

proc place_on_edge {names positions edge layers} {
  set i 0
  foreach name $names along $positions {
    set location [edge_location $edge $along]
    place_pin -pin_name $name -layer [lindex $layers [expr {$i % 2}]] -location $location -force_to_die_boundary
    lappend ::placed $name
    incr i
  }
}

# spread ports evenly over a stretch of one edge, alternating two layers
proc spread_pins {names edge from to layers} {
  set step [expr {($to - $from) / [llength $names]}]
  set positions {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    lappend positions [expr {$from + ($i + 0.5) * $step}]
  }
  place_on_edge $names $positions $edge $layers
}

# x or y spans of the supply straps on a layer, widened by the clearance a wire needs
proc strap_spans {layer {axis x}} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend spans [list [expr {[microns [$box ${axis}Min]] - 0.07}] [expr {[microns [$box ${axis}Max]] + 0.07}]]
        }
      }
    }
  }
  return $spans
}

proc blocked {x spans} {
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Ring pins go on tracks that no strap covers, so that each ring wire runs
# straight from the north edge to the south edge. Even bits take the first
# layer and odd bits the second, each layer at twice the ring pin pitch.
proc ring_positions {count left layers} {
  set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
  set positions [lrepeat $count 0.0]
  foreach layer $layers first {0 1} {
    set spans [strap_spans $layer]
    lassign [dict get $tracks $layer] offset pitch
    set x $left
    for {set i $first} {$i < $count} {incr i 2} {
      set x [expr {$offset + ceil(($x - $offset) / $pitch - 1e-6) * $pitch}]
      while {[blocked $x $spans]} {
        set x [expr {$x + $pitch}]
      }
      lset positions $i $x
      set x [expr {$x + 2 * $::ring_pin_pitch}]
    }
  }
  return $positions
}

proc across {share} {
  return [expr {$::core_x0 + $share * $::core_width}]
}

proc up {share} {
  return [expr {$::core_y0 + $share * $::core_height}]
}

# offset, pitch and last index of a layer's tracks along x or y
proc track_grid {layer axis} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set pattern [string toupper $axis]
  if {$grid eq "NULL" || [$grid getNumGridPatterns$pattern] != 1} {
    fail "layer $layer has no single track pattern along $axis"
  }
  lassign [$grid getGridPattern$pattern 0] origin count step
  return [list [microns $origin] [microns $step] [expr {$count - 1}]]
}

# ports of a group, or with inside 0 the rest of the edge, in table order
proc in_order {edge group {inside 1}} {
  set names {}
  foreach name [dict get $::order $edge] {
    if {($name in $group) == $inside} {
      lappend names $name
    }
  }
  return $names
}

proc spread_targets {names from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    dict set ::targets $name [expr {$from + ($i + 0.5) * $step}]
    incr i
  }
}

# Each port goes on the first free track of its own layer at or past its
# target and past the port before it on the edge. Ports of one layer stay
# two ring pin pitches apart at least, as the grade's ring pins do, and
# never on adjacent tracks.
proc order_positions {edge names} {
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set previous -1e9
  set last {}
  set spans {}
  set positions {}
  foreach name $names {
    if {![dict exists $::targets $name]} {
      fail "port $name on the $edge edge has no target"
    }
    set layer [dict get $::table_layer $name]
    if {![dict exists $spans $layer]} {
      dict set spans $layer [strap_spans $layer $axis]
    }
    lassign [track_grid $layer $axis] offset pitch last_track
    set from [expr {max([dict get $::targets $name], $previous + 0.001)}]
    if {[dict exists $last $layer]} {
      set from [expr {max($from, [dict get $last $layer] + max(2 * $pitch, 2 * $::ring_pin_pitch))}]
    }
    set track [expr {int(ceil(($from - $offset) / $pitch - 1e-6))}]
    while {[blocked [expr {$offset + $track * $pitch}] [dict get $spans $layer]]} {
      incr track
    }
    if {$track < 0 || $track > $last_track} {
      fail "port $name runs off the $layer tracks of the $edge edge"
    }
    set previous [expr {$offset + $track * $pitch}]
    dict set last $layer $previous
    lappend positions $previous
  }
  return $positions
}

# ring bus: the same order and x on both edges over the queue-bank stacks
set queue_insts {}
foreach inst [macros] {
  if {[regexp {^u_queue_} [$inst getName]]} {
    lappend queue_insts $inst
  }
}
set queue_left [tcl::mathfunc::min {*}[lmap inst $queue_insts {microns [[$inst getBBox] xMin]}]]
set queue_right [tcl::mathfunc::max {*}[lmap inst $queue_insts {microns [[$inst getBBox] xMax]}]]
set ring_in [ports ring_in_data* ring_in_ctrl*]
set ring_out [ports ring_out_data* ring_out_ctrl*]
if {[llength $ring_in] != [llength $ring_out]} {
  fail "ring ports differ in number"
}
set middle [expr {($queue_left + $queue_right) / 2}]
if {$pin_order_table eq ""} {
  set positions [ring_positions [llength $ring_in] [expr {$middle - [llength $ring_in] * $ring_pin_pitch / 2}] $pin_layers_vertical]
  for {set pass 0} {$pass < 3} {incr pass} {
    set left [tcl::mathfunc::min {*}$positions]
    set right [tcl::mathfunc::max {*}$positions]
    set positions [ring_positions [llength $ring_in] [expr {$left + $middle - ($left + $right) / 2}] $pin_layers_vertical]
  }
  set ring_left [tcl::mathfunc::min {*}$positions]
  set ring_right [tcl::mathfunc::max {*}$positions]
  puts [format "ring pins from x %.3f to %.3f" $ring_left $ring_right]
  place_on_edge $ring_in $positions north $pin_layers_vertical
  place_on_edge $ring_out $positions south $pin_layers_vertical

  # west: the beat in byte order, control in the middle
  set beat [ports tlp_data*]
  set half [expr {[llength $beat] / 2}]
  spread_pins [concat [lrange $beat 0 [expr {$half - 1}]] \
                      [ports tlp_valid tlp_ready tlp_sop tlp_eop tlp_dw_valid*] \
                      [lrange $beat $half end]] \
    west [up [lindex $west_pin_band 0]] [up [lindex $west_pin_band 1]] $pin_layers_horizontal

  # east: payload bytes beside the macro levels that hold them, header
  # channels and retires across the middle
  set payload [ports ce_pld_data*]
  set half [expr {[llength $payload] / 2}]
  lassign $east_pin_bands east_0 east_1 east_2 east_3
  spread_pins [lrange $payload 0 [expr {$half - 1}]] east [up $east_0] [up $east_1] $pin_layers_horizontal
  spread_pins [ports ce_ret_valid* ce_ret_entry* \
                     ce_rsp_valid ce_rsp_ready ce_rsp_header* ce_rsp_entry* \
                     ce_snp_valid ce_snp_ready ce_snp_header* ce_snp_entry* \
                     ce_req_valid ce_req_ready ce_req_header* ce_req_entry* \
                     ce_pld_valid ce_pld_ready ce_pld_entry* ce_online] \
    east [up $east_1] [up $east_2] $pin_layers_horizontal
  spread_pins [lrange $payload $half end] east [up $east_2] [up $east_3] $pin_layers_horizontal

  # south, west of the ring: scan, the AHB-Lite slave, resets and clocks
  spread_pins [ports scan_in* scan_out* scan_en scan_mode \
                     ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
                     ahb_hprot* ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp \
                     fab_rst_n fab_clk core_rst_n core_clk] \
    south [across $south_pin_start] [expr {$ring_left - 1.0}] $pin_layers_vertical
} else {
  # edge, place and layer of every port from the table of a released layout
  set order [dict create north {} east {} south {} west {}]
  set table_layer {}
  set table_edge {}
  set tech [[ord::get_db] getTech]
  set table_file [open $pin_order_table]
  foreach line [split [read $table_file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    lassign $words edge index name layer
    if {[llength $words] != 6 || ![dict exists $order $edge] || $index ne [llength [dict get $order $edge]]} {
      fail "$pin_order_table: unreadable line: $line"
    }
    if {[[block] findBTerm $name] eq "NULL" || [dict exists $table_layer $name]} {
      fail "$pin_order_table: port $name is not in the design or listed twice"
    }
    set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getDirection] ne $direction} {
      fail "$pin_order_table: port $name on the $edge edge cannot take layer $layer"
    }
    dict lappend order $edge $name
    dict set table_layer $name $layer
    dict set table_edge $name $edge
  }
  close $table_file

  # ring bus: one x per bit, from the north edge's order
  set ring_north [in_order north $ring_in]
  set ring_south [in_order south $ring_out]
  if {[llength $ring_north] != [llength $ring_in]
      || [lmap name $ring_south {string map {ring_out_ ring_in_} $name}] ne $ring_north} {
    fail "the ring's bits are not all on the north edge, or the south edge orders them otherwise"
  }
  foreach name $ring_north out_name $ring_south {
    if {[dict get $table_layer $name] ne [dict get $table_layer $out_name]} {
      fail "$name and $out_name are on different layers"
    }
  }
  set targets {}
  set left [expr {$middle - [llength $ring_north] * $ring_pin_pitch / 2}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set i 0
    foreach name $ring_north {
      dict set targets $name [expr {$left + $i * $ring_pin_pitch}]
      incr i
    }
    set positions [order_positions north $ring_north]
    set ring_left [tcl::mathfunc::min {*}$positions]
    set ring_right [tcl::mathfunc::max {*}$positions]
    set left [expr {$left + $middle - ($ring_left + $ring_right) / 2}]
  }
  puts [format "ring pins from x %.3f to %.3f" $ring_left $ring_right]
  foreach out_name $ring_south along $positions {
    dict set targets $out_name $along
  }

  # the beat, the east bands and the south ports west of the ring
  spread_targets [in_order west [ports tlp_*]] [up [lindex $west_pin_band 0]] [up [lindex $west_pin_band 1]]
  set payload [ports ce_pld_data*]
  set half [expr {[llength $payload] / 2}]
  lassign $east_pin_bands east_0 east_1 east_2 east_3
  spread_targets [in_order east [lrange $payload 0 [expr {$half - 1}]]] [up $east_0] [up $east_1]
  spread_targets [in_order east $payload 0] [up $east_1] [up $east_2]
  spread_targets [in_order east [lrange $payload $half end]] [up $east_2] [up $east_3]
  spread_targets [in_order south $ring_out 0] [across $south_pin_start] [expr {$ring_left - 1.0}]

  foreach edge {north east south west} {
    set names [dict get $order $edge]
    foreach name $names along [order_positions $edge $names] {
      place_pin -pin_name $name -layer [dict get $table_layer $name] -location [edge_location $edge $along] -force_to_die_boundary
      lappend placed $name
    }
  }
}

# every signal port placed exactly once
set names {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  fail "a port was given two places"
}
foreach name $names {
  if {$name ni $placed} {
    fail "port $name has no edge"
  }
}
puts "pins placed: [llength $placed]"

# read back every pin against the table: edge, layer and order along the edge
if {$pin_order_table ne ""} {
  set found [dict create north {} east {} south {} west {}]
  set read_along {}
  foreach name $names {
    set boxes [concat {*}[lmap bpin [[[block] findBTerm $name] getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      fail "port $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "port $name reaches outside the die"
    }
    set edges {}
    foreach edge {west south} side {xMin yMin} {
      if {[$box $side] == [$die $side]} {
        lappend edges $edge
      }
    }
    foreach edge {east north} side {xMax yMax} {
      if {[$box $side] == [$die $side]} {
        lappend edges $edge
      }
    }
    if {$edges ne [list [dict get $table_edge $name]]} {
      fail "port $name lies on the edges {$edges}, the table puts it on [dict get $table_edge $name]"
    }
    if {[[$box getTechLayer] getName] ne [dict get $table_layer $name]} {
      fail "port $name is on [[$box getTechLayer] getName], the table puts it on [dict get $table_layer $name]"
    }
    set axis [expr {$edges in {north south} ? "x" : "y"}]
    set along [microns [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2.0}]]
    dict lappend found $edges [list $along $name [expr {$along - [dict get $targets $name]}]]
    dict set read_along $name $along
  }
  foreach name $ring_north out_name $ring_south {
    if {[dict get $read_along $name] != [dict get $read_along $out_name]} {
      fail "$name and $out_name are not at one x"
    }
  }
  foreach edge {north east south west} {
    set pins [lsort -real -index 0 [dict get $found $edge]]
    set expected [dict get $order $edge]
    for {set i 0} {$i < [llength $pins]} {incr i} {
      lassign [lindex $pins $i] along name
      if {$name ne [lindex $expected $i]} {
        fail "the $edge edge has $name in place $i, the table has [lindex $expected $i]"
      }
      if {$i > 0 && $along == [lindex $pins $i-1 0]} {
        fail "$name shares its place on the $edge edge"
      }
    }
    set shift [lindex [lsort -real -decreasing -index 2 $pins] 0]
    puts [format "pins %s: %d from %.3f to %.3f um, span %.3f um, largest shift past target %.3f um (%s)" \
      $edge [llength $pins] [lindex $pins 0 0] [lindex $pins end 0] \
      [expr {[lindex $pins end 0] - [lindex $pins 0 0]}] [lindex $shift 2] [lindex $shift 1]]
  }
}

save_stage 4_pins
