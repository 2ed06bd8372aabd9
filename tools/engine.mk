# equivalence of the engine's routed netlist with its RTL, as for bse: scan_en held at 0, the scan
# outputs taken off both sides, taps and fill left out; one clock and a synchronous reset
ENGINE_EQ_DIR := $(abspath $(shell readlink -f build))/bse_engine/eq
ENGINE_EQ_NETLIST := build/bse_engine/final.v
ENGINE_EQ_TOOL_FILES := tools/eqcheck.yaml tools/engine.mk

build/bse_engine/eq/pass: build/bse_engine/eq.hash
	rm -rf $(ENGINE_EQ_DIR) && mkdir -p $(ENGINE_EQ_DIR)/in
	gatesyn ref --top bse_engine --threads $(THREADS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(ENGINE_EQ_DIR)/in/ref.v --findings $(ENGINE_EQ_DIR)/in/ref.findings $(ENGINE_RTL)
	python3 scripts/netlist_for_equivalence.py $(ENGINE_EQ_NETLIST) $(ENGINE_EQ_DIR)/in/net.v --remove-port scan_out \
	    --drop-cell 'TAPCELL_\w+' --drop-cell '(FILLER\w*|DECAP\w+)_ASAP7_75t_\w+'
	cp -r build/bse_engine/stages $(ENGINE_EQ_DIR)/in/stages
	mkdir -p $(ENGINE_EQ_DIR)/in/lib && cp $(EQ_LIBS) $(ENGINE_EQ_DIR)/in/lib/
	sed -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'in/lib/$(notdir $(lib))',)|" -e 's/,]/]/' \
	    -e 's/_top: bse$$/_top: bse_engine/' -e 's/^clock: .*/clock: [clk]/' -e 's/^reset: .*/reset: {rst_n: 0}/' \
	    -e '/^control_rule:/d' tools/eqcheck.yaml > $(ENGINE_EQ_DIR)/job.yaml
	cd $(ENGINE_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status (see $(ENGINE_EQ_DIR)/eqcheck.log)"; exit 1; fi
	touch $@
