source [file join [file dirname [info script]] corners.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
load_stage_corners $stage
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_values

# extracted wires once routed, else placement estimates
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# a built tree puts a buffer between each clock port and its registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[block] findNet [get_full_name [lindex [get_property $clock sources] 0]]]
  set buffers 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        incr registers
      }
    }
  }
  if {$buffers == 0 || $registers > 0} {
    fail "clock $name has no built tree: its port net drives $registers registers and $buffers buffers"
  }
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Late arrivals are those of the slow corner with the late derate, early
# ones those of the fast corner with the early derate.
set file [open $reports_dir/clock_$stage.rpt w]
set header [format "%-9s %-11s %-6s %7s %9s %9s %9s %9s" clock sinks timing count "min ps" "mean ps" "max ps" "skew ps"]
puts $header
puts $file "stage $stage, $wires wires"
puts $file $header
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    fail "clock $name reaches no register"
  }
  set groups [dict create all $pins]
  foreach pin $pins {
    set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "macros" : "flip-flops"}]
    dict lappend groups $kind $pin
  }
  dict for {kind members} $groups {
    foreach {timing property} {late arrival_max_rise early arrival_min_rise} {
      set values {}
      foreach pin $members {
        lappend values [get_property $pin $property]
      }
      lassign [stats $values] low mean high skew
      set line [format "%-9s %-11s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $name $kind $timing [llength $members] $low $mean $high $skew]
      puts $line
      puts $file $line
    }
  }
}
close $file
