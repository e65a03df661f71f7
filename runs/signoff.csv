name,figure,value
mcr,bench_busy_end_ns,5827
mcr,bench_busy_start_ns,2063
mcr,bench_fanout4_flits_per_kcycle,1000
mcr,bench_fanout4_single_flits_per_kcycle,1000
mcr,bench_idle_end_ns,1122
mcr,bench_idle_start_ns,181
mcr,bench_unloaded_head_latency_cycles,7
mcr,cell_area_um2,8969.3
mcr,core_area_um2,47013.4
mcr,die_area_um2,48945.7
mcr,excepted_endpoints,10129
mcr,exceptions,13
mcr,hold_slack_ns,0.012686
mcr,max_delays_ns,3.132
mcr,period_ns,0.941
mcr,power_mw,140.55
mcr,setup_slack_ns,0.038522
mcr,synth_cells,52618
mcr,timed_endpoints,42539
mcr,wire_length_um,845515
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
mcr-1200,cell_area_um2,9531.49
mcr-1200,core_area_um2,47013.4
mcr-1200,die_area_um2,48945.7
mcr-1200,excepted_endpoints,10218
mcr-1200,exceptions,13
mcr-1200,hold_slack_ns,0.012048
mcr-1200,max_delays_ns,2.916
mcr-1200,period_ns,0.833
mcr-1200,power_mw,152.187
mcr-1200,setup_slack_ns,0.030506
mcr-1200,synth_cells,56094
mcr-1200,timed_endpoints,42576
mcr-1200,wire_length_um,863034
mcr-48k,bench_busy_end_ns,5827
mcr-48k,bench_busy_start_ns,2063
mcr-48k,bench_fanout4_flits_per_kcycle,1000
mcr-48k,bench_fanout4_single_flits_per_kcycle,1000
mcr-48k,bench_idle_end_ns,1122
mcr-48k,bench_idle_start_ns,181
mcr-48k,bench_unloaded_head_latency_cycles,7
mcr-48k,cell_area_um2,9993.64
mcr-48k,core_area_um2,54766
mcr-48k,die_area_um2,56849.9
mcr-48k,excepted_endpoints,10623
mcr-48k,exceptions,13
mcr-48k,hold_slack_ns,0.013164
mcr-48k,max_delays_ns,3.132
mcr-48k,period_ns,0.941
mcr-48k,power_mw,153.299
mcr-48k,setup_slack_ns,0.048315
mcr-48k,synth_cells,58104
mcr-48k,timed_endpoints,45160
mcr-48k,wire_length_um,1.00007e+06
mcr-lp,bench_busy_end_ns,5827
mcr-lp,bench_busy_start_ns,2063
mcr-lp,bench_fanout4_flits_per_kcycle,1000
mcr-lp,bench_fanout4_single_flits_per_kcycle,1000
mcr-lp,bench_idle_end_ns,1122
mcr-lp,bench_idle_start_ns,181
mcr-lp,bench_unloaded_head_latency_cycles,7
mcr-lp,cell_area_um2,8994.29
mcr-lp,core_area_um2,47013.4
mcr-lp,die_area_um2,48945.7
mcr-lp,excepted_endpoints,10131
mcr-lp,exceptions,13
mcr-lp,hold_slack_ns,0.010868
mcr-lp,max_delays_ns,3.132
mcr-lp,period_ns,0.941
mcr-lp,power_mw,91.2866
mcr-lp,setup_slack_ns,0.042015
mcr-lp,synth_cells,53216
mcr-lp,timed_endpoints,42592
mcr-lp,wire_length_um,855835
