name,figure,value
bse_engine,bench_block_cycles,225073
bse_engine,bench_blocks_in_flight,5
bse_engine,bench_turnaround_cycles,225069
bse_engine,cell_area_um2,6697.82
bse_engine,core_area_um2,17521.7
bse_engine,die_area_um2,40450.8
bse_engine,excepted_endpoints,0
bse_engine,exceptions,2
bse_engine,hold_slack_ns,0.010442
bse_engine,period_ns,0.625
bse_engine,power_mw,99.1636
bse_engine,setup_slack_ns,0.022519
bse_engine,synth_cells,38338
bse_engine,timed_endpoints,38736
bse_engine,wire_length_um,296996
bse_quad,bench_block_cycles,225073
bse_quad,bench_blocks_in_flight,5
bse_quad,bench_turnaround_cycles,225069
bse_quad,cell_area_um2,2069.84
bse_quad,core_area_um2,16796.2
bse_quad,die_area_um2,182910
bse_quad,excepted_endpoints,202
bse_quad,exceptions,16
bse_quad,hold_slack_ns,0.01098
bse_quad,max_delays_ns,0.625
bse_quad,period_ns,0.625
bse_quad,power_mw,405.191
bse_quad,setup_slack_ns,0
bse_quad,synth_cells,10375
bse_quad,timed_endpoints,12478
bse_quad,wire_length_um,157154
