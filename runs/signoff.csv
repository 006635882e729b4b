name,figure,value
crx_ingress,bench_beat_rate,1
crx_ingress,bench_header_rate,1.9724
crx_ingress,bench_ingress_latency_cycles,5
crx_ingress,bench_retire_round_trip_cycles,16
crx_ingress,bench_ring_latency_cycles,2
crx_ingress,cell_area_um2,7723.04
crx_ingress,core_area_um2,25884.7
crx_ingress,die_area_um2,27615.2
crx_ingress,die_aspect,1.5008
crx_ingress,excepted_endpoints,140
crx_ingress,exceptions,9
crx_ingress,hold_slack_ns,0.006428
crx_ingress,max_delays_ns,1.111
crx_ingress,period_ns,1.111
crx_ingress,power_mw,78.94
crx_ingress,setup_slack_ns,0.114734
crx_ingress,synth_cells,42117
crx_ingress,timed_endpoints,54332
crx_ingress,wire_length_um,652997
crx_ingress_1ghz,beat_bandwidth_gbytes_per_s,64
crx_ingress_1ghz,bench_beat_rate,1
crx_ingress_1ghz,bench_header_rate,1.9724
crx_ingress_1ghz,bench_ingress_latency_cycles,5
crx_ingress_1ghz,bench_retire_round_trip_cycles,16
crx_ingress_1ghz,bench_ring_latency_cycles,2
crx_ingress_1ghz,cell_area_um2,7905.86
crx_ingress_1ghz,core_area_um2,25884.7
crx_ingress_1ghz,die_area_um2,27615.2
crx_ingress_1ghz,die_aspect,1.5008
crx_ingress_1ghz,excepted_endpoints,138
crx_ingress_1ghz,exceptions,9
crx_ingress_1ghz,hold_slack_ns,0.00683
crx_ingress_1ghz,max_delays_ns,1
crx_ingress_1ghz,period_ns,1
crx_ingress_1ghz,power_mw,88.8266
crx_ingress_1ghz,setup_slack_ns,0.059824
crx_ingress_1ghz,synth_cells,42446
crx_ingress_1ghz,timed_endpoints,54337
crx_ingress_1ghz,wire_length_um,653634
crx_ingress_narrow,bench_beat_rate,1
crx_ingress_narrow,bench_header_rate,1.9724
crx_ingress_narrow,bench_ingress_latency_cycles,5
crx_ingress_narrow,bench_retire_round_trip_cycles,16
crx_ingress_narrow,bench_ring_latency_cycles,2
crx_ingress_narrow,cell_area_um2,7850.09
crx_ingress_narrow,core_area_um2,25853.5
crx_ingress_narrow,die_area_um2,27601.7
crx_ingress_narrow,die_aspect,1.99908
crx_ingress_narrow,excepted_endpoints,138
crx_ingress_narrow,exceptions,9
crx_ingress_narrow,hold_slack_ns,0.007205
crx_ingress_narrow,max_delays_ns,1.111
crx_ingress_narrow,period_ns,1.111
crx_ingress_narrow,power_mw,79.5958
crx_ingress_narrow,setup_slack_ns,0.099959
crx_ingress_narrow,synth_cells,42117
crx_ingress_narrow,timed_endpoints,54331
crx_ingress_narrow,wire_length_um,679488
