name,figure,value
resolver,bench_beats_per_kcycle,995
resolver,bench_commands_per_kcycle,500
resolver,bench_hit_behind_chain_latency_cycles,7
resolver,bench_hit_behind_miss_latency_cycles,7
resolver,bench_hit_latency_cycles,7
resolver,bench_one_extent_beats_per_kcycle,607
resolver,bench_workload_end_ns,26808
resolver,bench_workload_start_ns,2808
resolver,cell_area_um2,10618.3
resolver,core_area_um2,49681.6
resolver,die_area_um2,51810
resolver,excepted_endpoints,76
resolver,exceptions,12
resolver,hold_slack_ns,0.00717
resolver,max_delays_ns,1
resolver,multicycles,46
resolver,period_ns,1
resolver,power_mw,93.4449
resolver,setup_slack_ns,0.124509
resolver,synth_cells,51745
resolver,timed_endpoints,67753
resolver,wire_length_um,775947
