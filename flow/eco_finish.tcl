source [file join [file dirname [info script]] corners.tcl]

# the spliced DEF becomes the ECO's database and netlist
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $results_dir/final.def
define_corners slow fast
foreach lib $::lib_files {
  read_liberty -corner slow $lib
}
foreach lib $::fast_lib_files {
  read_liberty -corner fast $lib
}
set_thread_count $::flow_threads

# The base database holds the wire values that its stages set, which the
# LEF lacks, and the timing models are extracted with them: the same are
# set here, and the stage fails unless every layer then equals the base's.
source [file join [file dirname [info script]] eco_tech.tcl]
set_wire_values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
write_tech_values $results_dir/tech_values.txt
if {[exec cat $results_dir/tech_values.txt] ne [exec cat $::env(ECO_BASE_TECH)]} {
  fail "the layers' resistance or capacitance differs from the base database's"
}
write_db $results_dir/final.odb
write_verilog -remove_cells $filler_masters $results_dir/$design.final.v

# both modes at both corners on extracted wires
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
add_shift_mode
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints
report_corner_slacks eco

# the worst setup and hold path through each cell that the patch joins
set listing [open $::env(ECO_CELLS)]
set file [open $reports_dir/eco_paths.rpt w]
set missed {}
puts $file "# cell, mode and corner, setup and hold slack in ps of the worst path through its output"
foreach line [split [string trim [read $listing]] \n] {
  lassign $line name spare
  set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  foreach scene {slow fast shift_slow shift_fast} {
    set figures {}
    foreach min_max {max min} {
      set paths [find_timing_paths -through $output -path_delay $min_max -scenes [sta::find_scene $scene]]
      if {[llength $paths] == 0} {
        lappend figures -
      } else {
        set slack [get_property [lindex $paths 0] slack]
        lappend figures [format %.1f $slack]
        if {$slack < 0} {
          lappend missed "$name $scene $min_max"
        }
      }
    }
    puts $file "$name $spare $scene [join $figures { }]"
  }
  report_checks -through $output -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $reports_dir/eco_path_detail.rpt
  report_checks -through $output -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $reports_dir/eco_path_detail.rpt
}
close $listing
close $file
if {[llength $missed]} {
  fail "negative slack through the patch: [join $missed {, }]"
}
puts "FLOW eco paths written, none negative"
