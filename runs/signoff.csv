name,figure,value
cna_slice,bench_cycles,4803
cna_slice,bench_echo_latency_cycles,11
cna_slice,bench_headers_per_kcycle,1000
cna_slice,cell_area_um2,2479.9
cna_slice,core_area_um2,6768.85
cna_slice,die_area_um2,6768.85
cna_slice,excepted_endpoints,16
cna_slice,exceptions,6
cna_slice,hold_slack_ns,0.009528
cna_slice,multicycles,3
cna_slice,period_ns,0.8
cna_slice,power_mw,28.4501
cna_slice,setup_slack_ns,0.037471
cna_slice,synth_cells,13398
cna_slice,timed_endpoints,37179
cna_slice,wire_length_um,100960
cna_slice_1333,bench_cycles,4835
cna_slice_1333,bench_echo_latency_cycles,11
cna_slice_1333,bench_headers_per_kcycle,1000
cna_slice_1333,cell_area_um2,2549.44
cna_slice_1333,core_area_um2,6768.85
cna_slice_1333,die_area_um2,6768.85
cna_slice_1333,excepted_endpoints,16
cna_slice_1333,exceptions,6
cna_slice_1333,hold_slack_ns,0.012022
cna_slice_1333,multicycles,3
cna_slice_1333,period_ns,0.75
cna_slice_1333,power_mw,28.877
cna_slice_1333,setup_slack_ns,0.024357
cna_slice_1333,synth_cells,13742
cna_slice_1333,timed_endpoints,37179
cna_slice_1333,wire_length_um,103345
cna_slice_lp,bench_cycles,4811
cna_slice_lp,bench_echo_latency_cycles,11
cna_slice_lp,bench_headers_per_kcycle,1000
cna_slice_lp,cell_area_um2,2522.92
cna_slice_lp,core_area_um2,6768.85
cna_slice_lp,die_area_um2,6768.85
cna_slice_lp,excepted_endpoints,16
cna_slice_lp,exceptions,6
cna_slice_lp,hold_slack_ns,0.012092
cna_slice_lp,logic_power_mw,7.38643
cna_slice_lp,multicycles,3
cna_slice_lp,period_ns,0.8
cna_slice_lp,power_mw,27.3991
cna_slice_lp,setup_slack_ns,0.037665
cna_slice_lp,synth_cells,13212
cna_slice_lp,timed_endpoints,37468
cna_slice_lp,wire_length_um,104209
cna_top,bench_cycles,4803
cna_top,bench_echo_latency_cycles,11
cna_top,bench_headers_per_kcycle,1000
cna_top,cell_area_um2,3544.02
cna_top,core_area_um2,74383.9
cna_top,die_area_um2,74383.9
cna_top,excepted_endpoints,1024
cna_top,exceptions,19
cna_top,hold_slack_ns,0.004425
cna_top,max_delays_ns,0.8
cna_top,multicycles,3
cna_top,period_ns,0.8
cna_top,power_mw,237.71
cna_top,setup_slack_ns,-0.63644
cna_top,synth_cells,13919
cna_top,timed_endpoints,41124
cna_top,wire_length_um,322361
cna_top_1333,bench_cycles,4835
cna_top_1333,bench_echo_latency_cycles,11
cna_top_1333,bench_headers_per_kcycle,1000
cna_top_1333,cell_area_um2,3515.86
cna_top_1333,core_area_um2,74383.9
cna_top_1333,die_area_um2,74383.9
cna_top_1333,excepted_endpoints,1024
cna_top_1333,exceptions,19
cna_top_1333,hold_slack_ns,0.015279
cna_top_1333,max_delays_ns,0.75
cna_top_1333,multicycles,3
cna_top_1333,period_ns,0.75
cna_top_1333,power_mw,241.896
cna_top_1333,setup_slack_ns,-0.38086
cna_top_1333,synth_cells,14088
cna_top_1333,timed_endpoints,41430
cna_top_1333,wire_length_um,322680
cna_top_1333_eco,bench_cycles,4835
cna_top_1333_eco,bench_echo_latency_cycles,11
cna_top_1333_eco,bench_headers_per_kcycle,1000
cna_top_1333_eco,cell_area_um2,3515.86
cna_top_1333_eco,core_area_um2,74383.9
cna_top_1333_eco,die_area_um2,74383.9
cna_top_1333_eco,excepted_endpoints,1024
cna_top_1333_eco,exceptions,19
cna_top_1333_eco,hold_slack_ns,0.015372
cna_top_1333_eco,max_delays_ns,0.75
cna_top_1333_eco,multicycles,3
cna_top_1333_eco,period_ns,0.75
cna_top_1333_eco,power_mw,241.897
cna_top_1333_eco,setup_slack_ns,-0.38086
cna_top_1333_eco,synth_cells,14114
cna_top_1333_eco,timed_endpoints,41430
cna_top_1333_eco,wire_length_um,323649
cna_top_eco,bench_cycles,4811
cna_top_eco,bench_echo_latency_cycles,11
cna_top_eco,bench_headers_per_kcycle,1000
cna_top_eco,cell_area_um2,3616.1
cna_top_eco,core_area_um2,74383.9
cna_top_eco,die_area_um2,74383.9
cna_top_eco,excepted_endpoints,1040
cna_top_eco,exceptions,21
cna_top_eco,hold_slack_ns,0.011698
cna_top_eco,max_delays_ns,0.8
cna_top_eco,multicycles,3
cna_top_eco,period_ns,0.8
cna_top_eco,power_mw,237.838
cna_top_eco,setup_slack_ns,-0.63626
cna_top_eco,synth_cells,14231
cna_top_eco,timed_endpoints,41414
cna_top_eco,wire_length_um,327459
cna_top_lp,bench_cycles,4811
cna_top_lp,bench_echo_latency_cycles,11
cna_top_lp,bench_headers_per_kcycle,1000
cna_top_lp,cell_area_um2,2914.54
cna_top_lp,core_area_um2,74383.9
cna_top_lp,die_area_um2,74383.9
cna_top_lp,excepted_endpoints,1024
cna_top_lp,exceptions,19
cna_top_lp,hold_slack_ns,0.017505
cna_top_lp,logic_power_mw,8.99106
cna_top_lp,max_delays_ns,0.8
cna_top_lp,multicycles,3
cna_top_lp,period_ns,0.8
cna_top_lp,power_mw,228.184
cna_top_lp,setup_slack_ns,0.006726
cna_top_lp,synth_cells,14587
cna_top_lp,timed_endpoints,41780
cna_top_lp,wire_length_um,322157
