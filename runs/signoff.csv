name,figure,value
bse,bench_block_cycles,222113
bse,cell_area_um2,16528.3
bse,core_area_um2,77678.7
bse,die_area_um2,80155
bse,excepted_endpoints,202
bse,exceptions,16
bse,hold_slack_ns,0.007902
bse,max_delays_ns,0.714
bse,period_ns,0.714
bse,power_mw,178.656
bse,setup_slack_ns,0.036613
bse,synth_cells,92551
bse,timed_endpoints,95550
bse,wire_length_um,684472
