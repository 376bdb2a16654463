name,figure,value
cdd_lane,bench_lane_msps,421.875
cdd_lane,cell_area_um2,5692.83
cdd_lane,core_area_um2,22885.1
cdd_lane,die_area_um2,23565.1
cdd_lane,excepted_endpoints,0
cdd_lane,exceptions,2
cdd_lane,hold_slack_ns,0.011656
cdd_lane,period_ns,0.88889
cdd_lane,power_mw,63.8073
cdd_lane,setup_slack_ns,0.048615
cdd_lane,synth_cells,31944
cdd_lane,timed_endpoints,30478
cdd_lane,wire_length_um,182065
