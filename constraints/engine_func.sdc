set core_period 625
# the top side of each engine pin is a slice register or the reset register within about 30 um; the
# shares follow the slack that each side showed at 625 ps in the first placement of both levels
set input_budget [expr {0.25 * $core_period}]
# the top's out slices take the output word through a wire of up to 30 um and a select mux, so the
# outputs leave the engine straight from registers and give the top side the larger share
set output_budget [expr {0.45 * $core_period}]
# rst_n loads only the engine's own reset register next to the pin, which drives the reset tree
set reset_budget [expr {0.40 * $core_period}]

# clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan idle
# scan_en holds the scan muxes and the clock gates' test pins in their functional state
set_case_analysis 0 [get_ports scan_en]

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

# start handshake and fields
set start_inputs [get_ports {start_valid start_length[*] start_origin[*] start_crc[*] start_tag[*] start_stream[*] start_flag_origin}]
set_input_delay {*}$outside -max $input_budget $start_inputs
set_input_delay {*}$outside -min 0 $start_inputs
set_output_delay {*}$outside -max $output_budget [get_ports start_ready]
set_output_delay {*}$outside -min 0 [get_ports start_ready]

# byte stream
set byte_inputs [get_ports {byte_valid byte_data[*] byte_last byte_flag_len}]
set_input_delay {*}$outside -max $input_budget $byte_inputs
set_input_delay {*}$outside -min 0 $byte_inputs
set_output_delay {*}$outside -max $output_budget [get_ports byte_ready]
set_output_delay {*}$outside -min 0 [get_ports byte_ready]

# output stream and status
set out_outputs [get_ports {out_valid out_data[*] out_status}]
set_output_delay {*}$outside -max $output_budget $out_outputs
set_output_delay {*}$outside -min 0 $out_outputs
set_input_delay {*}$outside -max $input_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# idle and reset
# rst_n comes from one register per engine at the top, so it is timed as a synchronous input
set_output_delay {*}$outside -max $output_budget [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
