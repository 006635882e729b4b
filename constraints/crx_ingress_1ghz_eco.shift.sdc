# clocks
# both clock ports carry the tester's shift clock, so the domains are timed together and chains cross between them through lockup latches
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Scan enable stays free and is timed from its port like the other tester
# inputs, so that its buffer tree, the clock gates' test enables and the
# capture cycle with scan enable low are all timed at the shift clock.
# hold scan mode high so that core_rst_n bypasses its synchronizer and the tester controls the reset
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# every port, from the tester
set fabric_in [get_ports -filter "direction == input" {ahb_* fab_rst_n}]
set fabric_out [get_ports -filter "direction == output" ahb_*]
set core_in [get_ports -filter "direction == input" {tlp_* ce_* ring_in_* core_rst_n scan_*}]
set core_out [get_ports -filter "direction == output" {tlp_* ce_* ring_out_* scan_*}]
set_input_delay {*}$core -min 0 $core_in
set_input_delay {*}$core -max 4000 $core_in
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$core -max 4000 $core_out
set_input_delay {*}$fabric -min 0 $fabric_in
set_input_delay {*}$fabric -max 4000 $fabric_in
set_output_delay {*}$fabric -min 0 $fabric_out
set_output_delay {*}$fabric -max 4000 $fabric_out
