name,figure,value
mcr,bench_busy_end_ns,5827
mcr,bench_busy_start_ns,2063
mcr,bench_fanout4_flits_per_kcycle,1000
mcr,bench_fanout4_single_flits_per_kcycle,1000
mcr,bench_idle_end_ns,1122
mcr,bench_idle_start_ns,181
mcr,bench_unloaded_head_latency_cycles,7
mcr,cell_area_um2,9092.89
mcr,core_area_um2,47013.4
mcr,die_area_um2,48945.7
mcr,excepted_endpoints,9679
mcr,exceptions,11
mcr,hold_slack_ns,0.010428
mcr,max_delays_ns,3.132
mcr,period_ns,0.941
mcr,power_mw,141.865
mcr,setup_slack_ns,0.036369
mcr,synth_cells,52054
mcr,timed_endpoints,42541
mcr,wire_length_um,904745
mcr-1200,bench_busy_end_ns,5160
mcr-1200,bench_busy_start_ns,1828
mcr-1200,bench_fanout4_flits_per_kcycle,1000
mcr-1200,bench_fanout4_single_flits_per_kcycle,1000
mcr-1200,bench_idle_end_ns,995
mcr-1200,bench_idle_start_ns,162
mcr-1200,bench_unloaded_head_latency_cycles,7
mcr-1200,cell_area_um2,9516.69
mcr-1200,core_area_um2,47013.4
mcr-1200,die_area_um2,48945.7
mcr-1200,excepted_endpoints,9753
mcr-1200,exceptions,11
mcr-1200,hold_slack_ns,0.013202
mcr-1200,max_delays_ns,2.916
mcr-1200,period_ns,0.833
mcr-1200,power_mw,152.139
mcr-1200,setup_slack_ns,0.0434
mcr-1200,synth_cells,55101
mcr-1200,timed_endpoints,42576
mcr-1200,wire_length_um,848813
