# Yellowhammer-BSE: the specification's limits for the four-engine top bse_quad,
# release 3.0: core_clk at 1.6 GHz, half the data clock of DDR5-6400.
kind = "block"
kit = "asap7"
cells = 15000                     # twice the top's own estimate of 7,500 cells (dispatcher, arbiter, FIFO, slices), a ceiling

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.8                 # the top's share of 3% per rail; each engine has 1.2

[routing]
top_layer = "M7"                  # M8 and M9 carry power only

# the memories are inside bse_engine, whose own run adds their power, so each engine
# counts here with that run's power

[timing]
max_delay_ns = 0.625              # crossings and asynchronous inputs, one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream from the abutting front end: 40% of the period outside the block, as at 1.4 GHz
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
# output stream to the DMA across a channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
# scan ports are idle in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
# tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
[[timing.port]]
name = "s_axis_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_block_cycles"     # 6 x 32,768 + 40,000 for a 32 KiB block
max = 236608

[[goal]]
figure = "bench_blocks_in_flight" # four engines coding at once in the workload run
min = 4

[[goal]]
figure = "bench_turnaround_cycles" # header of block k to header of block k + 4: 0.886 GB/s at 1.6 GHz
max = 236608

[[goal]]
figure = "die_area_um2"           # 2.x's frozen outline, kept so that 3.0 takes 2.1's place: die 522.72 x 349.92 um
min = 182909
max = 182911
