name,figure,value
hoopoe_ptw,bench_miss_to_read_cycles,6
hoopoe_ptw,bench_misses_per_cycle,1
hoopoe_ptw,bench_translations_per_cycle,2
hoopoe_ptw,bench_translations_per_cycle_cold,1.969
hoopoe_ptw,bench_walk_table_depth,50
hoopoe_ptw,bench_walks_per_round_trip,47.76
hoopoe_ptw,cell_area_um2,9291.03
hoopoe_ptw,core_area_um2,25262.9
hoopoe_ptw,die_area_um2,26957.8
hoopoe_ptw,excepted_endpoints,384
hoopoe_ptw,exceptions,21
hoopoe_ptw,hold_slack_ns,0.006644
hoopoe_ptw,max_delays_ns,11.1765
hoopoe_ptw,period_ns,1.17647
hoopoe_ptw,power_mw,117.751
hoopoe_ptw,setup_slack_ns,0.082103
hoopoe_ptw,synth_cells,44633
hoopoe_ptw,timed_endpoints,55882
hoopoe_ptw,walks_per_depth,0.9552
hoopoe_ptw,wire_length_um,431723
hoopoe_ptw_eco,bench_miss_to_read_cycles,6
hoopoe_ptw_eco,bench_misses_per_cycle,1
hoopoe_ptw_eco,bench_translations_per_cycle,2
hoopoe_ptw_eco,bench_translations_per_cycle_cold,1.969
hoopoe_ptw_eco,bench_walk_table_depth,50
hoopoe_ptw_eco,bench_walks_per_round_trip,47.76
hoopoe_ptw_eco,cell_area_um2,9291.03
hoopoe_ptw_eco,core_area_um2,25262.9
hoopoe_ptw_eco,die_area_um2,26957.8
hoopoe_ptw_eco,excepted_endpoints,384
hoopoe_ptw_eco,exceptions,21
hoopoe_ptw_eco,hold_slack_ns,0.009084
hoopoe_ptw_eco,max_delays_ns,11.1765
hoopoe_ptw_eco,period_ns,1.17647
hoopoe_ptw_eco,power_mw,117.883
hoopoe_ptw_eco,setup_slack_ns,0.075482
hoopoe_ptw_eco,synth_cells,44633
hoopoe_ptw_eco,timed_endpoints,55882
hoopoe_ptw_eco,walks_per_depth,0.9552
hoopoe_ptw_eco,wire_length_um,431723
hoopoe_ptw_fast,bench_miss_to_read_cycles,6
hoopoe_ptw_fast,bench_misses_per_cycle,1
hoopoe_ptw_fast,bench_translations_per_cycle,2
hoopoe_ptw_fast,bench_translations_per_cycle_cold,1.969
hoopoe_ptw_fast,bench_walk_table_depth,50
hoopoe_ptw_fast,bench_walks_per_round_trip,47.76
hoopoe_ptw_fast,cell_area_um2,9737.98
hoopoe_ptw_fast,core_area_um2,25262.9
hoopoe_ptw_fast,die_area_um2,26957.8
hoopoe_ptw_fast,excepted_endpoints,384
hoopoe_ptw_fast,exceptions,21
hoopoe_ptw_fast,hold_slack_ns,0.008713
hoopoe_ptw_fast,max_delays_ns,11
hoopoe_ptw_fast,period_ns,1
hoopoe_ptw_fast,power_mw,138.609
hoopoe_ptw_fast,setup_slack_ns,0.078561
hoopoe_ptw_fast,synth_cells,44560
hoopoe_ptw_fast,timed_endpoints,55880
hoopoe_ptw_fast,walks_per_depth,0.9552
hoopoe_ptw_fast,wire_length_um,462052
hoopoe_ptw_fast_metal_eco,bench_miss_to_read_cycles,6
hoopoe_ptw_fast_metal_eco,bench_misses_per_cycle,1
hoopoe_ptw_fast_metal_eco,bench_translations_per_cycle,2
hoopoe_ptw_fast_metal_eco,bench_translations_per_cycle_cold,1.969
hoopoe_ptw_fast_metal_eco,bench_walk_table_depth,50
hoopoe_ptw_fast_metal_eco,bench_walks_per_round_trip,47.76
hoopoe_ptw_fast_metal_eco,cell_area_um2,9737.98
hoopoe_ptw_fast_metal_eco,core_area_um2,25262.9
hoopoe_ptw_fast_metal_eco,die_area_um2,26957.8
hoopoe_ptw_fast_metal_eco,excepted_endpoints,384
hoopoe_ptw_fast_metal_eco,exceptions,21
hoopoe_ptw_fast_metal_eco,hold_slack_ns,0.009118
hoopoe_ptw_fast_metal_eco,max_delays_ns,11
hoopoe_ptw_fast_metal_eco,period_ns,1
hoopoe_ptw_fast_metal_eco,power_mw,138.614
hoopoe_ptw_fast_metal_eco,setup_slack_ns,0.024955
hoopoe_ptw_fast_metal_eco,synth_cells,44443
hoopoe_ptw_fast_metal_eco,timed_endpoints,55884
hoopoe_ptw_fast_metal_eco,walks_per_depth,0.9552
hoopoe_ptw_fast_metal_eco,wire_length_um,464234
hoopoe_ptw_metal_eco,bench_miss_to_read_cycles,6
hoopoe_ptw_metal_eco,bench_misses_per_cycle,1
hoopoe_ptw_metal_eco,bench_translations_per_cycle,2
hoopoe_ptw_metal_eco,bench_translations_per_cycle_cold,1.969
hoopoe_ptw_metal_eco,bench_walk_table_depth,50
hoopoe_ptw_metal_eco,bench_walks_per_round_trip,47.76
hoopoe_ptw_metal_eco,cell_area_um2,9291.03
hoopoe_ptw_metal_eco,core_area_um2,25262.9
hoopoe_ptw_metal_eco,die_area_um2,26957.8
hoopoe_ptw_metal_eco,excepted_endpoints,384
hoopoe_ptw_metal_eco,exceptions,21
hoopoe_ptw_metal_eco,hold_slack_ns,0.009087
hoopoe_ptw_metal_eco,max_delays_ns,11.1765
hoopoe_ptw_metal_eco,period_ns,1.17647
hoopoe_ptw_metal_eco,power_mw,117.889
hoopoe_ptw_metal_eco,setup_slack_ns,0.032469
hoopoe_ptw_metal_eco,synth_cells,44749
hoopoe_ptw_metal_eco,timed_endpoints,55886
hoopoe_ptw_metal_eco,walks_per_depth,0.9552
hoopoe_ptw_metal_eco,wire_length_um,433962
