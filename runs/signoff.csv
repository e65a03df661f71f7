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
mcr-1.0,bench_busy_end_ns,5827
mcr-1.0,bench_busy_start_ns,2063
mcr-1.0,bench_fanout4_flits_per_kcycle,1000
mcr-1.0,bench_fanout4_single_flits_per_kcycle,1000
mcr-1.0,bench_idle_end_ns,1122
mcr-1.0,bench_idle_start_ns,181
mcr-1.0,bench_unloaded_head_latency_cycles,7
mcr-1.0,cell_area_um2,8854.94
mcr-1.0,core_area_um2,47013.4
mcr-1.0,die_area_um2,48945.7
mcr-1.0,excepted_endpoints,9355
mcr-1.0,exceptions,11
mcr-1.0,hold_slack_ns,0.01003
mcr-1.0,max_delays_ns,3.132
mcr-1.0,period_ns,0.941
mcr-1.0,power_mw,141.034
mcr-1.0,setup_slack_ns,0.036532
mcr-1.0,synth_cells,51636
mcr-1.0,timed_endpoints,41899
mcr-1.0,wire_length_um,826222
mcr-1.1,bench_busy_end_ns,5827
mcr-1.1,bench_busy_start_ns,2063
mcr-1.1,bench_fanout4_flits_per_kcycle,1000
mcr-1.1,bench_fanout4_single_flits_per_kcycle,1000
mcr-1.1,bench_idle_end_ns,1122
mcr-1.1,bench_idle_start_ns,181
mcr-1.1,bench_unloaded_head_latency_cycles,7
mcr-1.1,cell_area_um2,9063.73
mcr-1.1,core_area_um2,47013.4
mcr-1.1,die_area_um2,48945.7
mcr-1.1,excepted_endpoints,9679
mcr-1.1,exceptions,11
mcr-1.1,hold_slack_ns,0.010408
mcr-1.1,max_delays_ns,3.132
mcr-1.1,period_ns,0.941
mcr-1.1,power_mw,141.858
mcr-1.1,setup_slack_ns,0.036454
mcr-1.1,synth_cells,52054
mcr-1.1,timed_endpoints,42541
mcr-1.1,wire_length_um,902651
mcr-1200,bench_busy_end_ns,5160
mcr-1200,bench_busy_start_ns,1828
mcr-1200,bench_fanout4_flits_per_kcycle,1000
mcr-1200,bench_fanout4_single_flits_per_kcycle,1000
mcr-1200,bench_idle_end_ns,995
mcr-1200,bench_idle_start_ns,162
mcr-1200,bench_unloaded_head_latency_cycles,7
mcr-1200,cell_area_um2,9465.03
mcr-1200,core_area_um2,47013.4
mcr-1200,die_area_um2,48945.7
mcr-1200,excepted_endpoints,10218
mcr-1200,exceptions,13
mcr-1200,hold_slack_ns,0.011934
mcr-1200,max_delays_ns,2.916
mcr-1200,period_ns,0.833
mcr-1200,power_mw,152.769
mcr-1200,setup_slack_ns,0.044477
mcr-1200,synth_cells,55101
mcr-1200,timed_endpoints,42576
mcr-1200,wire_length_um,855187
mcr-48k,bench_busy_end_ns,5827
mcr-48k,bench_busy_start_ns,2063
mcr-48k,bench_fanout4_flits_per_kcycle,1000
mcr-48k,bench_fanout4_single_flits_per_kcycle,1000
mcr-48k,bench_idle_end_ns,1122
mcr-48k,bench_idle_start_ns,181
mcr-48k,bench_unloaded_head_latency_cycles,7
mcr-48k,cell_area_um2,9806.25
mcr-48k,core_area_um2,54766
mcr-48k,die_area_um2,56849.9
mcr-48k,excepted_endpoints,10623
mcr-48k,exceptions,13
mcr-48k,hold_slack_ns,0.013414
mcr-48k,max_delays_ns,3.132
mcr-48k,period_ns,0.941
mcr-48k,power_mw,152.447
mcr-48k,setup_slack_ns,0.051986
mcr-48k,synth_cells,57191
mcr-48k,timed_endpoints,45160
mcr-48k,wire_length_um,995930
mcr-lp,bench_busy_end_ns,5827
mcr-lp,bench_busy_start_ns,2063
mcr-lp,bench_fanout4_flits_per_kcycle,1000
mcr-lp,bench_fanout4_single_flits_per_kcycle,1000
mcr-lp,bench_idle_end_ns,1122
mcr-lp,bench_idle_start_ns,181
mcr-lp,bench_unloaded_head_latency_cycles,7
mcr-lp,cell_area_um2,8953.49
mcr-lp,core_area_um2,47013.4
mcr-lp,die_area_um2,48945.7
mcr-lp,excepted_endpoints,10131
mcr-lp,exceptions,13
mcr-lp,hold_slack_ns,0.012982
mcr-lp,max_delays_ns,3.132
mcr-lp,period_ns,0.941
mcr-lp,power_mw,91.3185
mcr-lp,setup_slack_ns,0.049605
mcr-lp,synth_cells,52400
mcr-lp,timed_endpoints,42592
mcr-lp,wire_length_um,853623
