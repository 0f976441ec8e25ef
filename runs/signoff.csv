name,figure,value
idetx,bench_cycles,5428
idetx,bench_mac_latency_cycles,7
idetx,bench_onebeat_mac_latency_cycles,10
idetx,bench_output_beats_per_kcycle,1000
idetx,bench_passthrough_latency_cycles,2
idetx,bench_read_beats_per_kcycle,1000
idetx,bench_steady_end_ns,4960
idetx,bench_steady_start_ns,1960
idetx,cell_area_um2,12391.1
idetx,core_area_um2,42587.4
idetx,die_area_um2,44425.8
idetx,excepted_endpoints,2078
idetx,exceptions,16
idetx,hold_slack_ns,0.00602
idetx,max_delays_ns,1
idetx,period_ns,1
idetx,power_mw,64.4609
idetx,setup_slack_ns,0.01007
idetx,synth_cells,65185
idetx,timed_endpoints,55156
idetx,wire_length_um,738792
idetx-idle,bench_cycles,5428
idetx-idle,bench_mac_latency_cycles,7
idetx-idle,bench_onebeat_mac_latency_cycles,10
idetx-idle,bench_output_beats_per_kcycle,1000
idetx-idle,bench_passthrough_latency_cycles,2
idetx-idle,bench_read_beats_per_kcycle,1000
idetx-idle,bench_steady_end_ns,4960
idetx-idle,bench_steady_start_ns,1960
idetx-idle,cell_area_um2,12167.9
idetx-idle,core_area_um2,42587.4
idetx-idle,die_area_um2,44425.8
idetx-idle,excepted_endpoints,2076
idetx-idle,exceptions,16
idetx-idle,hold_slack_ns,0.003346
idetx-idle,max_delays_ns,1
idetx-idle,period_ns,1
idetx-idle,power_mw,73.7377
idetx-idle,setup_slack_ns,0.011965
idetx-idle,synth_cells,64372
idetx-idle,timed_endpoints,55130
idetx-idle,wire_length_um,725505
