# synthesis of the quad's top alone: each engine is a cell of its SS model and keeps its pins, so
# none of its logic enters the top's netlist
QUAD_SYNTH_LIBS = $(sort $(wildcard $(LIB_DIR)/SS/asap7sc7p5t_*_RVT_SS_*.lib)) $(sort $(wildcard $(LIB_DIR)/SS/asap7sc7p5t_*_LVT_SS_*.lib))
QUAD_SYNTH_TOOL_FILES := tools/quad.mk
QUAD_SYNTHESIZE = gatesyn -e 'set_thread_count $(THREADS)' \
    $(foreach lib,$(QUAD_SYNTH_LIBS) $(QUAD_ENGINE_LIB_SS),'read_liberty $(lib)') \
    'set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*}' \
    'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
    'read_rtl -top bse_quad $(QUAD_SYNTH_RTL)' 'link_design bse_quad' \
    'read_sdc -read_dir /opt/signoff $(QUAD_FUNC_SDC)' \
    'synthesize -stages $(QUAD_BUILD)/stages' \
    'write_netlist $(QUAD_BUILD)/synth.v' \
    'report_cell_usage > $(QUAD_BUILD)/synth_cells.rpt' \
    'report_design_area > $(QUAD_BUILD)/synth_area.rpt' \
    'report_checks -path_count 20 > $(QUAD_BUILD)/synth_timing.rpt' \
    'report_wns > $(QUAD_BUILD)/synth_wns.rpt' 'report_tns >> $(QUAD_BUILD)/synth_wns.rpt' \
    'write_register_record $(QUAD_BUILD)/synth_registers.tsv'

# equivalence of the top's final netlist with its RTL, the engines compared at their pins: scan_en
# held at 0 and the scan outputs taken off as for bse. The engines' scan inputs are tied low again in
# the netlist's copy, as the RTL ties them, because the engine reads them only with scan_en high.
QUAD_EQ_DIR := $(abspath $(shell readlink -f build))/bse_quad/eq
QUAD_EQ_LIBS = $(wildcard $(LIB_DIR)/SS/*_RVT_*.lib $(LIB_DIR)/SS/*_LVT_*.lib $(LIB_DIR)/SS/*_SLVT_*.lib) $(QUAD_ENGINE_LIB_SS)
QUAD_EQ_TOOL_FILES := tools/eqcheck.yaml tools/quad.mk

# the job's inputs are hashed in the flow's make file, which is read after this one
build/bse_quad/eq/pass: build/bse_quad/eq.hash
	rm -rf $(QUAD_EQ_DIR) && mkdir -p $(QUAD_EQ_DIR)/in
	gatesyn ref --top bse_quad --threads $(THREADS) $(foreach lib,$(QUAD_EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(QUAD_EQ_DIR)/in/ref.v --findings $(QUAD_EQ_DIR)/in/ref.findings $(QUAD_SYNTH_RTL)
	python3 scripts/netlist_for_equivalence.py $(QUAD_BUILD)/final.v $(QUAD_EQ_DIR)/in/net.v --remove-port scan_out \
	    --drop-cell 'TAPCELL_\w+' --drop-cell '(FILLER\w*|DECAP\w+)_ASAP7_75t_\w+' --tie-low bse_engine.scan_in
	cp -r $(QUAD_BUILD)/stages $(QUAD_EQ_DIR)/in/stages
	mkdir -p $(QUAD_EQ_DIR)/in/lib && cp $(QUAD_EQ_LIBS) $(QUAD_EQ_DIR)/in/lib/
	sed -e 's/_top: bse$$/_top: bse_quad/' -e 's/@THREADS@/$(THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET_S)/' \
	    -e "s|@LIBS@|$(foreach lib,$(QUAD_EQ_LIBS),'in/lib/$(notdir $(lib))',)|" -e 's/,]/]/' tools/eqcheck.yaml > $(QUAD_EQ_DIR)/job.yaml
	cd $(QUAD_EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status (see $(QUAD_EQ_DIR)/eqcheck.log)"; exit 1; fi
	touch $@
