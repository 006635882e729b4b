source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 7_spares

read_constraints $func_sdc
set_wire_values
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set cells_before [llength [[block] getInsts]]

# Each macro clock pin is driven by a clock gate of its own. The tree
# builder would put those gates on a tree of their own and clock the macros
# well before the flip-flops, so their clock pins are taken off the source
# nets here. Once the tree stands, each gate is hung on the net a few levels
# above the nearest leaf buffer, which gives the macros about the leaf
# arrival through the gate's own delay.
set clock_source_nets {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set net [[block] findNet [get_full_name $pin]]
    if {$net ne "NULL"} {
      lappend clock_source_nets $net
    }
  }
}
set register_names {}
foreach register [all_registers -edge_triggered] {
  dict set register_names [[sta::sta_to_db_inst $register] getName] 1
}

proc drives_macro {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set macro_gate_master [$db findMaster $macro_clock_gate]
set macro_gates {}
foreach net $clock_source_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [drives_macro $inst]} {
      $inst swapMaster $macro_gate_master
      dict set macro_gates $inst [$net getName]
      $iterm disconnect
    }
  }
}
puts "FLOW macro clock gates held off the tree: [dict size $macro_gates]"

# each gate beside its macro's clock pin
dict for {gate source} $macro_gates {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin_box [$load getBBox]
      set side [expr {[[$load getInst] getOrient] eq "MY" ? 2.0 : -2.0}]
    }
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + [dbu $side] - [[$gate getMaster] getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Every data input gets a buffer of its own at the port. Sign-off wants
# one wherever an input meets logic (the AHB address phase, the resets),
# and on the registers' inputs it adds the first part of their hold delay
# at the die edge, where the rows have room.
set port_buffers 0
foreach port [[block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net in $clock_source_nets} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -net [$net getName] -buffer_cell $input_port_buffer \
      -buffer_name input_port_buffer -net_name [$net getName]_buffered
    incr port_buffers
  }
}
puts "FLOW input ports buffered: $port_buffers"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr root_only

# Leaf buffers of the register tree whose way up to the clock port passes
# buffers alone. A macro hung behind a clock gate would take on its enable.
proc ungated_source {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
  }
  return ""
}

set leaf_buffers {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getSigType] eq "CLOCK" && [dict exists $register_names [[$load getInst] getName]]} {
      set source [ungated_source $inst]
      if {$source ne ""} {
        dict lappend leaf_buffers $source $inst
      }
      break
    }
  }
}
dict for {source leaves} $leaf_buffers {
  puts "FLOW ungated leaf buffers of $source: [llength $leaves]"
}

# macro clock gates onto the register tree, each on the nearest driver of
# the nets a few levels above the leaves, so that its clock wire is short
proc feed_net {leaf levels} {
  set feed [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  return $feed
}

dict for {gate source} $macro_gates {
  lassign [$gate getLocation] x y
  set nearest ""
  set best 0
  foreach leaf [dict get $leaf_buffers $source] {
    set feed [feed_net $leaf $macro_clock_levels_up]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $feed
      set best $distance
    }
  }
  [$gate findITerm CLK] connect $nearest
}
puts "FLOW macro clock gates on the register tree: [dict size $macro_gates]"

# In shift mode both clock ports carry the tester's clock and the two
# domains are timed together, hold across them included. The fabric tree
# is short, so buffers at its root bring its mean latency up to the core
# tree's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_latency {clock} {
  set total 0.0
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_latency [mean_latency $core_clock]
set delay_buffers 0
while {[mean_latency $fabric_clock] < $core_latency - $clock_balance_tolerance && $delay_buffers < 20} {
  set root [get_full_name [lindex [get_property [get_clocks $fabric_clock] sources] 0]]
  insert_buffer -net $root -buffer_cell $clock_delay_buffer \
    -buffer_name fabric_delay_buffer -net_name fabric_delay
  estimate_parasitics -placement
  incr delay_buffers
}
puts [format "FLOW fabric tree delayed by %d buffers: mean latency %.1f ps against %.1f ps of the core tree" \
  $delay_buffers [mean_latency $fabric_clock] $core_latency]

# A clock port that reaches its registers with no buffer between is no
# tree to sign-off. The builder can leave a small clock that way, and such
# a port then gets one buffer.
set clock_port_buffers 0
foreach net $clock_source_nets {
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![dict exists $register_names [[$iterm getInst] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer \
      -buffer_name clock_port_buffer -net_name [$net getName]_buffered
    incr clock_port_buffers
  }
}
puts "FLOW clock ports buffered: $clock_port_buffers"

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $func_sdc

# setup, then hold at both corners
estimate_parasitics -placement
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $timing_setup_margin
set_dont_use $slvt_cells

# The kit's delay cells are barred with the other sub-unit sizes, but they
# give a hold fix several times the delay of a buffer in the same sites,
# which the crowded input registers at the west pins need. The shortest one
# stays barred, because chains of it took about half as many cells again
# as the longer ones.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $timing_hold_margin -max_buffer_percent $hold_buffer_percent
join_fence u_payload

detailed_placement
check_placement
check_macros
global_connect
check_supply_pins

# reports
estimate_parasitics -placement
report_corner_slacks cts
report_clock_skew -setup -digits 1 > $reports_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports_dir/cts_skew.rpt
report_clock_latency -digits 1 > $reports_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $reports_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  > $reports_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/cts_electrical.rpt
report_cts -out_file $reports_dir/cts_tree.rpt

set slvt 0
foreach inst [[block] getInsts] {
  if {[string match $slvt_cells [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set cells [llength [[block] getInsts]]
puts [format "FLOW cells after the tree: %d (%+d), slvt %d (%.1f%%)" $cells \
  [expr {$cells - $cells_before}] $slvt [expr {100.0 * $slvt / $cells}]]

save_stage 8_cts
