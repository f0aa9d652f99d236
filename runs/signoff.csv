name,figure,value
dre,bench_frame_cycles,62332
dre,bench_latency_cycles,11
dre,cell_area_um2,8059.37
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,2
dre,hold_slack_ns,0.011109
dre,period_ns,1
dre,power_mw,111.575
dre,setup_slack_ns,0.062742
dre,synth_cells,44221
dre,timed_endpoints,41144
dre,wire_length_um,700747
