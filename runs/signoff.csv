name,figure,value
cdd_lane,bench_lane_msps,421.875
cdd_lane,cell_area_um2,5720.49
cdd_lane,core_area_um2,22885.1
cdd_lane,die_area_um2,23565.1
cdd_lane,excepted_endpoints,0
cdd_lane,exceptions,2
cdd_lane,hold_slack_ns,0.008329
cdd_lane,period_ns,0.88889
cdd_lane,power_mw,42.4244
cdd_lane,setup_slack_ns,0.03336
cdd_lane,synth_cells,31938
cdd_lane,timed_endpoints,30464
cdd_lane,wire_length_um,185141
cdd_top,bench_lane_msps,421.875
cdd_top,cell_area_um2,5709.91
cdd_top,core_area_um2,126102
cdd_top,die_area_um2,127735
cdd_top,excepted_endpoints,880
cdd_top,exceptions,12
cdd_top,hold_slack_ns,0.010353
cdd_top,max_delays_ns,10.8889
cdd_top,period_ns,0.88889
cdd_top,power_mw,187.089
cdd_top,setup_slack_ns,0.038096
cdd_top,synth_cells,29270
cdd_top,timed_endpoints,37270
cdd_top,wire_length_um,342489
