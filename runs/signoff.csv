name,figure,value
csc,bench_cycles_per_tile,2
csc,bench_sector_latency_cycles,31
csc,cell_area_um2,9479.52
csc,core_area_um2,130562
csc,die_area_um2,130562
csc,excepted_endpoints,1952
csc,exceptions,20
csc,hold_slack_ns,0.004775
csc,max_delays_ns,5.8888
csc,period_ns,0.8888
csc,power_mw,301.785
csc,setup_slack_ns,0.003663
csc,synth_cells,51222
csc,timed_endpoints,123766
csc,wire_length_um,1.06645e+06
csc_lane,bench_cycles_per_tile,2
csc_lane,bench_sector_latency_cycles,31
csc_lane,cell_area_um2,8234.74
csc_lane,core_area_um2,22517.4
csc_lane,die_area_um2,22663.6
csc_lane,excepted_endpoints,0
csc_lane,exceptions,9
csc_lane,hold_slack_ns,0.010472
csc_lane,period_ns,0.8888
csc_lane,power_mw,59.891
csc_lane,setup_slack_ns,0.014733
csc_lane,synth_cells,57739
csc_lane,timed_endpoints,76702
csc_lane,wire_length_um,413120
