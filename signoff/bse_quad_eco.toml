include = "signoff/bse_quad.limits.toml"
design = "designs/bse_quad_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# 2.0's routed top is the start: everything but the cells that the ECO adds or removes is kept
[frozen]
start = "build/bse_quad/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates replaced by a gate of one more input or another function on the same nets
  "_09490_",             # s_axis_tready's admission term takes header_only_offered (AND3 to AND4)
  "_15840_",             # config_offered's next state takes the free-entry term (AND3 to AND4)
  "_12448_",             # entry bit 8's data marks header-only entries too (NOR2 to OAI21)
  "remap1921",           # entry 6's own push term takes header-only packets (NOR2 to OAI21)
  # new registers on the core_clk tree, each a scan flop in the chain of the register beside it
  "u_dispatch.header_only_offered$_SDFF_PP0_",
  "u_dispatch.order_entry[*][9]$_DFFE_PP_",
  "u_dispatch.order_entry[*][10]$_DFFE_PP_",
]
reason = "the functional ECO of release 2.1 (specification, Functional ECO): header-only packets, the input hang after a beat with tuser inside a packet, and admission while the order queue is full"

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
# (2.0's fault, planted in the patched copy, since the ECO's patches do not apply over it without fuzz)
# and every block's time, and only the turnaround shows it; the workload run fails on it
[[fault]]
patch = "eco/faults/hold_block4.patch"
fails = "bench"

# 2.1's committed abstract and models against the ones just built
[[rebuilt]]
committed = "views/2.1/bse_quad.lef"
built = "build/eco/views/bse_quad.lef"
[[rebuilt]]
committed = "views/2.1/bse_quad_SS.lib"
built = "build/eco/views/bse_quad_SS.lib"
[[rebuilt]]
committed = "views/2.1/bse_quad_TT.lib"
built = "build/eco/views/bse_quad_TT.lib"
[[rebuilt]]
committed = "views/2.1/bse_quad_FF.lib"
built = "build/eco/views/bse_quad_FF.lib"

# what the ECO changes, bounded at the ECO's own count (eco/layout.tcl writes it): 70 cells added, of
# which 17 registers; 4 gates replaced; 142 nets edited and 5 more moved by the router, with the nets
# that now cross the strip's centre from the dispatcher to the arbiter among them
[[goal]]
figure = "cells_added"
max = 70
[[goal]]
figure = "cells_removed"
max = 4
[[goal]]
figure = "nets_rerouted"
max = 147
