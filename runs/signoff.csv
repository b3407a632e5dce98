name,figure,value
wme,bench_cycles,9349
wme,bench_lane_mbps,600
wme,cell_area_um2,792715
wme,core_area_um2,4.66035e+06
wme,die_area_um2,4.7757e+06
wme,excepted_endpoints,9382
wme,exceptions,8
wme,hold_slack_ns,0.061881
wme,max_delays_ns,13.333
wme,period_ns,13.333
wme,power_mw,88.7587
wme,setup_slack_ns,0.102743
wme,synth_cells,60190
wme,timed_endpoints,57955
wme,wire_length_um,3.5369e+06
