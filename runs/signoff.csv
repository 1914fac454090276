name,figure,value
rtu_lane,bench_cycles,34986
rtu_lane,bench_idle_end_ns,38812.8
rtu_lane,bench_idle_start_ns,38146.2
rtu_lane,bench_latency_cycles,10
rtu_lane,bench_march_cycles,2564
rtu_lane,bench_steps_per_cycle,0.9582
rtu_lane,bench_workload_end_ns,32809.5
rtu_lane,bench_workload_start_ns,4412.34
rtu_lane,cell_area_um2,12022.4
rtu_lane,core_area_um2,29039.5
rtu_lane,die_area_um2,29782.1
rtu_lane,excepted_endpoints,0
rtu_lane,exceptions,5
rtu_lane,hold_slack_ns,0.002844
rtu_lane,period_ns,1.111
rtu_lane,power_mw,24.2514
rtu_lane,setup_slack_ns,-0.071418
rtu_lane,synth_cells,52537
rtu_lane,timed_endpoints,119276
rtu_lane,wire_length_um,755151
