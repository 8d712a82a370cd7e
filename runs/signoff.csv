name,figure,value
cpri_port,bench_axis_busy_pct,69.11
cpri_port,bench_cycles,78183
cpri_port,cell_area_um2,6080.79
cpri_port,core_area_um2,15688.7
cpri_port,die_area_um2,16242.1
cpri_port,excepted_endpoints,11256
cpri_port,exceptions,16
cpri_port,hold_slack_ns,0.013869
cpri_port,max_delays_ns,11.85
cpri_port,period_ns,1
cpri_port,power_mw,42.0245
cpri_port,setup_slack_ns,0.161017
cpri_port,synth_cells,32393
cpri_port,timed_endpoints,42022
cpri_port,wire_length_um,202578
