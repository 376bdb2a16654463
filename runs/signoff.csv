name,figure,value
cdd_lane,bench_lane_msps,421.875
cdd_lane,cell_area_um2,4961.68
cdd_lane,core_area_um2,21520.5
cdd_lane,die_area_um2,22179.6
cdd_lane,excepted_endpoints,0
cdd_lane,exceptions,2
cdd_lane,hold_slack_ns,0.010117
cdd_lane,period_ns,0.88889
cdd_lane,power_mw,36.7957
cdd_lane,setup_slack_ns,0.050018
cdd_lane,synth_cells,26249
cdd_lane,timed_endpoints,27938
cdd_lane,wire_length_um,164799
cdd_lane-eco,bench_lane_msps,421.875
cdd_lane-eco,cell_area_um2,4961.68
cdd_lane-eco,core_area_um2,21520.5
cdd_lane-eco,die_area_um2,22179.6
cdd_lane-eco,excepted_endpoints,0
cdd_lane-eco,exceptions,2
cdd_lane-eco,hold_slack_ns,0.010145
cdd_lane-eco,period_ns,0.88889
cdd_lane-eco,power_mw,36.798
cdd_lane-eco,setup_slack_ns,0.044674
cdd_lane-eco,synth_cells,26420
cdd_lane-eco,timed_endpoints,27940
cdd_lane-eco,wire_length_um,165309
cdd_top,bench_lane_msps,421.875
cdd_top,cell_area_um2,5305.24
cdd_top,core_area_um2,119677
cdd_top,die_area_um2,121268
cdd_top,excepted_endpoints,880
cdd_top,exceptions,12
cdd_top,hold_slack_ns,0.014044
cdd_top,max_delays_ns,10.8889
cdd_top,period_ns,0.88889
cdd_top,power_mw,162.101
cdd_top,setup_slack_ns,0.038335
cdd_top,synth_cells,25618
cdd_top,timed_endpoints,34786
cdd_top,wire_length_um,324560
cdd_top-eco,bench_lane_msps,421.875
cdd_top-eco,cell_area_um2,5348.41
cdd_top-eco,core_area_um2,119677
cdd_top-eco,die_area_um2,121268
cdd_top-eco,excepted_endpoints,880
cdd_top-eco,exceptions,12
cdd_top-eco,hold_slack_ns,0.0147
cdd_top-eco,max_delays_ns,10.8889
cdd_top-eco,period_ns,0.88889
cdd_top-eco,power_mw,162.08
cdd_top-eco,setup_slack_ns,0.040393
cdd_top-eco,synth_cells,26068
cdd_top-eco,timed_endpoints,34750
cdd_top-eco,wire_length_um,327878
cdd_top-lane-eco,bench_lane_msps,421.875
cdd_top-lane-eco,cell_area_um2,5348.41
cdd_top-lane-eco,core_area_um2,119677
cdd_top-lane-eco,die_area_um2,121268
cdd_top-lane-eco,excepted_endpoints,880
cdd_top-lane-eco,exceptions,12
cdd_top-lane-eco,hold_slack_ns,0.0147
cdd_top-lane-eco,max_delays_ns,10.8889
cdd_top-lane-eco,period_ns,0.88889
cdd_top-lane-eco,power_mw,162.087
cdd_top-lane-eco,setup_slack_ns,0.040393
cdd_top-lane-eco,synth_cells,25933
cdd_top-lane-eco,timed_endpoints,34748
cdd_top-lane-eco,wire_length_um,326333
