name,figure,value
crx_ingress,bench_beat_rate,1
crx_ingress,bench_header_rate,1.9724
crx_ingress,bench_ingress_latency_cycles,5
crx_ingress,bench_retire_round_trip_cycles,16
crx_ingress,bench_ring_latency_cycles,2
crx_ingress,cell_area_um2,7635.49
crx_ingress,core_area_um2,25884.7
crx_ingress,die_area_um2,27615.2
crx_ingress,die_aspect,1.5008
crx_ingress,excepted_endpoints,138
crx_ingress,exceptions,9
crx_ingress,hold_slack_ns,0.007701
crx_ingress,max_delays_ns,1.111
crx_ingress,period_ns,1.111
crx_ingress,power_mw,79.3235
crx_ingress,setup_slack_ns,0.114736
crx_ingress,synth_cells,41944
crx_ingress,timed_endpoints,54166
crx_ingress,wire_length_um,640505
