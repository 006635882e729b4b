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

proc place_on_edge {names positions edge layers} {
  set i 0
  foreach name $names along $positions {
    switch $edge {
      west  { set location [list [microns [$::die xMin]] $along] }
      east  { set location [list [microns [$::die xMax]] $along] }
      south { set location [list $along [microns [$::die yMin]]] }
      north { set location [list $along [microns [$::die yMax]]] }
    }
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

# x spans of the supply straps on a layer, widened by the clearance a wire needs
proc strap_spans {layer} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend spans [list [expr {[microns [$box xMin]] - 0.07}] [expr {[microns [$box xMax]] + 0.07}]]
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
  west [up 0.02] [up 0.98] $pin_layers_horizontal

# east: payload bytes beside the macro levels that hold them, header
# channels and retires across the middle
set payload [ports ce_pld_data*]
set half [expr {[llength $payload] / 2}]
spread_pins [lrange $payload 0 [expr {$half - 1}]] east [up 0.04] [up 0.42] $pin_layers_horizontal
spread_pins [ports ce_ret_valid* ce_ret_entry* \
                   ce_rsp_valid ce_rsp_ready ce_rsp_header* ce_rsp_entry* \
                   ce_snp_valid ce_snp_ready ce_snp_header* ce_snp_entry* \
                   ce_req_valid ce_req_ready ce_req_header* ce_req_entry* \
                   ce_pld_valid ce_pld_ready ce_pld_entry* ce_online] \
  east [up 0.42] [up 0.58] $pin_layers_horizontal
spread_pins [lrange $payload $half end] east [up 0.58] [up 0.96] $pin_layers_horizontal

# south, west of the ring: scan, the AHB-Lite slave, resets and clocks
spread_pins [ports scan_in* scan_out* scan_en scan_mode \
                   ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* \
                   ahb_hprot* ahb_hwdata* ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp \
                   fab_rst_n fab_clk core_rst_n core_clk] \
  south [across 0.02] [expr {$ring_left - 1.0}] $pin_layers_vertical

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

save_stage 4_pins
