# Yellowhammer-BSE: the specification's limits for the engine partition bse_engine,
# hardened once and placed four times in bse_quad; release 3.0, core_clk at 1.6 GHz.
kind = "block"
kit = "asap7"
cells = 78000                     # twice the engine's 38,854 synthesized cells at release 1.1, a ceiling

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
ir_drop_pct = 1.2                 # the engine's share of 3% per rail; bse_quad's own grid has 1.8

[routing]
top_layer = "M7"                  # M8 and M9 belong to the top's power grid

[power]
# the specification's figures at 1.4 GHz (2.5, 1.5 and 1.2 mW) scaled by 1.6 / 1.4 and rounded up
macro_mw.fakeram7_2048x39 = 2.9
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_256x32 = 1.4
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram_256x64 = 1.4

[timing]
max_delay_ns = 0.625

# the engine has one clock, core_clk of the top, on its clk pin
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]


[[goal]]
figure = "die_area_um2"           # frame frozen with release 3.0's RTL: die 129.60 x 312.12 um, as in 2.x
min = 40450
max = 40452
