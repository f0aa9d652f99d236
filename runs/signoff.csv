name,figure,value
dre,bench_frame_cycles,62347
dre,bench_latency_cycles,11
dre,cell_area_um2,7710.08
dre,core_area_um2,41785
dre,die_area_um2,43604.6
dre,excepted_endpoints,0
dre,exceptions,2
dre,hold_slack_ns,0.002016
dre,period_ns,0.75
dre,power_mw,116.664
dre,setup_slack_ns,0.00206
dre,synth_cells,42512
dre,timed_endpoints,39134
dre,wire_length_um,697507
