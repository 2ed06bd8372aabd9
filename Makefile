BUILD := build/bse
REAL_BUILD := $(abspath $(shell readlink -f build))/bse
LIB_DIR := build/lib
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
PLATFORM := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/func.sdc
FLOW_SETUP := flow/setup.tcl flow/scan_insert.tcl tools/routing.tcl

.DEFAULT_GOAL := all

include tools/tools.mk

export FLOW_HOME
export BSE_TOP := bse
export BSE_ENGINES := 2
export BSE_RTL := $(RTL)
export BSE_LIB_DIR := $(LIB_DIR)
export BSE_MACRO_LIBS := $(MACRO_LIBS)
export BSE_SDC := $(SDC)
export BSE_OUT := $(BUILD)
export BSE_BUILD := $(BUILD)
export BSE_NETLIST := $(BUILD)/synth.v
export BSE_THREADS := $(THREADS)

.PHONY: unit-counts unit-builder all lib synth floorplan place picture congestion-map reset-check cts grt route final gds views scan-check check-layout early check-floorplan audit equivalence ci clean FORCE
all: place

# each stage reruns only when the content of its inputs changes: a stage's .hash file holds the
# checksums of its inputs and is rewritten only when they differ
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

lib: $(LIB_DIR)/removed_cells.txt
$(BUILD)/lib.hash: scripts/make_library.py FORCE
	$(content_hash)
$(LIB_DIR)/removed_cells.txt: $(BUILD)/lib.hash
	python3 scripts/make_library.py --out $(LIB_DIR)

# the design parameters, rewritten only when they change
$(BUILD)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "ENGINES=$(BSE_ENGINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

synth: $(BUILD)/synth.v
$(BUILD)/synth.hash: $(RTL) $(SDC) $(SYNTH_TOOL_FILES) $(LIB_DIR)/removed_cells.txt $(BUILD)/parameters.txt FORCE
	$(content_hash)
$(BUILD)/synth.v: $(BUILD)/synth.hash
	/usr/bin/time -f 'synthesis: %e s' $(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@tail -1 $(BUILD)/synth.log
	python3 scripts/audit_cells.py $@ --lib $(LIB_DIR) | tee $(BUILD)/synth_audit.txt

floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.hash: $(BUILD)/synth.v $(FLOW_SETUP) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl FORCE
	$(content_hash)
$(BUILD)/floorplan.def: $(BUILD)/floorplan.hash
	/usr/bin/time -f 'floorplan: %e s' $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	@grep -E '^(outline|utilization|scan):' $(BUILD)/floorplan.log; tail -1 $(BUILD)/floorplan.log

place: $(BUILD)/placed.png
$(BUILD)/place.hash: $(BUILD)/floorplan.def $(FLOW_SETUP) flow/place.tcl FORCE
	$(content_hash)
$(BUILD)/placed.def: $(BUILD)/place.hash
	/usr/bin/time -f 'placement: %e s' $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	@grep -E '^(scan:|wns|tns|worst|Design area)|Final overflow' $(BUILD)/place.log; tail -1 $(BUILD)/place.log
$(BUILD)/placed.v: $(BUILD)/placed.def ;
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BSE_PICTURE_DEF=$< BSE_PICTURE=$(REAL_BUILD)/placed.png BSE_PICTURE_RESOLUTION=0.25 \
	    openroad -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@test -s $@ || (tail -5 $(BUILD)/picture.log; exit 1)

# no control output unknown after each reset, in a four-state simulation
reset-check:
	@mkdir -p $(BUILD)
	$(RESET_CHECK) > $(BUILD)/reset_check.log 2>&1 || (tail -20 $(BUILD)/reset_check.log; exit 1)
	@grep -q "RESET CHECK PASS" $(BUILD)/reset_check.log || (tail -20 $(BUILD)/reset_check.log; exit 1)
	@tail -1 $(BUILD)/reset_check.log

# cells and registers by unit of the synthesized netlist
unit-counts: $(BUILD)/synth.v
	python3 scripts/unit_counts.py $< --tsv $(BUILD)/unit_counts.tsv -o $(BUILD)/unit_counts.rst \
	    --lib $(wildcard $(LIB_DIR)/SS/*.lib) $(MACRO_LIBS)
	@cat $(BUILD)/unit_counts.rst

# code-builder unit testbench: eight seeded sets of 150 cases (lengths, codes, cycles, cleared slots)
BUILDER_SEEDS := 11 12 13 14 15 16 17 18
unit-builder:
	@mkdir -p build/unit/builder
	@for seed in $(BUILDER_SEEDS); do \
	    ( python3 tests/unit/builder_vectors.py build/unit/builder/set$$seed $$seed 150 > build/unit/builder/set$$seed.gen 2>&1 && \
	      $(BUILDER_UNIT_SIM) --seed $$seed +vectors=build/unit/builder/set$$seed > build/unit/builder/set$$seed.log 2>&1; \
	      echo $$? > build/unit/builder/set$$seed.status ) & \
	done; wait
	@status=0; for seed in $(BUILDER_SEEDS); do \
	    tail -2 build/unit/builder/set$$seed.log | head -1; \
	    if [ "$$(cat build/unit/builder/set$$seed.status)" != 0 ] || ! grep -q "builder: PASS" build/unit/builder/set$$seed.log; then \
	        echo "builder set $$seed failed (see build/unit/builder/set$$seed.log)"; status=1; fi; \
	done; exit $$status

# the README's picture, drawn from the final DEF at about 0.55 um a pixel
picture: $(BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BSE_PICTURE_DEF=$< BSE_PICTURE=$(abspath doc/images/bse_layout.png) BSE_PICTURE_RESOLUTION=0.55 \
	    openroad -no_init flow/picture.tcl > $(BUILD)/picture_doc.log 2>&1
	@test -s doc/images/bse_layout.png || (tail -5 $(BUILD)/picture_doc.log; exit 1)

# clock trees, global route, detailed route and the routed repair, each from the last one's database
define layout_stage
$(1): $(BUILD)/$(1).def
$(BUILD)/$(1).hash: $(BUILD)/$(2).def $(FLOW_SETUP) flow/$(3).tcl $(SDC) FORCE
	$$(content_hash)
$(BUILD)/$(1).def: $(BUILD)/$(1).hash
	/usr/bin/time -f '$(1): %e s' $$(LAYOUT) flow/$(3).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
	@grep -E '^(wns|tns|worst|Design area|route faults|wiring faults)' $(BUILD)/$(1).log; tail -1 $(BUILD)/$(1).log
endef
$(eval $(call layout_stage,cts,placed,cts))
$(eval $(call layout_stage,grt,cts,grt))
$(eval $(call layout_stage,routed,grt,route))
$(eval $(call layout_stage,final,routed,eco))
route: $(BUILD)/routed.def
$(BUILD)/final.v: $(BUILD)/final.def ;

# the GDS: standard cells from the platform's layouts, memories as empty cells
CELL_LEFS := $(LIB_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(LIB_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --technology $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --out $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	@tail -1 $(BUILD)/gds.log

# the global route's demand on M5 to M7 a gcell, with the edges over the routing reserve in red
congestion-map: $(BUILD)/grt.def
	python3 scripts/congestion_map.py --def $< --guides $(BUILD)/grt.guide --report $(BUILD)/congestion.rpt \
	    --lef $(MACRO_LEFS) --out $(BUILD)/congestion.png

# hand-off views, each layout session on its own: the abstract and both netlists, the constraints of
# each mode resolved, and the timing model and parasitics of each corner
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_FILES := bse.gds bse.lef bse.v bse_lvs.v $(foreach mode,$(VIEW_MODES),bse_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),bse_$(corner).lib bse_$(corner).spef) cell_audit.txt
VIEW_INPUTS := $(BUILD)/final.def flow/views.tcl $(FLOW_SETUP)
COMMITTED_VIEWS := bse.lef $(foreach corner,$(VIEW_CORNERS),bse_$(corner).lib)

views: $(VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/bse.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bse.lef $(VIEWS_DIR)/bse.v $(VIEWS_DIR)/bse_lvs.v &: $(VIEW_INPUTS) flow/pins.tcl scripts/check_abstract.py
	BSE_VIEW=abstract $(LAYOUT) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1 || (tail -20 $(BUILD)/views_abstract.log; exit 1)
	python3 scripts/check_abstract.py $(VIEWS_DIR)/bse.lef --def $(BUILD)/final.def --pins flow/pins.tcl --setup flow/setup.tcl \
	    || (rm -f $(VIEWS_DIR)/bse.lef; exit 1)

$(VIEWS_DIR)/bse_%.sdc: constraints/%.sdc $(VIEW_INPUTS)
	BSE_VIEW=$* BSE_SDC=$< $(LAYOUT) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)

$(VIEWS_DIR)/bse_%.lib $(VIEWS_DIR)/bse_%.spef: $(VIEW_INPUTS) $(SDC)
	BSE_VIEW=$* $(LAYOUT) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)

$(VIEWS_DIR)/cell_audit.txt: $(VIEWS_DIR)/bse_lvs.v scripts/audit_cells.py $(LIB_DIR)/removed_cells.txt
	python3 scripts/audit_cells.py $< --lib $(LIB_DIR) --report $@.new
	@mv $@.new $@

# checksums of the views and the commit they were built from, renewed on every call
$(VIEWS_DIR)/MANIFEST: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) FORCE
	@{ echo "commit $$(git rev-parse HEAD)"; \
	    if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	    cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES); } > $@.new
	@mv $@.new $@
	@head -2 $@

# the abstract and the models are also committed under views/, as copies of the built ones
.PHONY: commit-views
commit-views: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# a shift through every chain of the routed netlist, checked flop by flop against the chain listing
scan-check: $(BUILD)/final.v $(BUILD)/scan_chains.txt
	python3 scripts/scan_shift_check.py $< $(BUILD)/scan_chains.txt --work $(BUILD)/scan_shift \
	    --simulator '$(SCAN_SHIFT_SIM)' --alias '_ASAP7_75t_(L|SL)$$=_ASAP7_75t_R'

# clock arrival at every register clock pin of the final layout, at SS and FF
$(BUILD)/clock_arrivals.txt: $(BUILD)/final.def flow/clock_report.tcl $(FLOW_SETUP) $(SDC)
	BSE_CLOCK_DESIGN=$(BUILD)/final.odb BSE_CLOCK_REPORT=$@ $(LAYOUT) flow/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 \
	    || (tail -20 $(BUILD)/clock_report.log; exit 1)
	@tail -1 $(BUILD)/clock_report.log

# worst setup (SS) and hold (FF) slack of each path class of the final layout, timed with sign-off's
# parasitics one corner and mode a session, then tabled beside the flow's and sign-off's own figures
PATH_PARASITICS := build/signoff/bse/parasitics
PATH_SIGNOFF_REPORT := $(PATH_PARASITICS)/../report.json
PATH_SESSIONS := func/SS func/FF shift/SS shift/FF table
.PHONY: path-classes
path-classes:
	@mkdir -p $(BUILD)/path_classes
	@for session in $(PATH_SESSIONS); do \
	    log=$(BUILD)/path_classes/$$(echo $$session | tr / _).log; \
	    BSE_PATHS_SESSION=$$session BSE_PATHS_PARASITICS=$(PATH_PARASITICS) BSE_SIGNOFF_REPORT=$(PATH_SIGNOFF_REPORT) \
	    BSE_TIMER_HOOK=tools/signoff_timing.tcl \
	        /usr/bin/time -f "$$session: %e s" $(LAYOUT) flow/path_classes.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	done
	@cat $(BUILD)/path_classes.txt

# physical targets that the sign-off run does not measure, on the final layout; every check runs
# and the target fails if any of them did
check-layout: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/clock_arrivals.txt
	@status=0; \
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --setup flow/setup.tcl --log $(BUILD)/floorplan.log || status=1; \
	python3 scripts/check_layout.py utilization --def $(BUILD)/final.def || status=1; \
	python3 scripts/check_layout.py scan --chains $(BUILD)/scan_chains.txt --netlist $(BUILD)/final.v --def $(BUILD)/final.def || status=1; \
	python3 scripts/check_layout.py routing --def $(BUILD)/final.def || status=1; \
	python3 scripts/check_layout.py overflow --log $(BUILD)/grt.log || status=1; \
	python3 scripts/check_layout.py skew --report $(BUILD)/clock_arrivals.txt || status=1; \
	python3 scripts/audit_cells.py $(BUILD)/final.v --lib $(LIB_DIR) || status=1; \
	python3 scripts/audit_cells.py $(BUILD)/final.def --lib $(LIB_DIR) || status=1; \
	exit $$status

early: $(BUILD)/placed.def
	signoff run signoff/bse.toml --early $<

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --setup flow/setup.tcl --log $(BUILD)/floorplan.log

audit: $(BUILD)/placed.def
	python3 scripts/audit_cells.py $(BUILD)/synth.v --lib $(LIB_DIR)
	python3 scripts/audit_cells.py $< --lib $(LIB_DIR)

equivalence: $(BUILD)/eq/pass

# the engine partition and the four-engine top
include flow/engine/engine.mk
include flow/quad/quad.mk
include eco/eco.mk

# worst setup (SS) and hold (FF) slack of each path class of the four-engine derivative at the engine,
# at the top on the engine's model and flat, from sign-off's netlists and parasitics, one level, mode
# and corner a session, two sessions at a time; a failed session or a missing class fails the table
MARGIN_DIR ?= $(QUAD_BUILD)/margins
MARGIN_THREADS := 4
MARGIN_SESSIONS := $(foreach level,engine top flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
MARGIN_SIGNOFF := build/signoff
# the top's run; MARGIN_TOP=bse_quad_eco with QUAD_BUILD=build/eco takes the table of release 2.1
MARGIN_TOP ?= bse_quad
MARGIN_SETTINGS = MARGIN_DIR=$(MARGIN_DIR) MARGIN_MODE=$(word 1,$(subst _, ,$*)) MARGIN_CORNER=$(word 2,$(subst _, ,$*))

.PHONY: margin-table
margin-table:
	@mkdir -p $(MARGIN_DIR)
	@rm -f $(MARGIN_DIR)/*.tsv $(MARGIN_DIR)/margins.txt
	@status=0; \
	$(MAKE) -k -j 2 --no-print-directory $(addprefix margin-,$(MARGIN_SESSIONS)) || status=1; \
	python3 scripts/margin_table.py $(MARGIN_DIR) --out $(MARGIN_DIR)/margins.txt \
	    --signoff engine $(MARGIN_SIGNOFF)/bse_engine/report.json --signoff top $(MARGIN_SIGNOFF)/$(MARGIN_TOP)/report.json || status=1; \
	exit $$status

margin-engine_%: FORCE
	@$(ENGINE_ENV) BSE_THREADS=$(MARGIN_THREADS) $(MARGIN_SETTINGS) MARGIN_PARASITICS=$(MARGIN_SIGNOFF)/bse_engine/parasitics \
	    MARGIN_TIMER_HOOK=tools/signoff_timing.tcl /usr/bin/time -f 'engine $*: %e s' \
	    $(LAYOUT) flow/engine/path_classes.tcl > $(MARGIN_DIR)/engine_$*.log 2>&1 || { tail -5 $(MARGIN_DIR)/engine_$*.log; exit 1; }
	@tail -2 $(MARGIN_DIR)/engine_$*.log

margin-top_%: FORCE
	@$(QUAD_ENV) QUAD_THREADS=$(MARGIN_THREADS) MARGIN_LEVEL=top $(MARGIN_SETTINGS) MARGIN_PARASITICS=$(MARGIN_SIGNOFF)/$(MARGIN_TOP)/parasitics \
	    MARGIN_TIMER_HOOK=tools/signoff_timing.tcl /usr/bin/time -f 'top $*: %e s' \
	    $(LAYOUT) flow/quad/path_classes.tcl > $(MARGIN_DIR)/top_$*.log 2>&1 || { tail -5 $(MARGIN_DIR)/top_$*.log; exit 1; }
	@tail -2 $(MARGIN_DIR)/top_$*.log

margin-flat_%: FORCE
	@MARGIN_LEVEL=flat $(MARGIN_SETTINGS) MARGIN_PARASITICS=$(MARGIN_SIGNOFF)/$(MARGIN_TOP)/parasitics \
	    MARGIN_ENGINE_OUT=$(MARGIN_SIGNOFF)/bse_engine MARGIN_TOP_NETLIST=$(MARGIN_SIGNOFF)/$(MARGIN_TOP)/layout/final.v \
	    MARGIN_LIB_DIR=$(LIB_DIR) MARGIN_MACRO_LIBS="$(MACRO_LIBS)" /usr/bin/time -f 'flat $*: %e s' \
	    sta -threads $(MARGIN_THREADS) -no_init -no_splash -exit flow/quad/path_classes.tcl > $(MARGIN_DIR)/flat_$*.log 2>&1 \
	    || { tail -5 $(MARGIN_DIR)/flat_$*.log; exit 1; }
	@tail -2 $(MARGIN_DIR)/flat_$*.log

# the README's pictures of both levels: the engine from its final DEF, the quad from its merged GDS with
# the engines' cells and the memories' outlines
.PHONY: picture-levels
picture-levels: $(ENGINE_BUILD)/final.def $(QUAD_BUILD)/final.gds flow/picture.tcl scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen BSE_LIB_DIR=$(LIB_DIR) BSE_PICTURE_DEF=$(ENGINE_BUILD)/final.def \
	    BSE_PICTURE=$(abspath doc/images/bse_engine_layout.png) BSE_PICTURE_RESOLUTION=0.3 \
	    openroad -no_init flow/picture.tcl > $(ENGINE_BUILD)/picture_doc.log 2>&1
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --gds $(QUAD_BUILD)/final.gds --lef $(MACRO_LEFS) \
	    --layers $(PLATFORM)/KLayout/asap7.lyp --width 800 --out doc/images/bse_quad_layout.png
	@test -s doc/images/bse_engine_layout.png && test -s doc/images/bse_quad_layout.png

# what every landing runs: model, builder unit test, macro pins, reset check, then the flat block and
# the two levels of the four-engine top side by side, each at full size through detailed routing
ci:
	python3 -m unittest discover -s model
	$(MAKE) unit-builder
	python3 scripts/check_macro_pins.py
	$(MAKE) reset-check
	$(MAKE) lib
	$(MAKE) eco-src
	python3 -m unittest discover -s $(ECO_SRC)/model
	$(MAKE) -j 3 --output-sync=recurse ci-bse ci-levels ci-eco-function

# bench with coverage and mutants, the flow to GDS, the router's rules and slack in both modes against
# the pending list, the floorplan, layout and cell checks, the early run, the scan shift and the proof
ci-bse:
	signoff run signoff/bse.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4
	$(MAKE) gds
	signoff run signoff/bse.toml --only routing,slack --out build/signoff/route -j 4
	$(MAKE) check-floorplan
	$(MAKE) audit
	$(MAKE) early
	$(MAKE) check-layout
	$(MAKE) scan-check
	$(MAKE) equivalence

# the quad's bench, then the engine to its views and the top on them, each with its router's rules
# and slack, early run, own checks and proof
ci-levels:
	signoff run signoff/bse_quad.toml --only lock,design,bench --out build/signoff/quad_function -j 2
	$(MAKE) engine-final engine-views
	signoff run signoff/bse_engine.toml --only routing,slack --out build/signoff/engine_route -j 2
	$(MAKE) engine-early
	$(MAKE) engine-check
	$(MAKE) engine-equivalence
	$(MAKE) quad-final
	$(MAKE) -j 2 --output-sync=recurse ci-quad-layout ci-eco-layout

ci-quad-layout:
	signoff run signoff/bse_quad.toml --only routing,slack --out build/signoff/quad_route -j 2
	$(MAKE) quad-early
	$(MAKE) quad-check
	$(MAKE) quad-scan-check
	$(MAKE) quad-equivalence

# the ECO of release 2.1: its bench with mutants on the patched copy and the input faults' cases failing
# on 2.0's RTL, then the ECO stage on the top's routed database with the router's rules and slack, the
# proof against the patched RTL, the chains, and the proof refuting a miswired copy of the ECO
ci-eco-function:
	signoff run signoff/bse_quad_eco.toml --only lock,design,bench,mutants --out build/signoff/eco_function -j 4
	$(MAKE) eco-cases-on-2.0

ci-eco-layout:
	$(MAKE) eco-final
	signoff run signoff/bse_quad_eco.toml --only routing,slack --out build/signoff/eco_route -j 2
	$(MAKE) eco-equivalence
	$(MAKE) eco-scan-chains
	$(MAKE) eco-miswire-check

# every level from what has changed up to its GDS and views, its whole sign-off run and the project's own
# checks; outside CI. SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-bse signoff-engine signoff-quad signoff-eco ci-bse ci-levels ci-quad-layout ci-eco-function ci-eco-layout \
    quad-check flat-timing
# the flat block runs beside the two levels, the engine before the top and the top's ECO after it; the
# flat block's output is printed at the end
signoff:
	@status=0; \
	$(MAKE) lib || exit 1; \
	$(MAKE) signoff-bse > build/signoff-bse.out 2>&1 & flat=$$!; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) signoff-quad || status=1; \
	$(MAKE) signoff-eco || status=1; \
	wait $$flat || status=1; \
	cat build/signoff-bse.out; \
	exit $$status

# the flat block: 67 minutes from a clean checkout at four jobs (run 022)
signoff-bse: gds views
	@status=0; \
	signoff run signoff/bse.toml --out build/signoff/bse -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) equivalence || status=1; \
	exit $$status

signoff-engine: engine-gds engine-views
	@status=0; \
	signoff run signoff/bse_engine.toml --out build/signoff/bse_engine -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) engine-check || status=1; \
	$(MAKE) engine-equivalence || status=1; \
	exit $$status

# the top's levels check reads the engine's run, so the engine is signed off first
signoff-quad: quad-gds quad-views
	@status=0; \
	signoff run signoff/bse_quad.toml --out build/signoff/bse_quad -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) quad-check || status=1; \
	$(MAKE) quad-scan-check || status=1; \
	$(MAKE) flat-timing || status=1; \
	python3 scripts/check_levels.py ir --top build/signoff/bse_quad/report.json --engine build/signoff/bse_engine/report.json || status=1; \
	$(MAKE) quad-equivalence || status=1; \
	exit $$status

# release 2.1, the ECO on the top's routed database, signed off after 2.0's top with the same own checks;
# its run reads the patched copy of the sources and their synthesis as well as the layout
signoff-eco: eco-src eco-synth eco-gds eco-views
	@status=0; \
	signoff run signoff/bse_quad_eco.toml --out build/signoff/bse_quad_eco -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-check || status=1; \
	$(MAKE) eco-scan-check || status=1; \
	$(MAKE) flat-timing FLAT_TOP=bse_quad_eco FLAT_DIR=$(ECO_BUILD)/flat_timing || status=1; \
	python3 scripts/check_levels.py ir --top build/signoff/bse_quad_eco/report.json --engine build/signoff/bse_engine/report.json || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	exit $$status

# the quad's targets across its levels: memories, flat-equivalent utilization, pin order and sides, chains
QUAD_UTILIZATION := 0.545
quad-check: $(QUAD_BUILD)/final.def $(ENGINE_BUILD)/final.def
	@status=0; \
	python3 scripts/check_levels.py memories --top-def $(QUAD_BUILD)/final.def --engine-def $(ENGINE_BUILD)/final.def || status=1; \
	python3 scripts/check_levels.py utilization --top-def $(QUAD_BUILD)/final.def --engine-def $(ENGINE_BUILD)/final.def \
	    --expect $(QUAD_UTILIZATION) --lef $(CELL_LEFS) $(MACRO_LEFS) $(ENGINE_VIEWS)/bse_engine.lef || status=1; \
	python3 scripts/check_levels.py pins --def $(QUAD_BUILD)/final.def || status=1; \
	$(MAKE) quad-scan-chains || status=1; \
	exit $$status

# scan chains of the top traced through the engine's own netlist and listing, and a shift through all
# 16 chains with the engine's routed netlist in each of the four instances
QUAD_SCAN_FILES = --netlist $(QUAD_BUILD)/final.v --chains $(QUAD_BUILD)/scan_chains.txt \
    --engine-netlist $(ENGINE_BUILD)/final.v --engine-chains $(ENGINE_BUILD)/scan_chains.txt
.PHONY: quad-scan-chains quad-scan-check
quad-scan-chains: $(QUAD_BUILD)/final.def $(QUAD_BUILD)/final.v $(ENGINE_BUILD)/final.v
	python3 scripts/quad_scan_check.py chains $(QUAD_SCAN_FILES) --def $(QUAD_BUILD)/final.def
quad-scan-check: $(QUAD_BUILD)/final.v $(ENGINE_BUILD)/final.v
	python3 scripts/quad_scan_check.py shift $(QUAD_SCAN_FILES) --work $(QUAD_BUILD)/scan_shift \
	    --simulator '$(SCAN_SHIFT_SIM)' --alias '_ASAP7_75t_(L|SL)$$=_ASAP7_75t_R'

# timing of both levels' final netlists and parasitics as one design, each mode and corner in a session
# of its own, from the sign-off runs' netlists and extraction
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_DIR ?= $(QUAD_BUILD)/flat_timing
# the top's sign-off run; FLAT_TOP=bse_quad_eco with FLAT_DIR=build/eco/flat_timing times release 2.1
FLAT_TOP ?= bse_quad
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for session in $(FLAT_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/quad_$$mode.sdc \
	      FLAT_TOP_OUT=build/signoff/$(FLAT_TOP) FLAT_ENGINE_OUT=build/signoff/bse_engine FLAT_REPORT_DIR=$(FLAT_DIR) \
	      FLAT_LIB_DIR=$(LIB_DIR) FLAT_MACRO_LIBS="$(MACRO_LIBS)" \
	      sta -no_init -no_splash -exit flow/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1; \
	      echo $$? > $(FLAT_DIR)/$$session.status ) & \
	done; wait
	@for session in $(FLAT_SESSIONS); do \
	    if [ "$$(cat $(FLAT_DIR)/$$session.status)" != 0 ]; then tail -5 $(FLAT_DIR)/$$session.log; fi; \
	done
	python3 scripts/flat_timing_check.py $(FLAT_DIR) --sessions $(FLAT_SESSIONS)

# a released design rebuilt from its own commit: a work tree of that commit under build/release and its
# own make signoff there, from nothing; the log holds each level's verdict and the time it took
RELEASE_COMMIT ?= d27e02f
RELEASE_DIR = build/release/$(RELEASE_COMMIT)
.PHONY: release-signoff
release-signoff:
	rm -rf $(RELEASE_DIR)
	git worktree prune
	git worktree add --detach $(RELEASE_DIR) $(RELEASE_COMMIT)
	@status=0; \
	cd $(RELEASE_DIR) && /usr/bin/time -f 'release $(RELEASE_COMMIT) make signoff: %e s' $(MAKE) --no-print-directory signoff \
	    > ../$(RELEASE_COMMIT).log 2>&1 || status=1; \
	grep -E '^SIGNOFF|rebuilt|make signoff:' ../$(RELEASE_COMMIT).log; \
	exit $$status

clean:
	rm -rf $(BUILD) $(LIB_DIR)

FORCE:
