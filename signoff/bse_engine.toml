include = "signoff/bse_engine.limits.toml"
design = "designs/bse_engine.json"

[files]
synth = "build/bse_engine/synth.v"
def = "build/bse_engine/final.def"
gds = "build/bse_engine/final.gds"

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
sdc = ["constraints/engine_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement"

[[allow]]
what = "unread_input"
names = ["start_length"]
reason = "the dispatcher counts a block's bytes and marks the last, so the engine never reads the length; bse_quad ties it low"

# port budgets: the top side of each pin is a slice register or the reset register, within about 30 um
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 40.0]
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 45.0]
# tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the committed abstract and models against the ones just built
[[rebuilt]]
committed = "views/bse_engine.lef"
built = "build/bse_engine/views/bse_engine.lef"
[[rebuilt]]
committed = "views/bse_engine_SS.lib"
built = "build/bse_engine/views/bse_engine_SS.lib"
[[rebuilt]]
committed = "views/bse_engine_TT.lib"
built = "build/bse_engine/views/bse_engine_TT.lib"
[[rebuilt]]
committed = "views/bse_engine_FF.lib"
built = "build/bse_engine/views/bse_engine_FF.lib"
