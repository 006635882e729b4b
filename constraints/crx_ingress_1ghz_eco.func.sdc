# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# hold scan shift off, since functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# hold scan mode off so that the core reset passes its synchronizer
set_case_analysis 0 [get_ports scan_mode]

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

# west, transaction layer
set west_in [get_ports -filter "direction == input" tlp_*]
set west_out [get_ports -filter "direction == output" tlp_*]
set_input_delay {*}$core -min 0 $west_in
set_input_delay {*}$core -max 390 $west_in
set_output_delay {*}$core -min 0 $west_out
set_output_delay {*}$core -max 390 $west_out

# east, coherence engine
set east_in [get_ports -filter "direction == input" ce_*]
set east_out [get_ports -filter "direction == output" ce_*]
set_input_delay {*}$core -min 0 $east_in
set_input_delay {*}$core -max 555 $east_in
set_output_delay {*}$core -min 0 $east_out
set_output_delay {*}$core -max 555 $east_out

# north and south, memory ring
set ring_in [get_ports {ring_in_data[*] ring_in_ctrl[*]}]
set ring_out [get_ports {ring_out_data[*] ring_out_ctrl[*]}]
set_input_delay {*}$core -min 0 $ring_in
set_input_delay {*}$core -max 610 $ring_in
set_output_delay {*}$core -min 0 $ring_out
set_output_delay {*}$core -max 610 $ring_out

# south, AHB-Lite
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -min 0 $ahb_in
set_input_delay {*}$fabric -max 900 $ahb_in
set_output_delay {*}$fabric -min 0 $ahb_out
set_output_delay {*}$fabric -max 900 $ahb_out

# south, resets and scan
set_input_delay {*}$fabric -min 0 [get_ports fab_rst_n]
set_input_delay {*}$fabric -max 555 [get_ports fab_rst_n]
set core_other_in [get_ports {core_rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0 $core_other_in
set_input_delay {*}$core -max 555 $core_other_in
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 555 [get_ports {scan_out[*]}]

# asynchronous reset
# bound core_rst_n to one core period because it is asynchronous and feeds only the reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# drop the hold check on core_rst_n because its release has no phase relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]

# crossings
# bound fabric to core paths to one core period, since each ends at the request synchronizer or at an address or data word held from before the request until after the acknowledge
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# drop hold from fabric to core because the two clocks are asynchronous
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# bound core to fabric paths to one core period, since each ends at the acknowledge or core-reset synchronizer or at read data held until the request falls
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# drop hold from core to fabric because the two clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
