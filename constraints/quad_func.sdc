set core_period 625
set out_period 1000
set crossing_bound 625

# clocks
# the engines' clk pins are on core_clk, and their own trees are in their timing models
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name out_clk -period $out_period [get_ports out_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks out_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk out_clk}]

# scan idle
# scan_en holds the scan muxes of the top and of every engine in their functional state
set_case_analysis 0 [get_ports scan_en]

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

# input stream
set_input_delay {*}$core_outside -max 250 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core_outside -max 250 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# output stream
set_output_delay {*}$out_outside -max 500 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_output_delay {*}$out_outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_input_delay {*}$out_outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$out_outside -min 0 [get_ports m_axis_tready]

# scan ports
# chains 0 to 14 hold core_clk flops only, chain 15 ends in the out_clk flops
set scan_core_budget [expr {0.30 * $core_period}]
set scan_out_budget [expr {0.30 * $out_period}]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_core_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_core_budget [get_ports $scan_core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_outputs]
set_output_delay {*}$out_outside -max $scan_out_budget [get_ports {scan_out[15]}]
set_output_delay {*}$out_outside -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# core_rst_n and out_rst_n assert asynchronously and are released through the reset synchronizers,
# so they carry a bound on wire and buffer delay in place of a clocked budget
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n out_rst_n}]
# the release is resynchronized, so no hold relation with either clock exists
set_false_path -hold -from [get_ports {core_rst_n out_rst_n}]

# fifo pointers and handshake flags
# Gray-coded pointers and level flags enter two-flop synchronizers, so only their skew across bits is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_fifo*sync_ff_first*/D}]
# as above, in the other direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks out_clk] -to [get_pins {u_fifo*sync_ff_first*/D}]
# synchronizer inputs have no hold relation with the launching clock
set_false_path -hold -from [get_clocks {core_clk out_clk}] -to [get_pins {u_fifo*sync_ff_first*/D}]

# fifo words
# a word is read on out_clk only after its Gray write pointer has passed the synchronizer, so the storage is stable
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_fifo*storage*}] -to [get_clocks out_clk]
# the same words hold for two out_clk cycles at least, so no hold relation exists
set_false_path -hold -from [get_cells {u_fifo*storage*}] -to [get_clocks out_clk]

# scan chains
set lockups [get_cells -quiet scan_lockup_out_*]
if {[llength $lockups]} {
    # the lockup latch ahead of the out_clk flops feeds only the scan input of the first of them, unused
    # while scan_en is low, but the path still crosses clocks, so it keeps the crossing bound
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups -to [get_clocks out_clk]
    # as above, that scan input has no hold relation with core_clk in this mode
    set_false_path -hold -from $lockups -to [get_clocks out_clk]
}
