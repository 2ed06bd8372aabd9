include = "signoff/bse_quad.limits.toml"
design = "designs/bse_quad.json"

[files]
synth = "build/bse_quad/synth.v"
def = "build/bse_quad/final.def"
gds = "build/bse_quad/final.gds"

[[macro]]
name = "bse_engine"
lef = "build/bse_engine/views/bse_engine.lef"
gds = "build/bse_engine/views/bse_engine.gds"
lib = { slow = "build/bse_engine/views/bse_engine_SS.lib", typical = "build/bse_engine/views/bse_engine_TT.lib", fast = "build/bse_engine/views/bse_engine_FF.lib" }

# the engines' memories
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[platform]
lef = [
  "build/lib/lef/asap7_tech_1x_201209.lef",
  "build/lib/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/lib/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/lib/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
lib = ["build/lib/SS/*.lib"]
[[corner]]
name = "TT"
lib = ["build/lib/TT/*.lib"]
[[corner]]
name = "FF"
lib = ["build/lib/FF/*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/quad_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/quad_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "bse_engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the chains rewire the engines' scan inputs, which the RTL ties low and each engine reads only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain enters or leaves an engine, and where the last chain passes from core_clk to out_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.write_request*", "u_fifo.delivered_gray*", "u_fifo.read_pending*", "u_fifo.read_ack*"]
reason = "Gray-coded FIFO pointers and the clear handshake flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage*"]
reason = "FIFO words, read on out_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "out_rst_n"]
modes = ["shift"]
reason = "asynchronous reset inputs, held inactive by the tester while the chains shift"

# a dispatcher that holds block 4 until block 3's status word has left keeps four blocks in flight
# and every block's time, and only the turnaround shows it; the workload run fails on it
[[fault]]
patch = "tests/faults/hold_block4.patch"
fails = "bench"

# a room flag without the handshake of its own cycle misses the beat accepted as it is formed, so a
# waiting configuration or header-only beat can take an entry that is already spoken for; the
# edges run with the headers_busy phase fails on it
[[fault]]
patch = "tests/faults/room_without_ready.patch"
fails = "bench"

# an input buffer whose ready rises with two places still full takes a beat it has no place for, so
# the pin register is loaded while full; every bench run fails on it, first on the assertion
[[fault]]
patch = "tests/faults/buffer_room_3.patch"
fails = "bench"

# a head register that reloads the popped slot hands the arbiter a stale entry; every bench run fails
# on it, first on the assertion
[[fault]]
patch = "tests/faults/stale_head.patch"
fails = "bench"

# the committed abstract and models against the ones just built
[[rebuilt]]
committed = "views/bse_quad.lef"
built = "build/bse_quad/views/bse_quad.lef"
[[rebuilt]]
committed = "views/bse_quad_SS.lib"
built = "build/bse_quad/views/bse_quad_SS.lib"
[[rebuilt]]
committed = "views/bse_quad_TT.lib"
built = "build/bse_quad/views/bse_quad_TT.lib"
[[rebuilt]]
committed = "views/bse_quad_FF.lib"
built = "build/bse_quad/views/bse_quad_FF.lib"
