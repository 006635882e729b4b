source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/final.odb
read_libraries

# The kit's rules hold one model, so one extraction serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
