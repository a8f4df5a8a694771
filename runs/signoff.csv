name,figure,value
dmap_100mhz,bench_window_cycles,131736
dmap_100mhz,cell_area_um2,855653
dmap_100mhz,core_area_um2,7.64976e+06
dmap_100mhz,die_area_um2,7.77374e+06
dmap_100mhz,excepted_endpoints,904
dmap_100mhz,exceptions,11
dmap_100mhz,hold_slack_ns,0.049144
dmap_100mhz,max_delays_ns,10
dmap_100mhz,period_ns,10
dmap_100mhz,power_mw,62.824
dmap_100mhz,setup_slack_ns,0.270292
dmap_100mhz,synth_cells,47014
dmap_100mhz,timed_endpoints,29457
dmap_100mhz,wire_length_um,3.1279e+06
