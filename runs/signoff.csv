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
