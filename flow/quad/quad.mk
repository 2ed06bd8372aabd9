QUAD_BUILD := build/bse_quad
QUAD_REAL_BUILD := $(abspath $(shell readlink -f build))/bse_quad
QUAD_FUNC_SDC := constraints/quad_func.sdc
QUAD_SHIFT_SDC := constraints/quad_shift.sdc
QUAD_SYNTH_RTL := rtl/bse_sync.sv rtl/bse_reset_sync.sv rtl/bse_slice.sv rtl/bse_dispatch.sv rtl/bse_out_arbiter.sv \
    rtl/bse_async_fifo.sv rtl/bse_quad.sv
QUAD_FLOW := flow/quad/setup.tcl flow/scan_insert.tcl flow/quad/scan.tcl flow/quad/clock.tcl tools/routing.tcl

# the engine's hand-off views; QUAD_ENGINE_VIEWS can point elsewhere, for a trial of the top
QUAD_ENGINE_VIEWS ?= build/bse_engine/views
QUAD_ENGINE_LEF = $(QUAD_ENGINE_VIEWS)/bse_engine.lef
QUAD_ENGINE_LIB_SS = $(QUAD_ENGINE_VIEWS)/bse_engine_SS.lib
QUAD_ENGINE_LIBS = $(foreach corner,SS TT FF,$(QUAD_ENGINE_VIEWS)/bse_engine_$(corner).lib)
QUAD_ENGINE_GDS = $(QUAD_ENGINE_VIEWS)/bse_engine.gds
QUAD_ENGINE_CHAINS ?= build/bse_engine/scan_chains.txt

QUAD_ENV = QUAD_BUILD=$(QUAD_BUILD) QUAD_LIB_DIR=$(LIB_DIR) QUAD_THREADS=$(THREADS) QUAD_SDC=$(QUAD_FUNC_SDC) \
    QUAD_NETLIST=$(QUAD_BUILD)/synth.v QUAD_ENGINE_VIEWS=$(QUAD_ENGINE_VIEWS) QUAD_ENGINE_CHAINS=$(QUAD_ENGINE_CHAINS)

.PHONY: quad-synth quad-floorplan quad-place quad-spares quad-cts quad-grt quad-route quad-final quad-gds quad-early quad-equivalence quad-signoff \
    quad-clock-report

quad-synth: $(QUAD_BUILD)/synth.v
$(QUAD_BUILD)/synth.hash: $(QUAD_SYNTH_RTL) $(QUAD_FUNC_SDC) $(QUAD_SYNTH_TOOL_FILES) $(QUAD_ENGINE_LIB_SS) $(LIB_DIR)/removed_cells.txt FORCE
	$(content_hash)
$(QUAD_BUILD)/synth.v: $(QUAD_BUILD)/synth.hash
	/usr/bin/time -f 'synthesis: %e s' $(QUAD_SYNTHESIZE) > $(QUAD_BUILD)/synth.log 2>&1 || (tail -20 $(QUAD_BUILD)/synth.log; exit 1)
	@tail -1 $(QUAD_BUILD)/synth.log
	python3 scripts/audit_cells.py $@ --lib $(LIB_DIR) | tee $(QUAD_BUILD)/synth_audit.txt

quad-floorplan: $(QUAD_BUILD)/floorplan.def
$(QUAD_BUILD)/floorplan.hash: $(QUAD_BUILD)/synth.v $(QUAD_FLOW) $(QUAD_ENGINE_LEF) $(QUAD_ENGINE_LIB_SS) flow/quad/floorplan.tcl flow/quad/pins.tcl flow/quad/pdn.tcl FORCE
	$(content_hash)
$(QUAD_BUILD)/floorplan.def: $(QUAD_BUILD)/floorplan.hash
	$(QUAD_ENV) /usr/bin/time -f 'floorplan: %e s' $(LAYOUT) flow/quad/floorplan.tcl > $(QUAD_BUILD)/floorplan.log 2>&1 || (tail -20 $(QUAD_BUILD)/floorplan.log; exit 1)
	@grep -E '^(outline|utilization|scan):' $(QUAD_BUILD)/floorplan.log; tail -1 $(QUAD_BUILD)/floorplan.log

quad-place: $(QUAD_BUILD)/placed.png
$(QUAD_BUILD)/place.hash: $(QUAD_BUILD)/floorplan.def $(QUAD_FLOW) $(QUAD_ENGINE_CHAINS) flow/quad/place.tcl FORCE
	$(content_hash)
$(QUAD_BUILD)/placed.def: $(QUAD_BUILD)/place.hash
	$(QUAD_ENV) /usr/bin/time -f 'placement: %e s' $(LAYOUT) flow/quad/place.tcl > $(QUAD_BUILD)/place.log 2>&1 || (tail -20 $(QUAD_BUILD)/place.log; exit 1)
	@grep -E '^(scan:|region|wns|tns|worst|Design area)|Final overflow' $(QUAD_BUILD)/place.log; tail -1 $(QUAD_BUILD)/place.log
$(QUAD_BUILD)/placed.v: $(QUAD_BUILD)/placed.def ;
$(QUAD_BUILD)/placed.png: $(QUAD_BUILD)/placed.def flow/quad/picture.tcl
	cd $(QUAD_BUILD) && QT_QPA_PLATFORM=offscreen QUAD_LIB_DIR=$(abspath $(LIB_DIR)) QUAD_ENGINE_VIEWS=$(abspath $(QUAD_ENGINE_VIEWS)) \
	    QUAD_PICTURE_DEF=placed.def QUAD_PICTURE=$(QUAD_REAL_BUILD)/placed.png QUAD_PICTURE_RESOLUTION=0.4 QUAD_PICTURE_LAYERS="M9" \
	    openroad -no_init $(abspath flow/quad/picture.tcl) > picture.log 2>&1
	@test -s $@ || (tail -5 $(QUAD_BUILD)/picture.log; exit 1)

# clock tree, global route, detailed route and the routed repair, each from the last one's database
define quad_stage
quad-$(1): $(QUAD_BUILD)/$(2).def
$(QUAD_BUILD)/$(2).hash: $(QUAD_BUILD)/$(3).def $(QUAD_FLOW) $(QUAD_ENGINE_LIBS) flow/quad/$(4).tcl $(QUAD_FUNC_SDC) FORCE
	$$(content_hash)
$(QUAD_BUILD)/$(2).def: $(QUAD_BUILD)/$(2).hash
	$$(QUAD_ENV) /usr/bin/time -f '$(2): %e s' $$(LAYOUT) flow/quad/$(4).tcl > $(QUAD_BUILD)/$(2).log 2>&1 || (tail -20 $(QUAD_BUILD)/$(2).log; exit 1)
	@grep -E '^(wns|tns|worst|Design area|route faults|wiring faults|spares: [0-9])' $(QUAD_BUILD)/$(2).log; tail -1 $(QUAD_BUILD)/$(2).log
endef
$(eval $(call quad_stage,spares,spared,placed,spares))
$(QUAD_BUILD)/spared.hash: flow/spares.tcl
$(eval $(call quad_stage,cts,cts,spared,cts))
$(eval $(call quad_stage,grt,grt,cts,grt))
$(eval $(call quad_stage,route,routed,grt,route))
$(eval $(call quad_stage,final,final,routed,eco))
$(QUAD_BUILD)/final.v: $(QUAD_BUILD)/final.def ;

# the GDS: standard cells from the platform's layouts, the engines from their own GDS, which holds
# the memories as empty cells
QUAD_CELL_LEFS := $(LIB_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(LIB_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
quad-gds: $(QUAD_BUILD)/final.gds
$(QUAD_BUILD)/final.gds: $(QUAD_BUILD)/final.def $(QUAD_ENGINE_LEF) $(QUAD_ENGINE_GDS) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --technology $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(QUAD_CELL_LEFS) $(QUAD_ENGINE_LEF) --gds $(CELL_GDS) $(QUAD_ENGINE_GDS) --join-copies --out $@ > $(QUAD_BUILD)/gds.log 2>&1 || (tail -20 $(QUAD_BUILD)/gds.log; exit 1)
	@tail -1 $(QUAD_BUILD)/gds.log

quad-early: $(QUAD_BUILD)/placed.def
	signoff run signoff/bse_quad.toml --early $< --out build/signoff/bse_quad_early

quad-equivalence: $(QUAD_BUILD)/eq/pass
$(QUAD_BUILD)/eq.hash: $(QUAD_SYNTH_RTL) $(QUAD_BUILD)/final.v $(QUAD_ENGINE_LIB_SS) $(QUAD_EQ_TOOL_FILES) scripts/netlist_for_equivalence.py FORCE
	$(content_hash)

# the whole sign-off run of the routed top, after the engine's own
quad-signoff: $(QUAD_BUILD)/final.gds
	signoff run signoff/bse_quad.toml --out build/signoff/bse_quad -j 4

# clock arrival at every register clock pin of the final layout, at SS and FF, the engines' with
# their own insertion
quad-clock-report: $(QUAD_BUILD)/clock_arrivals.txt
$(QUAD_BUILD)/clock_arrivals.txt: $(QUAD_BUILD)/final.def flow/quad/clock_report.tcl $(QUAD_FLOW) $(QUAD_ENGINE_LIBS) $(QUAD_FUNC_SDC)
	$(QUAD_ENV) QUAD_CLOCK_DESIGN=$(QUAD_BUILD)/final.odb QUAD_CLOCK_REPORT=$@ $(LAYOUT) flow/quad/clock_report.tcl > $(QUAD_BUILD)/clock_report.log 2>&1 \
	    || (tail -20 $(QUAD_BUILD)/clock_report.log; exit 1)

# hand-off views, each layout session on its own: the merged GDS, the abstract and both netlists, the
# constraints of each mode resolved, the timing model and parasitics of each corner, and the cell audit
# of the top alone and of all levels with each engine counted by its own netlist
QUAD_VIEWS := $(QUAD_BUILD)/views
QUAD_VIEW_MODES := func shift
QUAD_VIEW_CORNERS := SS TT FF
QUAD_VIEW_FILES := bse_quad.gds bse_quad.lef bse_quad.v bse_quad_lvs.v $(foreach mode,$(QUAD_VIEW_MODES),bse_quad_$(mode).sdc) \
    $(foreach corner,$(QUAD_VIEW_CORNERS),bse_quad_$(corner).lib bse_quad_$(corner).spef) cell_audit.txt cell_audit_all_levels.txt
QUAD_VIEW_INPUTS := $(QUAD_BUILD)/final.def flow/quad/views.tcl $(QUAD_FLOW) $(QUAD_ENGINE_LEF) $(QUAD_ENGINE_LIBS)

.PHONY: quad-views
quad-views: $(QUAD_VIEWS)/MANIFEST

$(QUAD_VIEWS)/bse_quad.gds: $(QUAD_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(QUAD_VIEWS)/bse_quad.lef $(QUAD_VIEWS)/bse_quad.v $(QUAD_VIEWS)/bse_quad_lvs.v &: $(QUAD_VIEW_INPUTS) flow/quad/pins.tcl
	$(QUAD_ENV) QUAD_VIEW=abstract $(LAYOUT) flow/quad/views.tcl > $(QUAD_BUILD)/views_abstract.log 2>&1 \
	    || (tail -20 $(QUAD_BUILD)/views_abstract.log; exit 1)

$(QUAD_VIEWS)/bse_quad_%.sdc: constraints/quad_%.sdc $(QUAD_VIEW_INPUTS)
	$(QUAD_ENV) QUAD_VIEW=$* QUAD_SDC=$< $(LAYOUT) flow/quad/views.tcl > $(QUAD_BUILD)/views_$*.log 2>&1 \
	    || (tail -20 $(QUAD_BUILD)/views_$*.log; exit 1)

$(QUAD_VIEWS)/bse_quad_%.lib $(QUAD_VIEWS)/bse_quad_%.spef: $(QUAD_VIEW_INPUTS) $(QUAD_FUNC_SDC)
	$(QUAD_ENV) QUAD_VIEW=$* $(LAYOUT) flow/quad/views.tcl > $(QUAD_BUILD)/views_$*.log 2>&1 \
	    || (tail -20 $(QUAD_BUILD)/views_$*.log; exit 1)

$(QUAD_VIEWS)/cell_audit.txt: $(QUAD_VIEWS)/bse_quad_lvs.v scripts/audit_cells.py $(LIB_DIR)/removed_cells.txt
	python3 scripts/audit_cells.py $< --lib $(LIB_DIR) --report $@.new
	@mv $@.new $@

$(QUAD_VIEWS)/cell_audit_all_levels.txt: $(QUAD_VIEWS)/bse_quad_lvs.v $(QUAD_ENGINE_VIEWS)/bse_engine_lvs.v scripts/audit_cells.py \
    $(LIB_DIR)/removed_cells.txt
	python3 scripts/audit_cells.py $< --block bse_engine=$(QUAD_ENGINE_VIEWS)/bse_engine_lvs.v --lib $(LIB_DIR) --report $@.new
	@mv $@.new $@

# checksums of the views and the commit they were built from, renewed on every call
$(QUAD_VIEWS)/MANIFEST: $(addprefix $(QUAD_VIEWS)/,$(QUAD_VIEW_FILES)) FORCE
	@{ echo "commit $$(git rev-parse HEAD)"; \
	    if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	    cd $(QUAD_VIEWS) && sha256sum $(QUAD_VIEW_FILES); } > $@.new
	@mv $@.new $@
	@head -2 $@

# the abstract and the models are also committed under views/, as copies of the built ones
QUAD_COMMITTED_VIEWS := bse_quad.lef $(foreach corner,$(QUAD_VIEW_CORNERS),bse_quad_$(corner).lib)
.PHONY: quad-commit-views
quad-commit-views: quad-views
	@mkdir -p views
	cp $(addprefix $(QUAD_VIEWS)/,$(QUAD_COMMITTED_VIEWS)) views/
