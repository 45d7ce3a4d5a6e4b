name,figure,value
lcu,bench_bundles_per_kcycle,1000
lcu,bench_restore_cycles,53
lcu,bench_stall_latency_cycles,4
lcu,cell_area_um2,15987.6
lcu,core_area_um2,29781.5
lcu,die_area_um2,31332.3
lcu,excepted_endpoints,30632
lcu,exceptions,18
lcu,hold_slack_ns,0.003253
lcu,max_delays_ns,11.176
lcu,period_ns,1.176
lcu,power_mw,96.7302
lcu,setup_slack_ns,0.010472
lcu,synth_cells,91166
lcu,timed_endpoints,77989
lcu,wire_length_um,890992
lcu_eco,bench_bundles_per_kcycle,1000
lcu_eco,bench_restore_cycles,53
lcu_eco,bench_stall_latency_cycles,4
lcu_eco,cell_area_um2,15988
lcu_eco,core_area_um2,29781.5
lcu_eco,die_area_um2,31332.3
lcu_eco,eco_cells_changed,4
lcu_eco,excepted_endpoints,30632
lcu_eco,exceptions,18
lcu_eco,hold_slack_ns,0.003106
lcu_eco,max_delays_ns,11.176
lcu_eco,period_ns,1.176
lcu_eco,power_mw,96.7304
lcu_eco,setup_slack_ns,0.009259
lcu_eco,synth_cells,91175
lcu_eco,timed_endpoints,77991
lcu_eco,wire_length_um,891310
