name,figure,value
csc_lane,bench_cycles_per_tile,2
csc_lane,bench_sector_latency_cycles,31
csc_lane,cell_area_um2,8122.52
csc_lane,core_area_um2,22363.4
csc_lane,die_area_um2,22514.3
csc_lane,excepted_endpoints,0
csc_lane,exceptions,10
csc_lane,hold_slack_ns,0.010498
csc_lane,period_ns,0.8888
csc_lane,power_mw,59.8974
csc_lane,setup_slack_ns,0.006824
csc_lane,synth_cells,56430
csc_lane,timed_endpoints,68814
csc_lane,wire_length_um,404062
