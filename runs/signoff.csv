name,figure,value
bse,bench_block_cycles,225069
bse,cell_area_um2,14602.7
bse,core_area_um2,77678.7
bse,die_area_um2,80155
bse,excepted_endpoints,202
bse,exceptions,16
bse,hold_slack_ns,0.007743
bse,max_delays_ns,0.714
bse,period_ns,0.714
bse,power_mw,177.937
bse,setup_slack_ns,0.037262
bse,synth_cells,83703
bse,timed_endpoints,84022
bse,wire_length_um,641744
