ENGINE_BUILD := build/bse_engine
ENGINE_REAL_BUILD := $(abspath $(shell readlink -f build))/bse_engine
ENGINE_DESIGN := designs/bse_engine.json
ENGINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ENGINE_DESIGN)"))["files"]))')
ENGINE_SDC := constraints/engine_func.sdc
ENGINE_SETUP := flow/engine/setup.tcl flow/scan_insert.tcl tools/routing.tcl

# the engine's settings for synthesis and layout, given to each command alone so that bse's exports stand
ENGINE_ENV = BSE_TOP=bse_engine BSE_ENGINES= BSE_RTL="$(ENGINE_RTL)" BSE_LIB_DIR=$(LIB_DIR) BSE_MACRO_LIBS="$(MACRO_LIBS)" \
    BSE_SDC=$(ENGINE_SDC) BSE_OUT=$(ENGINE_BUILD) BSE_BUILD=$(ENGINE_BUILD) BSE_NETLIST=$(ENGINE_BUILD)/synth.v \
    BSE_THREADS=$(THREADS)

.PHONY: engine-synth engine-floorplan engine-place engine-spares engine-cts engine-grt engine-route engine-final engine-gds engine-views \
    engine-equivalence engine-early engine-check engine-congestion-map engine-trial-views

engine-synth: $(ENGINE_BUILD)/synth.v
$(ENGINE_BUILD)/synth.hash: $(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_TOOL_FILES) $(LIB_DIR)/removed_cells.txt FORCE
	$(content_hash)
$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/synth.hash
	$(ENGINE_ENV) /usr/bin/time -f 'synthesis: %e s' $(SYNTHESIZE) > $(ENGINE_BUILD)/synth.log 2>&1 || (tail -20 $(ENGINE_BUILD)/synth.log; exit 1)
	@tail -1 $(ENGINE_BUILD)/synth.log
	python3 scripts/audit_cells.py $@ --lib $(LIB_DIR) | tee $(ENGINE_BUILD)/synth_audit.txt

engine-floorplan: $(ENGINE_BUILD)/floorplan.def
$(ENGINE_BUILD)/floorplan.hash: $(ENGINE_BUILD)/synth.v $(ENGINE_SETUP) flow/engine/scan.tcl flow/engine/floorplan.tcl \
    flow/engine/pins.tcl flow/engine/pdn.tcl FORCE
	$(content_hash)
$(ENGINE_BUILD)/floorplan.def: $(ENGINE_BUILD)/floorplan.hash
	$(ENGINE_ENV) /usr/bin/time -f 'floorplan: %e s' $(LAYOUT) flow/engine/floorplan.tcl > $(ENGINE_BUILD)/floorplan.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/floorplan.log; exit 1)
	@grep -E '^(outline|utilization|pins|scan):' $(ENGINE_BUILD)/floorplan.log; tail -1 $(ENGINE_BUILD)/floorplan.log

engine-place: $(ENGINE_BUILD)/placed.png
$(ENGINE_BUILD)/place.hash: $(ENGINE_BUILD)/floorplan.def $(ENGINE_SETUP) flow/engine/scan.tcl flow/engine/place.tcl FORCE
	$(content_hash)
$(ENGINE_BUILD)/placed.def: $(ENGINE_BUILD)/place.hash
	$(ENGINE_ENV) /usr/bin/time -f 'placement: %e s' $(LAYOUT) flow/engine/place.tcl > $(ENGINE_BUILD)/place.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/place.log; exit 1)
	@grep -E '^(scan:|wns|tns|worst|Design area)|Final overflow' $(ENGINE_BUILD)/place.log; tail -1 $(ENGINE_BUILD)/place.log
$(ENGINE_BUILD)/placed.png: $(ENGINE_BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BSE_LIB_DIR=$(LIB_DIR) BSE_PICTURE_DEF=$< BSE_PICTURE=$(ENGINE_REAL_BUILD)/placed.png \
	    BSE_PICTURE_RESOLUTION=0.2 openroad -no_init flow/picture.tcl > $(ENGINE_BUILD)/picture.log 2>&1
	@test -s $@ || (tail -5 $(ENGINE_BUILD)/picture.log; exit 1)

# clock tree, global route, detailed route and the routed repair, each from the last one's database
define engine_stage
engine-$(1): $(ENGINE_BUILD)/$(2).def
$(ENGINE_BUILD)/$(2).hash: $(ENGINE_BUILD)/$(3).def $(ENGINE_SETUP) flow/engine/$(4).tcl $(ENGINE_SDC) FORCE
	$$(content_hash)
$(ENGINE_BUILD)/$(2).def: $(ENGINE_BUILD)/$(2).hash
	$$(ENGINE_ENV) /usr/bin/time -f '$(1): %e s' $$(LAYOUT) flow/engine/$(4).tcl > $(ENGINE_BUILD)/$(2).log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/$(2).log; exit 1)
	@grep -E '^(wns|tns|worst|Design area|route faults|wiring faults|spares: [0-9])' $(ENGINE_BUILD)/$(2).log; tail -1 $(ENGINE_BUILD)/$(2).log
endef
$(eval $(call engine_stage,spares,spared,placed,spares))
$(ENGINE_BUILD)/spared.hash: flow/spares.tcl
$(eval $(call engine_stage,cts,cts,spared,cts))
$(eval $(call engine_stage,grt,grt,cts,grt))
$(eval $(call engine_stage,route,routed,grt,route))
$(eval $(call engine_stage,final,final,routed,eco))
$(ENGINE_BUILD)/final.v $(ENGINE_BUILD)/final.odb: $(ENGINE_BUILD)/final.def ;

# the global route's demand a gcell, with the edges over the routing reserve in red
engine-congestion-map: $(ENGINE_BUILD)/grt.def
	python3 scripts/congestion_map.py --def $< --guides $(ENGINE_BUILD)/grt.guide --report $(ENGINE_BUILD)/congestion.rpt \
	    --lef $(MACRO_LEFS) --out $(ENGINE_BUILD)/congestion.png

# the GDS: standard cells from the platform's layouts, memories as empty cells
engine-gds: $(ENGINE_BUILD)/final.gds
$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --technology $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --out $@ > $(ENGINE_BUILD)/gds.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/gds.log; exit 1)
	@tail -1 $(ENGINE_BUILD)/gds.log

# hand-off views, each layout session on its own: the abstract and both netlists, then the timing
# model and parasitics of each corner
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_VIEW_CORNERS := SS TT FF
ENGINE_VIEW_MODES := func shift
ENGINE_VIEW_FILES := bse_engine.gds bse_engine.lef bse_engine.v bse_engine_lvs.v \
    $(foreach mode,$(ENGINE_VIEW_MODES),bse_engine_$(mode).sdc) \
    $(foreach corner,$(ENGINE_VIEW_CORNERS),bse_engine_$(corner).lib bse_engine_$(corner).spef) cell_audit.txt
ENGINE_VIEW_INPUTS := $(ENGINE_BUILD)/final.def flow/engine/views.tcl $(ENGINE_SETUP)

engine-views: $(ENGINE_VIEWS)/MANIFEST

$(ENGINE_VIEWS)/bse_engine.gds: $(ENGINE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ENGINE_VIEWS)/bse_engine.lef $(ENGINE_VIEWS)/bse_engine.v $(ENGINE_VIEWS)/bse_engine_lvs.v &: $(ENGINE_VIEW_INPUTS) flow/engine/pins.tcl
	$(ENGINE_ENV) BSE_VIEW=abstract $(LAYOUT) flow/engine/views.tcl > $(ENGINE_BUILD)/views_abstract.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/views_abstract.log; exit 1)

$(ENGINE_VIEWS)/bse_engine_%.lib $(ENGINE_VIEWS)/bse_engine_%.spef: $(ENGINE_VIEW_INPUTS) $(ENGINE_SDC)
	$(ENGINE_ENV) BSE_VIEW=$* $(LAYOUT) flow/engine/views.tcl > $(ENGINE_BUILD)/views_$*.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/views_$*.log; exit 1)

$(ENGINE_VIEWS)/bse_engine_%.sdc: constraints/engine_%.sdc $(ENGINE_VIEW_INPUTS)
	$(ENGINE_ENV) BSE_VIEW=$* BSE_SDC=$< $(LAYOUT) flow/engine/views.tcl > $(ENGINE_BUILD)/views_$*.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/views_$*.log; exit 1)

$(ENGINE_VIEWS)/cell_audit.txt: $(ENGINE_VIEWS)/bse_engine_lvs.v scripts/audit_cells.py $(LIB_DIR)/removed_cells.txt
	python3 scripts/audit_cells.py $< --lib $(LIB_DIR) --report $@.new
	@mv $@.new $@

# checksums of the views and the commit they were built from, renewed on every call
$(ENGINE_VIEWS)/MANIFEST: $(addprefix $(ENGINE_VIEWS)/,$(ENGINE_VIEW_FILES)) FORCE
	@{ echo "commit $$(git rev-parse HEAD)"; \
	    if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	    cd $(ENGINE_VIEWS) && sha256sum $(ENGINE_VIEW_FILES); } > $@.new
	@mv $@.new $@
	@head -2 $@

# views of the trial placement, ideal clocks and estimated wires, for the top's first floorplan
engine-trial-views: $(ENGINE_BUILD)/placed.def flow/engine/views.tcl $(ENGINE_SETUP)
	@mkdir -p $(ENGINE_VIEWS)
	$(ENGINE_ENV) BSE_VIEW=abstract BSE_VIEW_STAGE=placed $(LAYOUT) flow/engine/views.tcl > $(ENGINE_BUILD)/views_trial_abstract.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/views_trial_abstract.log; exit 1)
	$(ENGINE_ENV) BSE_VIEW=SS BSE_VIEW_STAGE=placed $(LAYOUT) flow/engine/views.tcl > $(ENGINE_BUILD)/views_trial_SS.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/views_trial_SS.log; exit 1)

engine-early: $(ENGINE_BUILD)/placed.def
	signoff run signoff/bse_engine.toml --early $< --out build/signoff/bse_engine_early

# the equivalence proof of the routed netlist; its job is in the tools' make include
engine-equivalence: $(ENGINE_BUILD)/eq/pass
$(ENGINE_BUILD)/eq.hash: $(ENGINE_RTL) $(ENGINE_BUILD)/final.v $(ENGINE_EQ_TOOL_FILES) scripts/netlist_for_equivalence.py FORCE
	$(content_hash)

# clock insertion at the register and macro clock pins of the final layout, at SS and FF, from the views' parasitics
$(ENGINE_BUILD)/clock_insertion.txt: $(ENGINE_BUILD)/final.def flow/engine/clock_report.tcl $(ENGINE_SETUP) $(ENGINE_SDC) \
    $(ENGINE_VIEWS)/bse_engine_SS.spef $(ENGINE_VIEWS)/bse_engine_FF.spef
	$(ENGINE_ENV) $(LAYOUT) flow/engine/clock_report.tcl > $(ENGINE_BUILD)/clock_report.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/clock_report.log; exit 1)
	@cat $@

# frame, pins, supply pins, scan chains and spare groups of the final layout; every check runs and any fails the target
engine-check: $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v $(ENGINE_VIEWS)/bse_engine.lef scripts/engine_check.py
	@status=0; \
	python3 scripts/engine_check.py frame --def $(ENGINE_BUILD)/final.def --lef $(ENGINE_VIEWS)/bse_engine.lef \
	    --pins flow/engine/pins.tcl || status=1; \
	python3 scripts/engine_check.py scan --chains $(ENGINE_BUILD)/scan_chains.txt --netlist $(ENGINE_BUILD)/final.v || status=1; \
	python3 scripts/check_spares.py --def $(ENGINE_BUILD)/final.def --netlist $(ENGINE_BUILD)/final.v \
	    --setup flow/engine/setup.tcl --spares flow/spares.tcl || status=1; \
	exit $$status

# the abstract and the models are also committed under views/, as copies of the built ones
ENGINE_COMMITTED_VIEWS := bse_engine.lef $(foreach corner,$(ENGINE_VIEW_CORNERS),bse_engine_$(corner).lib)
.PHONY: engine-commit-views
engine-commit-views: engine-views
	@mkdir -p views
	cp $(addprefix $(ENGINE_VIEWS)/,$(ENGINE_COMMITTED_VIEWS)) views/
