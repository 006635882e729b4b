# design and inputs
set design            crx_ingress
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
foreach {name variable} {netlist NETLIST func_sdc FUNC_SDC shift_sdc SHIFT_SDC results_dir RESULTS_DIR reports_dir REPORTS_DIR} {
  set $name [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}

# libraries, slow corner, lvt first
set lib_dir           $platform_dir/lib/NLDM
set lib_files {}
foreach vt {LVT SLVT} {
  foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz} {
    lappend lib_files $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set macro_masters     {fakeregfile_64x64 fakeregfile_128x64}
foreach master $macro_masters {
  lappend lib_files $lib_dir/$master.lib
}
set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set lef_files [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQNx1* DHLx* DLLx*}

# scan twins by flop master
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4
}
set sync_first_stage {(^|\.)stage_1(\[[0-9]+\])?(\$|$)}

# floorplan
set site              asap7sc7p5t
# the outline of the 900 MHz block, so that the grade takes its place
set die_width         135.648
set die_height        203.580
set die_aspect        1.5
set core_utilization_max 0.48
set core_margin_x     2.16
set core_margin_y     3.24
set tap_master        TAPCELL_ASAP7_75t_L
set tap_distance      25
set macro_row_halo    0.54

# macro bands as shares of the core width
set queue_band        {0.33 0.60}
set payload_band      {0.75 0.93}
set parser_band       {0.00 0.33}
set queue_stacks      {u_queue_req MY u_queue_snp R0 u_queue_rsp MY}
set payload_slices_per_stack 4
set channel_max_density 60
set parser_max_density 55
set macro_grid_halo   0.27

# ring stations as shares of the core height
set ring_station_rows {u_ring_station_0 0.85 u_ring_station_1 0.15}
set ring_station_height 6.48
set ring_pin_pitch    0.096
set ring_driver_master INVx6_ASAP7_75t_L

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
# pin bands as shares of the core: the beat on the west edge, on the east
# edge the lower payload bytes, the header channels and the upper payload
# bytes, and on the south edge the start of the ports west of the ring
set west_pin_band     {0.02 0.98}
set east_pin_bands    {0.04 0.42 0.58 0.96}
set south_pin_start   0.02
# a level whose pins keep another layout's order names that order's table
set pin_order_table   {}

# routing layers
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_signal_layer  M7
set top_supply_layer  M9

# scan
set scan_chain_count  8
set scan_port_clock   core_clk
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx6f_ASAP7_75t_L
set scan_buffer_fanout 32
set scan_group_tile   10

# placement
# Cells may gather up to 62% locally, well above the 46% start, so that
# each unit stays compact; the parser band keeps its own lower cap.
set place_density     0.62
set timing_setup_margin 10
set west_hold_registers u_tlp_rx.pin_beat*
set west_hold_room_sites 3
# the hazard loop's worst paths at placement, no longer than release 1.2's
set hazard_loop_paths 200
set hazard_loop_max_um 211.5
set tie_fanout        16

# spare cells for metal-only ECOs, in clusters
# The kit has no two-input multiplexer, so AO22 stands in for one, with one
# of the cluster's inverters on the select.
set spare_share       0.01
set spare_cluster {
  inv   INVx1_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  mux   AO22x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie_master  TIELOx1_ASAP7_75t_L
set spare_cluster_rows 2
set spare_keepout     2.0
set spare_max_move    5.0
# a level may fix the number of grid columns, so that one falls in a band
set spare_columns     {}

# corners from the clock tree on, macros typical in both
set fast_lib_files {}
foreach lib $lib_files {
  lappend fast_lib_files [string map {_SS_ _FF_} $lib]
}
set flow_threads      8

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_port_buffer BUFx6f_ASAP7_75t_L
set macro_clock_gate  ICGx5_ASAP7_75t_L
set macro_clock_levels_up 2
set input_port_buffer BUFx2_ASAP7_75t_L
set core_clock        core_clk
set fabric_clock      fab_clk
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_balance_tolerance 15
set clock_max_skew    30
set clock_max_sink_slew 60
set slvt_cells        *_ASAP7_75t_SL
set timing_hold_margin 10
set hold_buffer_percent 30
set hold_delay_cells   {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# port registers of the core clock within 4.5% of the period of their
# mean arrival after routing, half a percent inside the specification's 5%
set clock_eco_ports   {tlp_* ce_* ring_in_* ring_out_*}
set clock_eco_skew_share 0.045

# routing
# Pin access crowds M2 and M3. M6 carries every wire across the macro
# stacks, where M2 and M4 are blocked. With M6 at full capacity the global
# route packed the middle of the west stack more densely than the detailed
# router could realize, so M6 keeps a fifth back and the crossings spread
# over the stack's height.
set global_route_adjustments {M2 0.4 M3 0.25 M4 0.15 M5 0.1 M6 0.2 M7 0.1}
set detailed_route_seconds 3300
set detailed_route_calls 3
set filler_masters    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A level laid out in another outline overrides some of these values in a
# settings file of its own, named by FLOW_SETTINGS and read last.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
