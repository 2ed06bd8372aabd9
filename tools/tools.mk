SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

EQ_BUDGET_S := 3600
EQ_LIBS = $(wildcard $(LIB_DIR)/SS/*_RVT_*.lib $(LIB_DIR)/SS/*_LVT_*.lib $(LIB_DIR)/SS/*_SLVT_*.lib) $(MACRO_LIBS)

# four-state simulation from an unknown start: no control output unknown after each reset
RESET_CHECK = poppy sim $(QUAD_RTL) sim/macros/*.v sim/cells/*.v tests/reset_x_tb.sv --top reset_x_tb --seed 1

# the quad's bench in the simulator, for the project's own checks of the RTL
BENCH_SIM = poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) $(addprefix -D,$(BENCH_DEFINES))

# scan shift through the stitched chains of a gate netlist, from X with the kit's cell models
# (paths and checks off); the check appends its bench and a copy of the netlist
SCAN_SHIFT_MODELS = $(foreach file,$(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v,-v $(file))
SCAN_SHIFT_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --top scan_shift_tb \
    $(abspath $(wildcard sim/cells/*.v sim/macros/*.v)) $(SCAN_SHIFT_MODELS)

# code-builder unit testbench, one simulation per vector set
BUILDER_UNIT_FILES = rtl/bse_code_builder.sv rtl/bse_sram_256x64.sv rtl/bse_sram_256x32.sv rtl/bse_sram_256x128.sv \
    rtl/bse_sram_128x64.sv sim/macros/*.v tests/unit/builder_tb.sv
BUILDER_UNIT_SIM = poppy sim $(BUILDER_UNIT_FILES) --top builder_tb
-include tools/engine.mk
-include tools/quad.mk
