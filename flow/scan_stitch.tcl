source [file join [file dirname [info script]] load.tcl]

load_stage 5_scan

# first global placement, by wire length only, to give the flops places
global_placement -density $place_density

set db [ord::get_db]
set core [[block] getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  fail "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  return [regexp $::sync_first_stage [string map {\\ {}} [$inst getName]]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# scan flops, each with its clock and place
set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst [clock_of [$inst findITerm CLK]] $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  fail "only $flop_count scan flops"
}

# The tree builder gives each clock gate's registers a branch of their own,
# and branches arrive up to 35 ps apart. A chain link between two branches
# then needs hold delay at the fast corner, so the path takes the flops of
# one gate in a row. Ungated flops are grouped in tiles about the size of a
# leaf cluster.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  lassign [center $inst] x y
  set tile [dbu $::scan_group_tile]
  return "[$net getName]/[expr {$x / $tile}]/[expr {$y / $tile}]"
}

set group_members {}
foreach flop $flops {
  dict lappend group_members [clock_group [lindex $flop 0]] $flop
}

# one serpentine path through horizontal stripes, two stripes a chain, cut
# into chains of equal length; a group goes to the stripe of its centre
set stripes [expr {2 * $scan_chain_count}]
set stripe_height [expr {double([$core dy]) / $stripes}]
set keyed {}
dict for {group members} $group_members {
  set gx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
  set gy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / double([llength $members])}]
  set stripe [expr {min($stripes - 1, max(0, int(($gy - [$core yMin]) / $stripe_height)))}]
  set direction [expr {$stripe % 2 ? -1 : 1}]
  foreach member $members {
    lappend keyed [list $stripe [expr {$direction * $gx}] $group [expr {$direction * [lindex $member 2]}] $member]
  }
}
set path {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 [lsort -real -index 3 $keyed]]]] {
  lappend path [lindex $entry 4]
}
puts "scan groups: [dict size $group_members]"

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lrange $path $first $last]

  # Scan ports are timed on the core clock, so a chain starts and ends on
  # core flops and holds the flops of other clocks together in its middle.
  set edge {}
  set middle {}
  foreach member $members {
    if {[lindex $member 1] eq $scan_port_clock} {
      lappend edge $member
    }
  }
  foreach clock [lsort -unique [lmap member $members {lindex $member 1}]] {
    foreach member $members {
      if {[lindex $member 1] eq $clock && $clock ne $scan_port_clock} {
        lappend middle $member
      }
    }
  }
  set half [expr {[llength $edge] / 2}]
  set ordered [concat [lrange $edge 0 [expr {$half - 1}]] $middle [lrange $edge $half end]]

  # no chain ends on a synchronizer's first stage
  set end [expr {[llength $ordered] - 1}]
  if {[first_stage [lindex [lindex $ordered $end] 0]]} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $ordered $i]
      if {[lindex $candidate 1] eq [lindex [lindex $ordered $end] 1]
          && ![first_stage [lindex $candidate 0]]} {
        set ordered [lreplace $ordered $i $i [lindex $ordered $end]]
        set ordered [lreplace $ordered $end $end $candidate]
        break
      }
    }
    if {$i < 0} {
      fail "chain $chain can only end on a synchronizer's first stage"
    }
  }
  lappend chains $ordered
}

# stitch: scan_in, flops with a lockup latch where the clock changes, a
# buffer into scan_out
set lockup_master [$db findMaster $scan_lockup_master]
set out_master [$db findMaster BUFx2_ASAP7_75t_L]
set record [open $results_dir/scan_chains.txt w]
puts $record "# chain position kind instance clock inversions"
set lockups 0
set orphans {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_clock ""
  set previous_inst ""
  set inversions 0
  set position 0
  foreach member [lindex $chains $chain] {
    lassign $member inst clock x y
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create [block] $lockup_master "scan_lockup_$lockups"]
      lassign [center $previous_inst] px py
      $latch setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create [block] "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $record "$chain $position lockup [$latch getName] $previous_clock [expr {$inversions % 2}]"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    incr inversions
    puts $record "$chain $position flop [string map {\\ {}} [$inst getName]] $clock [expr {$inversions % 2}]"
    incr position
    set previous_clock $clock
    set previous_inst $inst
  }

  # take scan_out off its tie cell and drive it from the chain
  set bterm [[block] findBTerm "scan_out\[$chain\]"]
  set out_net [$bterm getNet]
  set shared 0
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
    if {[llength [$out_net getBTerms]] > 1} {
      set shared 1
    }
  }
  if {$out_net ne "NULL" && !$shared} {
    foreach iterm [$out_net getITerms] {
      lappend orphans [$iterm getInst]
      $iterm disconnect
    }
  } else {
    if {$out_net ne "NULL"} {
      $bterm disconnect
    }
    set out_net [odb::dbNet_create [block] "scan_out_${chain}_net"]
    $bterm connect $out_net
  }
  set buffer [odb::dbInst_create [block] $out_master "scan_out_buffer_$chain"]
  lassign [center $previous_inst] px py
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setDoNotTouch 1
  puts $record "$chain $position output [$buffer getName] - [expr {$inversions % 2}]"
  puts [format "chain %d: %d flops, scan_out inverted %s" $chain [llength [lindex $chains $chain]] \
    [expr {$inversions % 2 ? "yes" : "no"}]]
}
close $record
puts "lockup latches: $lockups"

# scan_en gets a tree of its own: sinks are split in halves across their
# longer side until a buffer can drive each part
set enable_net [port_net scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
  lassign [center [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
foreach member [concat {*}$chains] {
  set inst [lindex $member 0]
  lassign [center $inst] x y
  lappend sinks [list [$inst findITerm SE] $x $y]
}

# a clock gate whose test enable is tied off would stop its flops in shift
set gates_joined 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $enable_net} {
    lassign [center $inst] x y
    lappend sinks [list $enable $x $y]
    incr gates_joined
  }
}
puts "clock gates joined to scan_en: $gates_joined"
set buffer_master [$db findMaster $scan_buffer_master]
set buffer_count 0
set tree {}

proc split_sinks {sinks} {
  if {[llength $sinks] <= $::scan_buffer_fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_sinks [lrange $sorted $half end]]]
}

while {[llength $sinks] > $scan_buffer_fanout} {
  set drivers {}
  foreach part [split_sinks $sinks] {
    set buffer [odb::dbInst_create [block] $buffer_master "scan_enable_buffer_$buffer_count"]
    set net [odb::dbNet_create [block] "scan_enable_$buffer_count"]
    set x [expr {round([tcl::mathfunc::max {*}[lmap sink $part {lindex $sink 1}]] / 2.0
                     + [tcl::mathfunc::min {*}[lmap sink $part {lindex $sink 1}]] / 2.0)}]
    set y [expr {round([tcl::mathfunc::max {*}[lmap sink $part {lindex $sink 2}]] / 2.0
                     + [tcl::mathfunc::min {*}[lmap sink $part {lindex $sink 2}]] / 2.0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach sink $part {
      set iterm [lindex $sink 0]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        foreach driver [$old getITerms] {
          if {[$driver isOutputSignal] && $old ne $enable_net} {
            lappend orphans [$driver getInst]
          }
        }
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    lappend tree $buffer $net
    incr buffer_count
  }
  set sinks $drivers
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
# the tree is kept out of the placer's and repair's buffer removal
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "scan_en tree: $buffer_count buffers"

# cells that drove scan_out or a test enable before, and now drive nothing
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed 0
while {[llength $orphans]} {
  set inst [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[lsearch -exact [[block] getInsts] $inst] < 0 || ![unloaded $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend orphans [$driver getInst]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "cells removed that drove nothing: $removed"

global_connect
save_stage 6_stitch
