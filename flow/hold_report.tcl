source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
read_db $results_dir/$stage.odb

# Hold repair names its cells hold*. Each is counted once, in the class of
# the endpoints that its chain ends on.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc chain_ends {inst} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$load eq $iterm} {
        continue
      }
      if {[is_hold $other]} {
        lappend ends {*}[chain_ends $other]
      } elseif {[[$other getMaster] isBlock]} {
        lappend ends macro
      } elseif {[[$load getMTerm] getName] eq "SI" || [string match scan_lockup_* [$other getName]]} {
        lappend ends scan
      } else {
        lappend ends functional
      }
    }
  }
  return $ends
}

set names {macro "macro inputs" scan "scan shift" port "output ports" functional "functional" mixed "more than one class"}
set counts [dict create macro 0 scan 0 port 0 functional 0 mixed 0]
set masters {}
set total 0
foreach inst [[block] getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set kinds [lsort -unique [chain_ends $inst]]
  dict incr counts [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
  dict incr masters [[$inst getMaster] getName]
}
set port_delay_cells 0
foreach inst [[block] getInsts] {
  if {[string match input_port_buffer* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
    incr port_delay_cells
  }
}

set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
    incr cells
  }
}

set file [open $reports_dir/hold_cells_$stage.rpt w]
foreach line [list "stage $stage: $cells standard cells without fillers, $total hold cells" \
                   "input port buffers sized to delay cells: $port_delay_cells"] {
  puts $line
  puts $file $line
}
dict for {kind count} $counts {
  set line [format "%-22s %6d" [dict get $names $kind] $count]
  puts $line
  puts $file $line
}
dict for {master count} $masters {
  set line [format "  %-24s %6d" $master $count]
  puts $line
  puts $file $line
}
close $file
