name,figure,value
dre,bench_frame_cycles,62347
dre,bench_latency_cycles,11
dre,cell_area_um2,7560.95
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,2
dre,hold_slack_ns,0.00273
dre,period_ns,0.833
dre,power_mw,105.674
dre,setup_slack_ns,0.023441
dre,synth_cells,42621
dre,timed_endpoints,38872
dre,wire_length_um,685784
