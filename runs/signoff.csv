name,figure,value
mps,bench_lanes,8
mps,bench_pass_cycles,263
mps,bench_user_cycles,8320
mps,bench_window_cycles,33284
mps,cell_area_um2,608292
mps,core_area_um2,2.269e+06
mps,die_area_um2,2.30939e+06
mps,excepted_endpoints,1556
mps,exceptions,10
mps,hold_slack_ns,0.066356
mps,max_delays_ns,73.02
mps,period_ns,8.68
mps,power_mw,12.1528
mps,setup_slack_ns,0.075435
mps,synth_cells,39578
mps,timed_endpoints,19563
mps,user_cycles_ratio,1
mps,wire_length_um,2.20788e+06
mps_eco2,bench_lanes,8
mps_eco2,bench_pass_cycles,263
mps_eco2,bench_user_cycles,8320
mps_eco2,bench_window_cycles,33284
mps_eco2,cell_area_um2,606360
mps_eco2,core_area_um2,2.269e+06
mps_eco2,die_area_um2,2.30939e+06
mps_eco2,excepted_endpoints,1564
mps_eco2,exceptions,10
mps_eco2,hold_slack_ns,0.054598
mps_eco2,max_delays_ns,73.02
mps_eco2,period_ns,8.68
mps_eco2,power_mw,12.0643
mps_eco2,setup_slack_ns,0.372406
mps_eco2,synth_cells,39578
mps_eco2,timed_endpoints,19567
mps_eco2,user_cycles_ratio,1
mps_eco2,wire_length_um,2.18713e+06
