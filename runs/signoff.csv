name,figure,value
cna_slice,bench_cycles,4803
cna_slice,bench_echo_latency_cycles,11
cna_slice,bench_headers_per_kcycle,1000
cna_slice,cell_area_um2,2495.61
cna_slice,core_area_um2,6638.68
cna_slice,die_area_um2,6638.68
cna_slice,excepted_endpoints,16
cna_slice,exceptions,6
cna_slice,hold_slack_ns,0.009261
cna_slice,multicycles,3
cna_slice,period_ns,0.8
cna_slice,power_mw,96.9513
cna_slice,setup_slack_ns,0.024875
cna_slice,synth_cells,13398
cna_slice,timed_endpoints,37179
cna_slice,wire_length_um,101221
