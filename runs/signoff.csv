name,figure,value
dre,bench_frame_cycles,62347
dre,bench_latency_cycles,11
dre,cell_area_um2,7611.63
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,1
dre,hold_slack_ns,0.000399
dre,period_ns,0.75
dre,power_mw,114.074
dre,setup_slack_ns,0.003456
dre,synth_cells,43111
dre,timed_endpoints,48166
dre,wire_length_um,701157
