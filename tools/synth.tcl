lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]

# libraries at the slow corner, macros last because their Liberty is in ns and pF and the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
# price SLVT leakage high so that it is taken only where a path needs it
set_layout_estimate -figures {leak_price 0.5}

# cells barred, fractional drives as in layout
set clock_gate ICGx2_ASAP7_75t_L
set barred {*x1p*_ASAP7* *xp*_ASAP7*}
# every flip-flop needs an SDFH twin for the scan swap after the floorplan
lappend barred DFFHQx4_* DFFL* DFFASRHQNx1_* DHLx* DLLx* SDF*
foreach cell [get_lib_cells ICG*] {
    if {[get_name $cell] ne $clock_gate} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred

# design
set_design_rules -same_polarity
set_keep_registers
read_rtl -top $top {*}$rtl_files
set_register_policy keep
set_clock_gating -cells $clock_gate -min_bits 4
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/$top.synth.v

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 -fields {fanout} > $out_dir/timing.txt
report_wns > $out_dir/slack.txt
report_tns >> $out_dir/slack.txt

# cell classes
set classes {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 combinational 0 macros 0}
set vt_count {L 0 SL 0}
set standard 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        DFF* - SDF* { set class flops }
        ICG* { set class clock_gates }
        BUF* - HB* { set class buffers }
        INV* - CKINV* { set class inverters }
        TIE* { set class ties }
        fakeregfile* { set class macros }
        default { set class combinational }
    }
    dict incr classes $class
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        dict incr vt_count $vt
        incr standard
    }
}
set report [open $out_dir/cell_classes.txt w]
dict for {class count} $classes {
    puts $report [format "%-14s %7d" $class $count]
}
puts $report [format "%-14s %7d" standard $standard]
set slvt_pct [expr {$standard ? 100.0 * [dict get $vt_count SL] / $standard : 0.0}]
puts $report [format "%-14s %7d  %.1f%%" slvt [dict get $vt_count SL] $slvt_pct]
close $report

# SLVT must stay within its share of the standard cells
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    error [format "SLVT cells are %.1f%% of the standard cells, over the limit of %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
