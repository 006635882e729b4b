source [file join [file dirname [info script]] views_load.tcl]

# the written SDC alone, with no tree flag set, must give the same slacks
load_both_corners
read_constraints $::env(VIEW_SDC)
report_mode_slacks
