name,figure,value
mps,bench_lanes,8
mps,bench_pass_cycles,263
mps,bench_user_cycles,8320
mps,bench_window_cycles,33284
mps,cell_area_um2,597016
mps,core_area_um2,2.269e+06
mps,die_area_um2,2.30939e+06
mps,excepted_endpoints,1544
mps,exceptions,10
mps,hold_slack_ns,0.080287
mps,max_delays_ns,73.02
mps,period_ns,8.68
mps,power_mw,11.5428
mps,setup_slack_ns,0.332689
mps,synth_cells,39275
mps,timed_endpoints,19507
mps,user_cycles_ratio,1
mps,wire_length_um,2.16812e+06
mps_eco1,bench_lanes,8
mps_eco1,bench_pass_cycles,263
mps_eco1,bench_user_cycles,8320
mps_eco1,bench_window_cycles,33284
mps_eco1,cell_area_um2,598104
mps_eco1,core_area_um2,2.269e+06
mps_eco1,die_area_um2,2.30939e+06
mps_eco1,excepted_endpoints,1562
mps_eco1,exceptions,10
mps_eco1,hold_slack_ns,0.084129
mps_eco1,max_delays_ns,73.02
mps_eco1,period_ns,8.68
mps_eco1,power_mw,11.5479
mps_eco1,setup_slack_ns,0.332518
mps_eco1,synth_cells,39511
mps_eco1,timed_endpoints,19561
mps_eco1,user_cycles_ratio,1
mps_eco1,wire_length_um,2.18299e+06
