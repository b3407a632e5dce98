name,figure,value
wme,bench_cycles,25364
wme,bench_lane_mbps,600
wme,cell_area_um2,1.34818e+06
wme,core_area_um2,4.66035e+06
wme,die_area_um2,4.7757e+06
wme,excepted_endpoints,11506
wme,exceptions,8
wme,hold_slack_ns,0.06976
wme,max_delays_ns,13.333
wme,period_ns,13.333
wme,power_mw,137.485
wme,setup_slack_ns,0.112527
wme,synth_cells,96483
wme,timed_endpoints,98077
wme,wire_length_um,6.00409e+06
wme_fallback,bench_cycles,9349
wme_fallback,bench_lane_mbps,600
wme_fallback,cell_area_um2,802511
wme_fallback,core_area_um2,4.66035e+06
wme_fallback,die_area_um2,4.7757e+06
wme_fallback,eco_cells_changed,2209
wme_fallback,excepted_endpoints,9348
wme_fallback,exceptions,8
wme_fallback,hold_slack_ns,0.042798
wme_fallback,max_delays_ns,13.333
wme_fallback,period_ns,13.333
wme_fallback,power_mw,89.0777
wme_fallback,setup_slack_ns,-0.654685
wme_fallback,synth_cells,60339
wme_fallback,timed_endpoints,57959
wme_fallback,wire_length_um,3.87176e+06
