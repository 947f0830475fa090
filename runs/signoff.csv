name,figure,value
sfe,bench_cells_per_cycle,3.889
sfe,bench_last_feature_cycles,166
sfe,bench_slot_cycles,381
sfe,cell_area_um2,15093.2
sfe,core_area_um2,33081.7
sfe,die_area_um2,36057.6
sfe,excepted_endpoints,4
sfe,exceptions,3
sfe,hold_slack_ns,0.004286
sfe,max_delays_ns,0.4
sfe,period_ns,0.943
sfe,power_mw,154.686
sfe,setup_slack_ns,0.010433
sfe,synth_cells,98273
sfe,timed_endpoints,69790
sfe,wire_length_um,641923
sfe_change1,bench_cells_per_cycle,3.889
sfe_change1,bench_last_feature_cycles,166
sfe_change1,bench_slot_cycles,381
sfe_change1,cell_area_um2,15095.9
sfe_change1,core_area_um2,33081.7
sfe_change1,die_area_um2,36057.6
sfe_change1,excepted_endpoints,4
sfe_change1,exceptions,3
sfe_change1,hold_slack_ns,0.004109
sfe_change1,max_delays_ns,0.4
sfe_change1,period_ns,0.943
sfe_change1,power_mw,154.709
sfe_change1,setup_slack_ns,0.009112
sfe_change1,synth_cells,99289
sfe_change1,timed_endpoints,69790
sfe_change1,wire_length_um,644140
sfe_change2,bench_cells_per_cycle,3.889
sfe_change2,bench_last_feature_cycles,166
sfe_change2,bench_slot_cycles,381
sfe_change2,cell_area_um2,15127.8
sfe_change2,core_area_um2,33081.7
sfe_change2,die_area_um2,36057.6
sfe_change2,excepted_endpoints,4
sfe_change2,exceptions,3
sfe_change2,hold_slack_ns,0.004643
sfe_change2,max_delays_ns,0.4
sfe_change2,period_ns,0.943
sfe_change2,power_mw,120.46
sfe_change2,setup_slack_ns,0.008242
sfe_change2,synth_cells,99117
sfe_change2,timed_endpoints,86719
sfe_change2,wire_length_um,652682
sfe_r2,bench_cells_per_cycle,3.889
sfe_r2,bench_last_feature_cycles,166
sfe_r2,bench_slot_cycles,381
sfe_r2,cell_area_um2,15127.8
sfe_r2,core_area_um2,33081.7
sfe_r2,die_area_um2,36057.6
sfe_r2,excepted_endpoints,4
sfe_r2,exceptions,3
sfe_r2,hold_slack_ns,0.004647
sfe_r2,max_delays_ns,0.4
sfe_r2,period_ns,0.943
sfe_r2,power_mw,120.451
sfe_r2,setup_slack_ns,0.008101
sfe_r2,synth_cells,97989
sfe_r2,timed_endpoints,86715
sfe_r2,wire_length_um,650623
