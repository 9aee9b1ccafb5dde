name,figure,value
ctt_lane,cell_area_um2,5798.9
ctt_lane,core_area_um2,9414.01
ctt_lane,die_area_um2,9850.95
ctt_lane,excepted_endpoints,8500
ctt_lane,exceptions,22
ctt_lane,hold_slack_ns,0.009663
ctt_lane,max_delays_ns,0.6
ctt_lane,period_ns,0.891
ctt_lane,power_mw,18.5978
ctt_lane,setup_slack_ns,0.03731
ctt_lane,synth_cells,30931
ctt_lane,timed_endpoints,24958
ctt_lane,wire_length_um,165631
ctt_top,bench_crossing_cycles,28
ctt_top,cell_area_um2,7167.66
ctt_top,core_area_um2,158062
ctt_top,die_area_um2,161790
ctt_top,excepted_endpoints,6978
ctt_top,exceptions,24
ctt_top,hold_slack_ns,0.009901
ctt_top,max_delays_ns,1.491
ctt_top,period_ns,0.891
ctt_top,power_mw,247.211
ctt_top,setup_slack_ns,0.021093
ctt_top,synth_cells,30072
ctt_top,timed_endpoints,28202
ctt_top,wire_length_um,734672
