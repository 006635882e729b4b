source [file join [file dirname [info script]] load.tcl]

# One corner a session. With both loaded, the fast model can take the slow
# clock-to-output, which hides hold misses at the top. The register files
# have one typical view, which both corners read as the flow does.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list slow $lib_files fast $fast_lib_files] $corner]

read_db $results_dir/final.odb
foreach lib $libraries {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
report_worst_slack -max
report_worst_slack -min

# the library takes the file's name, which tells the mode and corner apart
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $library -cell_name $design $::env(VIEW_LIB)
