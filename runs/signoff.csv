name,figure,value
dre,bench_frame_cycles,62332
dre,bench_latency_cycles,11
dre,cell_area_um2,7861.59
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,2
dre,hold_slack_ns,0.010518
dre,period_ns,1
dre,power_mw,109.899
dre,setup_slack_ns,0.065198
dre,synth_cells,44805
dre,timed_endpoints,41144
dre,wire_length_um,705220
