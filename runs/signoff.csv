name,figure,value
dmap,bench_window_cycles,131736
dmap,cell_area_um2,830912
dmap,core_area_um2,7.64976e+06
dmap,die_area_um2,7.77374e+06
dmap,excepted_endpoints,896
dmap,exceptions,11
dmap,hold_slack_ns,0.057868
dmap,max_delays_ns,11.36
dmap,period_ns,11.36
dmap,power_mw,55.2497
dmap,setup_slack_ns,1.12526
dmap,synth_cells,46833
dmap,timed_endpoints,29453
dmap,wire_length_um,3.03294e+06
