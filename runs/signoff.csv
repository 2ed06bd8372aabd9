name,figure,value
bse,bench_block_cycles,225069
bse,bench_blocks_in_flight,3
bse,bench_turnaround_cycles,225066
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
bse_engine,bench_block_cycles,225073
bse_engine,bench_blocks_in_flight,5
bse_engine,bench_turnaround_cycles,225069
bse_engine,cell_area_um2,6758.85
bse_engine,core_area_um2,17521.7
bse_engine,die_area_um2,40450.8
bse_engine,excepted_endpoints,0
bse_engine,exceptions,2
bse_engine,hold_slack_ns,0.009906
bse_engine,period_ns,0.625
bse_engine,power_mw,99.2416
bse_engine,setup_slack_ns,0.029056
bse_engine,synth_cells,38338
bse_engine,timed_endpoints,38736
bse_engine,wire_length_um,298452
bse_quad,bench_block_cycles,225073
bse_quad,bench_blocks_in_flight,5
bse_quad,bench_turnaround_cycles,225069
bse_quad,cell_area_um2,2049.15
bse_quad,core_area_um2,16796.2
bse_quad,die_area_um2,182910
bse_quad,excepted_endpoints,202
bse_quad,exceptions,16
bse_quad,hold_slack_ns,0.010338
bse_quad,max_delays_ns,0.625
bse_quad,period_ns,0.625
bse_quad,power_mw,405.628
bse_quad,setup_slack_ns,0
bse_quad,synth_cells,10322
bse_quad,timed_endpoints,12478
bse_quad,wire_length_um,157804
bse_quad_eco,bench_block_cycles,225071
bse_quad_eco,bench_blocks_in_flight,5
bse_quad_eco,bench_turnaround_cycles,225068
bse_quad_eco,cell_area_um2,1967.7
bse_quad_eco,core_area_um2,16796.2
bse_quad_eco,die_area_um2,182910
bse_quad_eco,excepted_endpoints,202
bse_quad_eco,exceptions,16
bse_quad_eco,hold_slack_ns,0.005807
bse_quad_eco,max_delays_ns,0.714
bse_quad_eco,period_ns,0.714
bse_quad_eco,power_mw,353.182
bse_quad_eco,setup_slack_ns,0
bse_quad_eco,synth_cells,9780
bse_quad_eco,timed_endpoints,11918
bse_quad_eco,wire_length_um,150152
