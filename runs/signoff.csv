name,figure,value
resolver,bench_beats_per_kcycle,995
resolver,bench_commands_per_kcycle,500
resolver,bench_hit_behind_chain_latency_cycles,7
resolver,bench_hit_behind_miss_latency_cycles,7
resolver,bench_hit_latency_cycles,7
resolver,bench_one_extent_beats_per_kcycle,614
resolver,bench_workload_end_ns,26808
resolver,bench_workload_start_ns,2808
resolver,cell_area_um2,10595.8
resolver,core_area_um2,49681.6
resolver,die_area_um2,51810
resolver,excepted_endpoints,76
resolver,exceptions,12
resolver,hold_slack_ns,0.005519
resolver,max_delays_ns,1
resolver,multicycles,46
resolver,period_ns,1
resolver,power_mw,93.2025
resolver,setup_slack_ns,0.120613
resolver,synth_cells,52122
resolver,timed_endpoints,67753
resolver,wire_length_um,789662
resolver_w256,bench_beats_per_kcycle,995
resolver_w256,bench_commands_per_kcycle,500
resolver_w256,bench_hit_behind_chain_latency_cycles,7
resolver_w256,bench_hit_behind_miss_latency_cycles,7
resolver_w256,bench_hit_latency_cycles,7
resolver_w256,bench_one_extent_beats_per_kcycle,614
resolver_w256,bench_workload_end_ns,26808
resolver_w256,bench_workload_start_ns,2808
resolver_w256,cell_area_um2,10603.9
resolver_w256,core_area_um2,49681.6
resolver_w256,die_area_um2,51810
resolver_w256,excepted_endpoints,76
resolver_w256,exceptions,12
resolver_w256,hold_slack_ns,0.005817
resolver_w256,max_delays_ns,1
resolver_w256,multicycles,46
resolver_w256,period_ns,1
resolver_w256,power_mw,87.1506
resolver_w256,setup_slack_ns,0.113613
resolver_w256,synth_cells,51248
resolver_w256,timed_endpoints,67665
resolver_w256,wire_length_um,788014
