name,figure,value
dre,bench_frame_cycles,62347
dre,bench_latency_cycles,11
dre,cell_area_um2,7478.15
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,2
dre,hold_slack_ns,0.005741
dre,period_ns,0.833
dre,power_mw,104.272
dre,setup_slack_ns,0.017625
dre,synth_cells,41630
dre,timed_endpoints,38726
dre,wire_length_um,665896
