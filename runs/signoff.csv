name,figure,value
ctt_lane,cell_area_um2,5785.3
ctt_lane,core_area_um2,9414.01
ctt_lane,die_area_um2,9850.95
ctt_lane,excepted_endpoints,8500
ctt_lane,exceptions,22
ctt_lane,hold_slack_ns,0.010433
ctt_lane,max_delays_ns,0.6
ctt_lane,period_ns,0.891
ctt_lane,power_mw,18.5672
ctt_lane,setup_slack_ns,0.040949
ctt_lane,synth_cells,30931
ctt_lane,timed_endpoints,24958
ctt_lane,wire_length_um,165172
ctt_top,bench_crossing_cycles,28
ctt_top,cell_area_um2,8038.2
ctt_top,core_area_um2,157280
ctt_top,die_area_um2,160998
ctt_top,excepted_endpoints,6978
ctt_top,exceptions,24
ctt_top,hold_slack_ns,0.017694
ctt_top,max_delays_ns,1.491
ctt_top,period_ns,0.891
ctt_top,power_mw,248.893
ctt_top,setup_slack_ns,0.009059
ctt_top,synth_cells,30072
ctt_top,timed_endpoints,28202
ctt_top,wire_length_um,743628
