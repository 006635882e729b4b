source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 9_clock_eco

set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
add_shift_mode

# fill and supplies
filler_placement $filler_masters
global_connect
check_supply_pins
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 10_finish
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $filler_masters $results_dir/$design.final.v

# The kit gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints
report_corner_slacks final
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  > $reports_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
  > $reports_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/final_electrical.rpt
report_design_area > $reports_dir/final_area.rpt
