set tester_period 10000
set port_budget 3000

# clock
create_clock -name core_clk -period $tester_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift
# scan_en selects the scan inputs of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have one Liberty view for every corner, so they take the wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tester ports
set inputs [get_ports {rst_n scan_en scan_in[*] start_valid start_length[*] start_origin[*] start_crc[*] start_tag[*] start_stream[*] start_flag_origin byte_valid byte_data[*] byte_last byte_flag_len out_ready}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
