name,figure,value
cpri_port,bench_axis_busy_pct,69.12
cpri_port,bench_cycles,78727
cpri_port,cell_area_um2,6074.96
cpri_port,core_area_um2,15024.7
cpri_port,die_area_um2,15566.4
cpri_port,excepted_endpoints,11256
cpri_port,exceptions,16
cpri_port,hold_slack_ns,0.015015
cpri_port,max_delays_ns,11.85
cpri_port,period_ns,1
cpri_port,power_mw,42.0791
cpri_port,setup_slack_ns,0.202522
cpri_port,synth_cells,32393
cpri_port,timed_endpoints,42022
cpri_port,wire_length_um,203003
cpri_port_eco,bench_axis_busy_pct,69.12
cpri_port_eco,bench_cycles,78727
cpri_port_eco,cell_area_um2,6074.96
cpri_port_eco,core_area_um2,15024.7
cpri_port_eco,die_area_um2,15566.4
cpri_port_eco,excepted_endpoints,11256
cpri_port_eco,exceptions,16
cpri_port_eco,hold_slack_ns,0.016422
cpri_port_eco,max_delays_ns,11.85
cpri_port_eco,period_ns,1
cpri_port_eco,power_mw,42.1931
cpri_port_eco,setup_slack_ns,0.199279
cpri_port_eco,synth_cells,32393
cpri_port_eco,timed_endpoints,42022
cpri_port_eco,wire_length_um,203003
