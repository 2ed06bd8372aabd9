SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

EQ_DIR := $(REAL_BUILD)/eq
EQ_BUDGET_S := 3600
EQ_LIBS = $(wildcard $(LIB_DIR)/SS/*_RVT_*.lib $(LIB_DIR)/SS/*_LVT_*.lib) $(MACRO_LIBS)

# reference of the RTL, and the job that proves the synthesized netlist against it
$(BUILD)/eq.hash: $(RTL) $(BUILD)/synth.v tools/eqcheck.yaml tools/tools.mk FORCE
	$(content_hash)
$(BUILD)/eq/pass: $(BUILD)/eq.hash
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top bse -G ENGINES=$(BSE_ENGINES) --threads $(THREADS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL)
	cp $(BUILD)/synth.v $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	mkdir -p $(EQ_DIR)/in/lib && cp $(EQ_LIBS) $(EQ_DIR)/in/lib/
	sed -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'in/lib/$(notdir $(lib))',)|" -e 's/,]/]/' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status (see $(EQ_DIR)/eqcheck.log)"; exit 1; fi
	touch $@
