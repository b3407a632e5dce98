name,figure,value
wme,bench_cycles,9349
wme,bench_lane_mbps,600
wme,cell_area_um2,797914
wme,core_area_um2,4.66035e+06
wme,die_area_um2,4.7757e+06
wme,excepted_endpoints,9602
wme,exceptions,8
wme,hold_slack_ns,-0.05363
wme,max_delays_ns,13.333
wme,period_ns,13.333
wme,power_mw,89.8746
wme,setup_slack_ns,-0.061718
wme,synth_cells,60095
wme,timed_endpoints,57975
wme,wire_length_um,4.19804e+06
