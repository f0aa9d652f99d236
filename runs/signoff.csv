name,figure,value
dre,bench_frame_cycles,62347
dre,bench_latency_cycles,11
dre,cell_area_um2,7653.36
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,2
dre,hold_slack_ns,0.00094
dre,period_ns,0.75
dre,power_mw,114.255
dre,setup_slack_ns,0.001575
dre,synth_cells,42298
dre,timed_endpoints,39004
dre,wire_length_um,696036
