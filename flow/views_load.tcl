source [file join [file dirname [info script]] load.tcl]

# the routed block at both corners, on the extracted wires of the views
proc load_both_corners {} {
  read_db $::results_dir/final.odb
  define_corners slow fast
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner fast $lib
  }
  read_spef -corner slow $::env(VIEW_SPEF)
  read_spef -corner fast $::env(VIEW_SPEF)
}

# worst setup and hold slack at each corner, in ps
proc report_mode_slacks {} {
  foreach corner {slow fast} {
    foreach {side min_max} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
      puts [format "VIEWS slack %s %s %.2f ps" $corner $side $worst]
    }
  }
}
