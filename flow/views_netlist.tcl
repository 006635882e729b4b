source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/final.odb

# fillers carry no function, taps and the rest stay
write_verilog -remove_cells $filler_masters $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $filler_masters $::env(VIEW_PG_NETLIST)
