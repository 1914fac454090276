name,figure,value
rtu,bench_cycles,35224
rtu,bench_idle_end_ns,39077.2
rtu,bench_idle_start_ns,38410.6
rtu,bench_latency_cycles,10
rtu,bench_march_cycles,2564
rtu,bench_steps_per_cycle,0.9607
rtu,bench_workload_end_ns,33408.3
rtu,bench_workload_start_ns,4527.88
rtu,cell_area_um2,4703.35
rtu,core_area_um2,157535
rtu,die_area_um2,159254
rtu,excepted_endpoints,344
rtu,exceptions,4
rtu,hold_slack_ns,0.004839
rtu,period_ns,1.111
rtu,power_mw,153.743
rtu,setup_slack_ns,0.005415
rtu,synth_cells,16709
rtu,timed_endpoints,37294
rtu,wire_length_um,913127
rtu_lane,bench_cycles,35224
rtu_lane,bench_idle_end_ns,39077.2
rtu_lane,bench_idle_start_ns,38410.6
rtu_lane,bench_latency_cycles,10
rtu_lane,bench_march_cycles,2564
rtu_lane,bench_steps_per_cycle,0.9607
rtu_lane,bench_workload_end_ns,33408.3
rtu_lane,bench_workload_start_ns,4527.88
rtu_lane,cell_area_um2,13177.8
rtu_lane,core_area_um2,30318.5
rtu_lane,die_area_um2,31077.3
rtu_lane,excepted_endpoints,0
rtu_lane,exceptions,3
rtu_lane,hold_slack_ns,0.005409
rtu_lane,period_ns,1.111
rtu_lane,power_mw,31.5412
rtu_lane,setup_slack_ns,0.004974
rtu_lane,synth_cells,57287
rtu_lane,timed_endpoints,133650
rtu_lane,wire_length_um,804323
