name,figure,value
wme,bench_cycles,9349
wme,bench_lane_mbps,600
wme,cell_area_um2,852305
wme,core_area_um2,4.66035e+06
wme,die_area_um2,4.7757e+06
wme,excepted_endpoints,9482
wme,exceptions,8
wme,hold_slack_ns,0.024931
wme,max_delays_ns,13.333
wme,period_ns,13.333
wme,power_mw,89.6432
wme,setup_slack_ns,0.064105
wme,synth_cells,60095
wme,timed_endpoints,57915
wme,wire_length_um,4.21671e+06
