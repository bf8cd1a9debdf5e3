name,figure,value
cem_tile,bench_lane_gbaud,26.5675
cem_tile,bench_latency_cycles,7
cem_tile,bench_load_end_ns,7156
cem_tile,bench_load_start_ns,6214
cem_tile,cell_area_um2,4950.01
cem_tile,core_area_um2,7820.48
cem_tile,die_area_um2,8024.13
cem_tile,excepted_endpoints,8
cem_tile,exceptions,4
cem_tile,hold_slack_ns,0.012575
cem_tile,period_ns,0.941
cem_tile,power_mw,23.6199
cem_tile,setup_slack_ns,0.021005
cem_tile,synth_cells,27565
cem_tile,timed_endpoints,17680
cem_tile,wire_length_um,248671
cem_tile_1p2,bench_lane_gbaud,26.5675
cem_tile_1p2,bench_latency_cycles,7
cem_tile_1p2,bench_load_end_ns,7156
cem_tile_1p2,bench_load_start_ns,6214
cem_tile_1p2,cell_area_um2,4950.78
cem_tile_1p2,core_area_um2,7820.48
cem_tile_1p2,die_area_um2,8024.13
cem_tile_1p2,excepted_endpoints,8
cem_tile_1p2,exceptions,4
cem_tile_1p2,hold_slack_ns,0.005173
cem_tile_1p2,period_ns,0.941
cem_tile_1p2,power_mw,23.2907
cem_tile_1p2,setup_slack_ns,0.019906
cem_tile_1p2,synth_cells,27938
cem_tile_1p2,timed_endpoints,17680
cem_tile_1p2,wire_length_um,247798
cem_tile_1p3,bench_lane_gbaud,26.5675
cem_tile_1p3,bench_latency_cycles,7
cem_tile_1p3,bench_load_end_ns,7156
cem_tile_1p3,bench_load_start_ns,6214
cem_tile_1p3,cell_area_um2,4950.78
cem_tile_1p3,core_area_um2,7820.48
cem_tile_1p3,die_area_um2,8024.13
cem_tile_1p3,excepted_endpoints,8
cem_tile_1p3,exceptions,4
cem_tile_1p3,hold_slack_ns,0.005173
cem_tile_1p3,period_ns,0.941
cem_tile_1p3,power_mw,23.2907
cem_tile_1p3,setup_slack_ns,0.019906
cem_tile_1p3,synth_cells,27938
cem_tile_1p3,timed_endpoints,17680
cem_tile_1p3,wire_length_um,247798
cem_tile_eco1,bench_lane_gbaud,26.5675
cem_tile_eco1,bench_latency_cycles,7
cem_tile_eco1,bench_load_end_ns,7156
cem_tile_eco1,bench_load_start_ns,6214
cem_tile_eco1,cell_area_um2,4963.86
cem_tile_eco1,core_area_um2,7820.48
cem_tile_eco1,die_area_um2,8024.13
cem_tile_eco1,excepted_endpoints,8
cem_tile_eco1,exceptions,4
cem_tile_eco1,hold_slack_ns,0.012577
cem_tile_eco1,period_ns,0.941
cem_tile_eco1,power_mw,23.6828
cem_tile_eco1,setup_slack_ns,0.021006
cem_tile_eco1,synth_cells,27938
cem_tile_eco1,timed_endpoints,17680
cem_tile_eco1,wire_length_um,249296
cem_top,bench_lane_gbaud,26.5675
cem_top,bench_latency_cycles,7
cem_top,bench_load_end_ns,7156
cem_top,bench_load_start_ns,6214
cem_top,cell_area_um2,2134.4
cem_top,core_area_um2,89259.8
cem_top,die_area_um2,89259.8
cem_top,excepted_endpoints,2180
cem_top,exceptions,16
cem_top,hold_slack_ns,0.010061
cem_top,max_delays_ns,0.941
cem_top,period_ns,0.941
cem_top,power_mw,278.099
cem_top,setup_slack_ns,0.13852
cem_top,synth_cells,7833
cem_top,timed_endpoints,24184
cem_top,wire_length_um,522853
cem_top_1p2,bench_lane_gbaud,26.5675
cem_top_1p2,bench_latency_cycles,7
cem_top_1p2,bench_load_end_ns,7156
cem_top_1p2,bench_load_start_ns,6214
cem_top_1p2,cell_area_um2,2168.32
cem_top_1p2,core_area_um2,89259.8
cem_top_1p2,die_area_um2,89259.8
cem_top_1p2,excepted_endpoints,2180
cem_top_1p2,exceptions,16
cem_top_1p2,hold_slack_ns,0.000795
cem_top_1p2,max_delays_ns,0.941
cem_top_1p2,period_ns,0.941
cem_top_1p2,power_mw,275.334
cem_top_1p2,setup_slack_ns,0.07757
cem_top_1p2,synth_cells,7842
cem_top_1p2,timed_endpoints,24184
cem_top_1p2,wire_length_um,525451
cem_top_1p3,bench_lane_gbaud,26.5675
cem_top_1p3,bench_latency_cycles,7
cem_top_1p3,bench_load_end_ns,7156
cem_top_1p3,bench_load_start_ns,6214
cem_top_1p3,cell_area_um2,2168.32
cem_top_1p3,core_area_um2,89259.8
cem_top_1p3,die_area_um2,89259.8
cem_top_1p3,excepted_endpoints,2180
cem_top_1p3,exceptions,16
cem_top_1p3,hold_slack_ns,0.000842
cem_top_1p3,max_delays_ns,0.941
cem_top_1p3,period_ns,0.941
cem_top_1p3,power_mw,275.336
cem_top_1p3,setup_slack_ns,0.078436
cem_top_1p3,synth_cells,7865
cem_top_1p3,timed_endpoints,24216
cem_top_1p3,wire_length_um,526955
cem_top_eco1,bench_lane_gbaud,26.5675
cem_top_eco1,bench_latency_cycles,7
cem_top_eco1,bench_load_end_ns,7156
cem_top_eco1,bench_load_start_ns,6214
cem_top_eco1,cell_area_um2,2134.4
cem_top_eco1,core_area_um2,89259.8
cem_top_eco1,die_area_um2,89259.8
cem_top_eco1,excepted_endpoints,2180
cem_top_eco1,exceptions,16
cem_top_eco1,hold_slack_ns,0.010061
cem_top_eco1,max_delays_ns,0.941
cem_top_eco1,period_ns,0.941
cem_top_eco1,power_mw,278.593
cem_top_eco1,setup_slack_ns,0.13852
cem_top_eco1,synth_cells,7833
cem_top_eco1,timed_endpoints,24184
cem_top_eco1,wire_length_um,522853
