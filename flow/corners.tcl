source [file join [file dirname [info script]] load.tcl]

proc load_stage_corners {stage} {
  read_db $::results_dir/$stage.odb
  define_corners slow fast
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner fast $lib
  }
  set_thread_count $::flow_threads
}

# The shift mode times the two clock domains together, so hold between
# them is repaired only where that mode is loaded beside the functional one.
proc add_shift_mode {} {
  read_sdc -mode shift $::shift_sdc
  define_scene shift_slow -mode shift -liberty $::lib_files
  define_scene shift_fast -mode shift -liberty $::fast_lib_files
  set_mode func
}

# Input and output delays count from the register whose clock arrives
# nearest the mean, which the SDC picks when it is read. Read before the
# wires are known, it picked a register up to 9 ps off the mean of the
# routed tree, and hold at the ports then read better here than in
# sign-off. Both modes' constraints are read again once the wires change.
proc reread_constraints {} {
  set_mode func
  read_constraints $::func_sdc
  if {[sta::find_scene shift_fast] ne "NULL"} {
    read_sdc -mode shift $::shift_sdc
  }
  set_mode func
}

# worst and total slack at each corner, in ps
proc report_corner_slacks {label} {
  set scenes {slow fast}
  if {[sta::find_scene shift_fast] ne "NULL"} {
    lappend scenes shift_slow shift_fast
  }
  foreach corner $scenes {
    set scene [sta::find_scene $corner]
    foreach {side min_max} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      puts [format "FLOW %s %s %s: WNS %.1f ps, TNS %.1f ps" $label $corner $side $worst $total]
    }
  }
}

# Cells added outside a fence whose every load lies in it, or on one of
# the unit's own macros, join the fence. The fences keep other cells out,
# so a hold chain into a fenced unit is otherwise placed beyond the
# neighbouring macro stack and crosses it twice.
proc join_fence {unit} {
  set group [[block] findGroup $unit]
  set joined 0
  set added 1
  while {$added} {
    set added 0
    foreach inst [[block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set clocked 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          incr outside
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          set other [$load getInst]
          if {[$other getGroup] ne $group
              && !([[$other getMaster] isBlock] && [string match "${unit}.*" [$other getName]])} {
            incr outside
          }
        }
      }
      if {$loads > 0 && $outside == 0} {
        $group addInst $inst
        incr added
      }
    }
    incr joined $added
  }
  puts "FLOW cells joined to the $unit fence: $joined"
}
