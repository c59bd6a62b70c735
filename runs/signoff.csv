name,figure,value
tage,bench_lookup_latency_cycles,5
tage,bench_stolen_lookups,197
tage,bench_stolen_lookups_loop_one,28
tage,bench_stolen_lookups_loop_three,18
tage,bench_stolen_lookups_same_side,45
tage,bench_stolen_lookups_sequential,373
tage,bench_update_interval_cycles,2.2
tage,bench_update_interval_cycles_loop_one,3
tage,bench_update_interval_cycles_loop_three,1.68
tage,bench_update_interval_cycles_same_side,2.16
tage,bench_update_interval_cycles_sequential,1.42
tage,cell_area_um2,7975.11
tage,core_area_um2,33802.3
tage,die_area_um2,35444.6
tage,excepted_endpoints,0
tage,exceptions,4
tage,hold_slack_ns,0.000773
tage,period_ns,1.176
tage,power_mw,65.5568
tage,setup_slack_ns,0.011384
tage,synth_cells,51168
tage,timed_endpoints,34048
tage,wire_length_um,461625
tage_eco,bench_lookup_latency_cycles,5
tage_eco,bench_stolen_lookups,246
tage_eco,bench_stolen_lookups_loop_one,28
tage_eco,bench_stolen_lookups_loop_three,15
tage_eco,bench_stolen_lookups_same_side,49
tage_eco,bench_stolen_lookups_sequential,472
tage_eco,bench_update_interval_cycles,2.17
tage_eco,bench_update_interval_cycles_loop_one,3
tage_eco,bench_update_interval_cycles_loop_three,1.84
tage_eco,bench_update_interval_cycles_same_side,2.16
tage_eco,bench_update_interval_cycles_sequential,1.58
tage_eco,cell_area_um2,8004.19
tage_eco,core_area_um2,33802.3
tage_eco,die_area_um2,35444.6
tage_eco,eco_changed_pct,1.04087
tage_eco,excepted_endpoints,0
tage_eco,exceptions,4
tage_eco,hold_slack_ns,0.001138
tage_eco,period_ns,1.176
tage_eco,power_mw,66.026
tage_eco,setup_slack_ns,0.007122
tage_eco,synth_cells,50940
tage_eco,timed_endpoints,34048
tage_eco,wire_length_um,473038
