# equivalence of the ECO's netlist with the patched RTL, as for the quad's top: the engines compared at
# their pins, scan_en held at 0, the scan outputs taken off and the engines' scan inputs tied low again
ECO_EQ_NETLIST ?= $(ECO_BUILD)/final.v
ECO_EQ_DIR := $(abspath $(shell readlink -f $(dir $(ECO_BUILD))))/$(notdir $(ECO_BUILD))/eq
ECO_EQ_TOOL_FILES := tools/eqcheck.yaml tools/eco.mk

$(ECO_BUILD)/eq/pass: $(ECO_BUILD)/eq.hash
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top bse_quad --threads $(THREADS) $(foreach lib,$(QUAD_EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/ref.findings $(ECO_SYNTH_RTL)
	python3 scripts/netlist_for_equivalence.py $(ECO_EQ_NETLIST) $(ECO_EQ_DIR)/in/net.v --remove-port scan_out \
	    --drop-cell 'TAPCELL_\w+' --drop-cell '(FILLER\w*|DECAP\w+)_ASAP7_75t_\w+' --tie-low bse_engine.scan_in
	cp -r $(ECO_BUILD)/stages $(ECO_EQ_DIR)/in/stages
	mkdir -p $(ECO_EQ_DIR)/in/lib && cp $(QUAD_EQ_LIBS) $(ECO_EQ_DIR)/in/lib/
	sed -e 's/_top: bse$$/_top: bse_quad/' -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' \
	    -e "s|@LIBS@|$(foreach lib,$(QUAD_EQ_LIBS),'in/lib/$(notdir $(lib))',)|" -e 's/,]/]/' tools/eqcheck.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status (see $(ECO_EQ_DIR)/eqcheck.log)"; exit 1; fi
	touch $@
