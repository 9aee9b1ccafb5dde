name,figure,value
ctt_lane,cell_area_um2,5735.32
ctt_lane,core_area_um2,9414.01
ctt_lane,die_area_um2,9850.95
ctt_lane,excepted_endpoints,8500
ctt_lane,exceptions,22
ctt_lane,hold_slack_ns,0.008519
ctt_lane,max_delays_ns,0.6
ctt_lane,period_ns,0.891
ctt_lane,power_mw,18.5089
ctt_lane,setup_slack_ns,0.039917
ctt_lane,synth_cells,30931
ctt_lane,timed_endpoints,24958
ctt_lane,wire_length_um,164904
ctt_lane_eco1,cell_area_um2,5739.21
ctt_lane_eco1,core_area_um2,9414.01
ctt_lane_eco1,die_area_um2,9850.95
ctt_lane_eco1,excepted_endpoints,8500
ctt_lane_eco1,exceptions,22
ctt_lane_eco1,hold_slack_ns,0.00811
ctt_lane_eco1,max_delays_ns,0.6
ctt_lane_eco1,period_ns,0.891
ctt_lane_eco1,power_mw,18.7295
ctt_lane_eco1,setup_slack_ns,0.039916
ctt_lane_eco1,synth_cells,31044
ctt_lane_eco1,timed_endpoints,24958
ctt_lane_eco1,wire_length_um,165413
ctt_lane_eco2,cell_area_um2,5882.04
ctt_lane_eco2,core_area_um2,9414.01
ctt_lane_eco2,die_area_um2,9850.95
ctt_lane_eco2,excepted_endpoints,8500
ctt_lane_eco2,exceptions,22
ctt_lane_eco2,hold_slack_ns,0.008297
ctt_lane_eco2,max_delays_ns,0.6
ctt_lane_eco2,period_ns,0.891
ctt_lane_eco2,power_mw,18.7323
ctt_lane_eco2,setup_slack_ns,0.04011
ctt_lane_eco2,synth_cells,31044
ctt_lane_eco2,timed_endpoints,24958
ctt_lane_eco2,wire_length_um,166202
ctt_lane_eco3,cell_area_um2,5882.04
ctt_lane_eco3,core_area_um2,9414.01
ctt_lane_eco3,die_area_um2,9850.95
ctt_lane_eco3,excepted_endpoints,8500
ctt_lane_eco3,exceptions,22
ctt_lane_eco3,hold_slack_ns,0.008444
ctt_lane_eco3,max_delays_ns,0.6
ctt_lane_eco3,period_ns,0.891
ctt_lane_eco3,power_mw,18.7323
ctt_lane_eco3,setup_slack_ns,0.04011
ctt_lane_eco3,synth_cells,30545
ctt_lane_eco3,timed_endpoints,24958
ctt_lane_eco3,wire_length_um,166347
ctt_top,bench_crossing_cycles,28
ctt_top,cell_area_um2,7345.35
ctt_top,core_area_um2,157280
ctt_top,die_area_um2,160998
ctt_top,excepted_endpoints,7554
ctt_top,exceptions,24
ctt_top,hold_slack_ns,0.003065
ctt_top,max_delays_ns,1.491
ctt_top,period_ns,0.891
ctt_top,power_mw,249.717
ctt_top,setup_slack_ns,0.039429
ctt_top,synth_cells,31575
ctt_top,timed_endpoints,29930
ctt_top,wire_length_um,750155
ctt_top_eco1,bench_crossing_cycles,28
ctt_top_eco1,cell_area_um2,7347.28
ctt_top_eco1,core_area_um2,157280
ctt_top_eco1,die_area_um2,160998
ctt_top_eco1,excepted_endpoints,7554
ctt_top_eco1,exceptions,24
ctt_top_eco1,hold_slack_ns,0.003073
ctt_top_eco1,max_delays_ns,1.491
ctt_top_eco1,period_ns,0.891
ctt_top_eco1,power_mw,251.482
ctt_top_eco1,setup_slack_ns,0.041258
ctt_top_eco1,synth_cells,31791
ctt_top_eco1,timed_endpoints,29930
ctt_top_eco1,wire_length_um,751485
ctt_top_eco2,bench_crossing_cycles,28
ctt_top_eco2,cell_area_um2,8359.72
ctt_top_eco2,core_area_um2,157280
ctt_top_eco2,die_area_um2,160998
ctt_top_eco2,excepted_endpoints,7554
ctt_top_eco2,exceptions,24
ctt_top_eco2,hold_slack_ns,0.003081
ctt_top_eco2,max_delays_ns,1.491
ctt_top_eco2,period_ns,0.891
ctt_top_eco2,power_mw,251.513
ctt_top_eco2,setup_slack_ns,0.017736
ctt_top_eco2,synth_cells,31917
ctt_top_eco2,timed_endpoints,29936
ctt_top_eco2,wire_length_um,756609
ctt_top_eco3,bench_crossing_cycles,28
ctt_top_eco3,cell_area_um2,8359.72
ctt_top_eco3,core_area_um2,157280
ctt_top_eco3,die_area_um2,160998
ctt_top_eco3,excepted_endpoints,7554
ctt_top_eco3,exceptions,24
ctt_top_eco3,hold_slack_ns,0.003081
ctt_top_eco3,max_delays_ns,1.491
ctt_top_eco3,period_ns,0.891
ctt_top_eco3,power_mw,251.513
ctt_top_eco3,setup_slack_ns,0.017736
ctt_top_eco3,synth_cells,31917
ctt_top_eco3,timed_endpoints,29936
ctt_top_eco3,wire_length_um,756609
