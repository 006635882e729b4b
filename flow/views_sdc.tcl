source [file join [file dirname [info script]] views_load.tcl]

# Both corners are loaded, so that each port's reference register lies near
# the mean clock arrival at either corner.
load_both_corners
set ::clock_tree_built 1
read_constraints $::env(VIEW_MODE_SDC)
report_mode_slacks

# The driving cell is written with the slow library's name, which a session
# at the fast corner alone cannot find, so the name is dropped.
set written $::env(VIEW_SDC).written
write_sdc $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set text "# written by flow/views_sdc.tcl from $::env(VIEW_MODE_SDC), clocks propagated\n$text"
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file $text
close $file
puts "VIEWS driving cells without their library: $count"
