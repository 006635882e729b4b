source [file join [file dirname [info script]] settings.tcl]

set_thread_count 4

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_db $::results_dir/$stage.odb
  read_libraries
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  puts "saved $stage"
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

# Each object query of the SDC is wrapped while it is read, so that a
# pattern which matches nothing stops the flow instead of leaving a warning.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set sdc_value_options {-filter -of_objects -hsc}

proc checked_query {command args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $::sdc_value_options} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set result [uplevel 1 [list ::sdc_$command {*}$args]]
  if {"-quiet" in $options || "-of_objects" in $options} {
    return $result
  }
  foreach pattern $patterns {
    if {[llength [uplevel 1 [list ::sdc_$command -quiet {*}$options $pattern]]] == 0} {
      lappend ::sdc_unmatched "$command $pattern"
    }
  }
  return $result
}

proc read_constraints {sdc} {
  set ::sdc_unmatched {}
  foreach command $::sdc_queries {
    rename ::$command ::sdc_$command
    proc ::$command {args} "return \[uplevel 1 \[list checked_query $command {*}\$args\]\]"
  }
  set status [catch {read_sdc $sdc} message]
  foreach command $::sdc_queries {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  if {$status} {
    fail "constraints $sdc did not read: $message"
  }
  if {[llength $::sdc_unmatched]} {
    foreach query [lsort -unique $::sdc_unmatched] {
      puts "unmatched: $query"
    }
    fail "[llength [lsort -unique $::sdc_unmatched]] constraint queries in $sdc match nothing"
  }
}

proc check_endpoints {report} {
  sta::redirect_string_begin
  set status [catch {check_setup -verbose -unconstrained_endpoints} message]
  set text [sta::redirect_string_end]
  set file [open $report w]
  puts $file $text
  close $file
  if {$status} {
    fail "endpoint check did not run: $message"
  }
  if {[string trim $text] eq ""} {
    puts "unconstrained endpoints: 0"
    return
  }
  if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
    fail "$count unconstrained endpoints, listed in $report"
  }
  fail "endpoint check printed what the flow cannot read, see $report"
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# supply pins of every instance must sit on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not on a supply net"
  }
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# legality of every macro
proc check_macros {} {
  set core [[block] getCoreArea]
  set illegal 0
  set all [macros]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach inst $all {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name is turned ([$inst getOrient])"
      incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr illegal
    }
    if {[$box xMin] % $grid || [$box yMin] % [dbu 0.048]} {
      puts "macro $name is off the manufacturing grid or its pins off the M4 tracks"
      incr illegal
    }
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr illegal
    }
    foreach other $all {
      set with [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$with xMax] && [$with xMin] < [$box xMax]
          && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr illegal
      }
    }
  }
  if {$illegal} {
    fail "$illegal illegal macro placements"
  }
  puts "macros placed: [llength $all], legal"
}
