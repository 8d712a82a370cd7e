name,figure,value
cpri_engine,bench_axis_busy_pct,69.12
cpri_engine,bench_cycles,78703
cpri_engine,cell_area_um2,22764.8
cpri_engine,core_area_um2,140684
cpri_engine,die_area_um2,142345
cpri_engine,excepted_endpoints,16236
cpri_engine,exceptions,8
cpri_engine,hold_slack_ns,0.014177
cpri_engine,max_delays_ns,3
cpri_engine,period_ns,1
cpri_engine,power_mw,276.223
cpri_engine,setup_slack_ns,0.097604
cpri_engine,synth_cells,120190
cpri_engine,timed_endpoints,113949
cpri_engine,wire_length_um,1.58078e+06
cpri_engine_eco,bench_axis_busy_pct,69.12
cpri_engine_eco,bench_cycles,78703
cpri_engine_eco,cell_area_um2,22764.8
cpri_engine_eco,core_area_um2,140684
cpri_engine_eco,die_area_um2,142345
cpri_engine_eco,excepted_endpoints,16236
cpri_engine_eco,exceptions,8
cpri_engine_eco,hold_slack_ns,0.014285
cpri_engine_eco,max_delays_ns,3
cpri_engine_eco,period_ns,1
cpri_engine_eco,power_mw,277.406
cpri_engine_eco,setup_slack_ns,0.093503
cpri_engine_eco,synth_cells,120190
cpri_engine_eco,timed_endpoints,113949
cpri_engine_eco,wire_length_um,1.58078e+06
cpri_port,bench_axis_busy_pct,69.12
cpri_port,bench_cycles,78703
cpri_port,cell_area_um2,6142.6
cpri_port,core_area_um2,15024.7
cpri_port,die_area_um2,15566.4
cpri_port,excepted_endpoints,11300
cpri_port,exceptions,16
cpri_port,hold_slack_ns,0.015342
cpri_port,max_delays_ns,11.85
cpri_port,period_ns,1
cpri_port,power_mw,42.1044
cpri_port,setup_slack_ns,0.131157
cpri_port,synth_cells,32983
cpri_port,timed_endpoints,42398
cpri_port,wire_length_um,205598
cpri_port_eco,bench_axis_busy_pct,69.12
cpri_port_eco,bench_cycles,78703
cpri_port_eco,cell_area_um2,6142.6
cpri_port_eco,core_area_um2,15024.7
cpri_port_eco,die_area_um2,15566.4
cpri_port_eco,excepted_endpoints,11300
cpri_port_eco,exceptions,16
cpri_port_eco,hold_slack_ns,0.016141
cpri_port_eco,max_delays_ns,11.85
cpri_port_eco,period_ns,1
cpri_port_eco,power_mw,42.2183
cpri_port_eco,setup_slack_ns,0.122697
cpri_port_eco,synth_cells,32983
cpri_port_eco,timed_endpoints,42398
cpri_port_eco,wire_length_um,205598
