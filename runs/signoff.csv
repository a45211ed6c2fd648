name,figure,value
bex_lane,bench_cycles_per_trapezoid,2
bex_lane,cell_area_um2,11306
bex_lane,core_area_um2,30104.7
bex_lane,die_area_um2,30915
bex_lane,excepted_endpoints,328
bex_lane,exceptions,9
bex_lane,hold_slack_ns,0.005021
bex_lane,multicycles,3
bex_lane,period_ns,0.667
bex_lane,power_mw,72.0577
bex_lane,setup_slack_ns,0.001526
bex_lane,synth_cells,67029
bex_lane,timed_endpoints,156008
bex_lane,wire_length_um,553667
bex_top,bench_cycles_per_trapezoid,2
bex_top,cell_area_um2,9424.82
bex_top,core_area_um2,184743
bex_top,die_area_um2,186802
bex_top,excepted_endpoints,4328
bex_top,exceptions,25
bex_top,hold_slack_ns,0.009158
bex_top,max_delays_ns,19.501
bex_top,period_ns,0.667
bex_top,power_mw,323.453
bex_top,setup_slack_ns,0
bex_top,synth_cells,43539
bex_top,timed_endpoints,123217
bex_top,wire_length_um,763264
