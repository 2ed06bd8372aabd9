SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

EQ_DIR := $(REAL_BUILD)/eq
EQ_BUDGET_S := 3600
EQ_LIBS = $(wildcard $(LIB_DIR)/SS/*_RVT_*.lib $(LIB_DIR)/SS/*_LVT_*.lib $(LIB_DIR)/SS/*_SLVT_*.lib) $(MACRO_LIBS)

# reference of the RTL, and the job that proves the last netlist of the flow (routed, with scan)
# against it: scan_en held at 0, the scan outputs taken off both sides, taps and fill left out
EQ_NETLIST := $(BUILD)/final.v

$(BUILD)/eq.hash: $(RTL) $(EQ_NETLIST) tools/eqcheck.yaml tools/tools.mk scripts/netlist_for_equivalence.py FORCE
	$(content_hash)
$(BUILD)/eq/pass: $(BUILD)/eq.hash
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top bse -G ENGINES=$(BSE_ENGINES) --threads $(THREADS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL)
	python3 scripts/netlist_for_equivalence.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --remove-port scan_out --drop-cell 'TAPCELL_\w+' --drop-cell '(FILLER\w*|DECAP\w+)_ASAP7_75t_\w+'
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	mkdir -p $(EQ_DIR)/in/lib && cp $(EQ_LIBS) $(EQ_DIR)/in/lib/
	sed -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'in/lib/$(notdir $(lib))',)|" -e 's/,]/]/' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status (see $(EQ_DIR)/eqcheck.log)"; exit 1; fi
	touch $@

# four-state simulation from an unknown start: no control output unknown after each reset
RESET_CHECK = poppy sim $(RTL) sim/macros/*.v sim/cells/*.v tests/reset_x_tb.sv --top reset_x_tb --seed 1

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
