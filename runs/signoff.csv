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
