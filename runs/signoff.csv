name,figure,value
qrd_tile,bench_group_cycles,2162
qrd_tile,bench_idle_end_ns,13448.3
qrd_tile,bench_idle_start_ns,12977.9
qrd_tile,bench_lone_latency_cycles,2182
qrd_tile,cell_area_um2,5097.39
qrd_tile,core_area_um2,8095.84
qrd_tile,die_area_um2,8505.83
qrd_tile,excepted_endpoints,0
qrd_tile,exceptions,4
qrd_tile,hold_slack_ns,0.011957
qrd_tile,period_ns,1.176
qrd_tile,power_mw,10.2745
qrd_tile,setup_slack_ns,0.055661
qrd_tile,synth_cells,33050
qrd_tile,timed_endpoints,19010
qrd_tile,wire_length_um,159774
qrd_tile_900,bench_group_cycles,2162
qrd_tile_900,bench_idle_end_ns,12716.4
qrd_tile_900,bench_idle_start_ns,12271.6
qrd_tile_900,bench_lone_latency_cycles,2182
qrd_tile_900,cell_area_um2,5097.39
qrd_tile_900,core_area_um2,8095.84
qrd_tile_900,die_area_um2,8505.83
qrd_tile_900,excepted_endpoints,0
qrd_tile_900,exceptions,4
qrd_tile_900,hold_slack_ns,0.011957
qrd_tile_900,period_ns,1.111
qrd_tile_900,power_mw,10.8629
qrd_tile_900,setup_slack_ns,0.035816
qrd_tile_900,synth_cells,33050
qrd_tile_900,timed_endpoints,19010
qrd_tile_900,wire_length_um,159774
qrd_top,bench_group_cycles,2162
qrd_top,bench_idle_end_ns,13448.3
qrd_top,bench_idle_start_ns,12977.9
qrd_top,bench_lone_latency_cycles,2182
qrd_top,cell_area_um2,3222.53
qrd_top,core_area_um2,151724
qrd_top,die_area_um2,151724
qrd_top,excepted_endpoints,8
qrd_top,exceptions,8
qrd_top,hold_slack_ns,0.014498
qrd_top,max_delays_ns,1.176
qrd_top,period_ns,1.176
qrd_top,power_mw,185.574
qrd_top,setup_slack_ns,0.152599
qrd_top,synth_cells,12622
qrd_top,timed_endpoints,17472
qrd_top,wire_length_um,207910
qrd_top_900,bench_group_cycles,2162
qrd_top_900,bench_idle_end_ns,12716.4
qrd_top_900,bench_idle_start_ns,12271.6
qrd_top_900,bench_lone_latency_cycles,2182
qrd_top_900,cell_area_um2,3222.53
qrd_top_900,core_area_um2,151724
qrd_top_900,die_area_um2,151724
qrd_top_900,excepted_endpoints,8
qrd_top_900,exceptions,8
qrd_top_900,hold_slack_ns,0.014498
qrd_top_900,max_delays_ns,1.111
qrd_top_900,period_ns,1.111
qrd_top_900,power_mw,193.856
qrd_top_900,setup_slack_ns,0.090003
qrd_top_900,synth_cells,12622
qrd_top_900,timed_endpoints,17472
qrd_top_900,wire_length_um,207910
qrd_top_eco1,bench_group_cycles,2162
qrd_top_eco1,bench_idle_end_ns,13448.3
qrd_top_eco1,bench_idle_start_ns,12977.9
qrd_top_eco1,bench_lone_latency_cycles,2182
qrd_top_eco1,cell_area_um2,3234.37
qrd_top_eco1,core_area_um2,151724
qrd_top_eco1,die_area_um2,151724
qrd_top_eco1,excepted_endpoints,8
qrd_top_eco1,exceptions,8
qrd_top_eco1,hold_slack_ns,0.014216
qrd_top_eco1,max_delays_ns,1.176
qrd_top_eco1,period_ns,1.176
qrd_top_eco1,power_mw,185.588
qrd_top_eco1,setup_slack_ns,0.14504
qrd_top_eco1,synth_cells,12686
qrd_top_eco1,timed_endpoints,17508
qrd_top_eco1,wire_length_um,209564
qrd_top_eco1_900,bench_group_cycles,2162
qrd_top_eco1_900,bench_idle_end_ns,12716.4
qrd_top_eco1_900,bench_idle_start_ns,12271.6
qrd_top_eco1_900,bench_lone_latency_cycles,2182
qrd_top_eco1_900,cell_area_um2,3234.37
qrd_top_eco1_900,core_area_um2,151724
qrd_top_eco1_900,die_area_um2,151724
qrd_top_eco1_900,excepted_endpoints,8
qrd_top_eco1_900,exceptions,8
qrd_top_eco1_900,hold_slack_ns,0.014216
qrd_top_eco1_900,max_delays_ns,1.111
qrd_top_eco1_900,period_ns,1.111
qrd_top_eco1_900,power_mw,193.872
qrd_top_eco1_900,setup_slack_ns,0.08004
qrd_top_eco1_900,synth_cells,12686
qrd_top_eco1_900,timed_endpoints,17508
qrd_top_eco1_900,wire_length_um,209564
qrd_top_eco2,bench_group_cycles,2162
qrd_top_eco2,bench_idle_end_ns,13448.3
qrd_top_eco2,bench_idle_start_ns,12977.9
qrd_top_eco2,bench_lone_latency_cycles,2182
qrd_top_eco2,cell_area_um2,3217.86
qrd_top_eco2,core_area_um2,151724
qrd_top_eco2,die_area_um2,151724
qrd_top_eco2,excepted_endpoints,8
qrd_top_eco2,exceptions,8
qrd_top_eco2,hold_slack_ns,0.010674
qrd_top_eco2,max_delays_ns,1.176
qrd_top_eco2,period_ns,1.176
qrd_top_eco2,power_mw,185.595
qrd_top_eco2,setup_slack_ns,0.103851
qrd_top_eco2,synth_cells,12615
qrd_top_eco2,timed_endpoints,17520
qrd_top_eco2,wire_length_um,212269
qrd_top_eco2_900,bench_group_cycles,2162
qrd_top_eco2_900,bench_idle_end_ns,12716.4
qrd_top_eco2_900,bench_idle_start_ns,12271.6
qrd_top_eco2_900,bench_lone_latency_cycles,2182
qrd_top_eco2_900,cell_area_um2,3217.86
qrd_top_eco2_900,core_area_um2,151724
qrd_top_eco2_900,die_area_um2,151724
qrd_top_eco2_900,excepted_endpoints,8
qrd_top_eco2_900,exceptions,8
qrd_top_eco2_900,hold_slack_ns,0.010674
qrd_top_eco2_900,max_delays_ns,1.111
qrd_top_eco2_900,period_ns,1.111
qrd_top_eco2_900,power_mw,193.879
qrd_top_eco2_900,setup_slack_ns,0.056848
qrd_top_eco2_900,synth_cells,12615
qrd_top_eco2_900,timed_endpoints,17520
qrd_top_eco2_900,wire_length_um,212269
