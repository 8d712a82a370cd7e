name,figure,value
cpri_port,bench_axis_busy_pct,69.11
cpri_port,bench_cycles,77263
cpri_port,cell_area_um2,6075.11
cpri_port,core_area_um2,15680.7
cpri_port,die_area_um2,16234
cpri_port,excepted_endpoints,11218
cpri_port,exceptions,16
cpri_port,hold_slack_ns,0.00902
cpri_port,max_delays_ns,11
cpri_port,period_ns,1
cpri_port,power_mw,42.0777
cpri_port,setup_slack_ns,0.1353
cpri_port,synth_cells,32288
cpri_port,timed_endpoints,41926
cpri_port,wire_length_um,200479
