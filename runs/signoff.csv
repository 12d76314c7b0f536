name,figure,value
qrd_tile,bench_group_cycles,2162
qrd_tile,bench_idle_end_ns,13448.3
qrd_tile,bench_idle_start_ns,12977.9
qrd_tile,bench_lone_latency_cycles,2182
qrd_tile,cell_area_um2,5054.13
qrd_tile,core_area_um2,8095.84
qrd_tile,die_area_um2,8505.83
qrd_tile,excepted_endpoints,0
qrd_tile,exceptions,4
qrd_tile,hold_slack_ns,0.012589
qrd_tile,period_ns,1.176
qrd_tile,power_mw,10.2073
qrd_tile,setup_slack_ns,0.047309
qrd_tile,synth_cells,32782
qrd_tile,timed_endpoints,19010
qrd_tile,wire_length_um,157696
qrd_top,bench_group_cycles,2162
qrd_top,bench_idle_end_ns,13448.3
qrd_top,bench_idle_start_ns,12977.9
qrd_top,bench_lone_latency_cycles,2182
qrd_top,cell_area_um2,3283.15
qrd_top,core_area_um2,151724
qrd_top,die_area_um2,151724
qrd_top,excepted_endpoints,8
qrd_top,exceptions,8
qrd_top,hold_slack_ns,0.013292
qrd_top,max_delays_ns,1.176
qrd_top,period_ns,1.176
qrd_top,power_mw,184.78
qrd_top,setup_slack_ns,0.07332
qrd_top,synth_cells,12615
qrd_top,timed_endpoints,17472
qrd_top,wire_length_um,207444
