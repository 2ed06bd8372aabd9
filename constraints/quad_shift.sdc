set tester_period 10000
set port_budget 3000
set crossing_bound 625

# clocks
# both clocks come from the tester in phase during shift, so paths between them are timed as synchronous
create_clock -name core_clk -period $tester_period [get_ports core_clk]
create_clock -name out_clk -period $tester_period [get_ports out_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks out_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk out_clk}]

# scan shift
# scan_en selects the scan inputs of every scan flop, in the top and in each engine
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set out_outside [at_mean_arrival out_clk]

# tester ports
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser scan_en scan_in[*]}]
set core_outputs [get_ports s_axis_tready]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set out_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser scan_out[15]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$out_outside -max $port_budget [get_ports m_axis_tready]
set_input_delay {*}$out_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$out_outside -max $port_budget $out_outputs
set_output_delay {*}$out_outside -min 0 $out_outputs

# asynchronous resets
# core_rst_n and out_rst_n assert asynchronously and are released through the reset synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n out_rst_n}]
# the release is resynchronized, so no hold relation with either clock exists
set_false_path -hold -from [get_ports {core_rst_n out_rst_n}]

# fifo pointers and handshake flags
# the synchronizers are not scanned and keep sampling during shift, so their first stages keep the
# same crossing bound as in functional mode
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_fifo*sync_ff_first*/D}]
# as above, in the other direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks out_clk] -to [get_pins {u_fifo*sync_ff_first*/D}]
# synchronizer inputs have no hold relation with the launching clock
set_false_path -hold -from [get_clocks {core_clk out_clk}] -to [get_pins {u_fifo*sync_ff_first*/D}]
