name,figure,value
lcu,bench_bundles_per_kcycle,1000
lcu,bench_restore_cycles,53
lcu,bench_stall_latency_cycles,4
lcu,cell_area_um2,14878.7
lcu,core_area_um2,29781.5
lcu,die_area_um2,31332.3
lcu,excepted_endpoints,508
lcu,exceptions,14
lcu,hold_slack_ns,0.006787
lcu,max_delays_ns,1.176
lcu,period_ns,1.176
lcu,power_mw,95.7007
lcu,setup_slack_ns,0.002947
lcu,synth_cells,92850
lcu,timed_endpoints,61032
lcu,wire_length_um,821605
lcu_eco,bench_bundles_per_kcycle,1000
lcu_eco,bench_restore_cycles,53
lcu_eco,bench_stall_latency_cycles,4
lcu_eco,cell_area_um2,14878.7
lcu_eco,core_area_um2,29781.5
lcu_eco,die_area_um2,31332.3
lcu_eco,eco_cells_changed,0
lcu_eco,excepted_endpoints,508
lcu_eco,exceptions,14
lcu_eco,hold_slack_ns,0.006989
lcu_eco,max_delays_ns,1.176
lcu_eco,period_ns,1.176
lcu_eco,power_mw,95.7024
lcu_eco,setup_slack_ns,0.002281
lcu_eco,synth_cells,92859
lcu_eco,timed_endpoints,61034
lcu_eco,wire_length_um,822037
