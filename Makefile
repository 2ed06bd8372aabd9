LIB_DIR := build/lib
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
PLATFORM := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_2048x39 fakeregfile_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
QUAD_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bse_quad.json"))["files"]))')

.DEFAULT_GOAL := all

include tools/tools.mk

export FLOW_HOME

.PHONY: all lib reset-check unit-builder unit-counts ci ci-function ci-levels ci-quad-layout clean FORCE
all: engine-views quad-gds

# each stage reruns only when the content of its inputs changes: a stage's .hash file holds the
# checksums of its inputs and is rewritten only when they differ
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

lib: $(LIB_DIR)/removed_cells.txt
build/lib.hash: scripts/make_library.py FORCE
	$(content_hash)
$(LIB_DIR)/removed_cells.txt: build/lib.hash
	python3 scripts/make_library.py --out $(LIB_DIR)

# no control output unknown after each reset, in a four-state simulation of the quad's RTL
reset-check:
	@mkdir -p build/reset_check
	$(RESET_CHECK) > build/reset_check/reset_check.log 2>&1 || (tail -20 build/reset_check/reset_check.log; exit 1)
	@grep -q "RESET CHECK PASS" build/reset_check/reset_check.log || (tail -20 build/reset_check/reset_check.log; exit 1)
	@tail -1 build/reset_check/reset_check.log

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

# standard-cell and memory views for the GDS merges and the checks
CELL_LEFS := $(LIB_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(LIB_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# the engine partition and the four-engine top
include flow/engine/engine.mk
include flow/quad/quad.mk
include tests/checks.mk

# cells and registers by unit of the engine's synthesized netlist
unit-counts: $(ENGINE_BUILD)/synth.v
	python3 scripts/unit_counts.py $< --tsv $(ENGINE_BUILD)/unit_counts.tsv -o $(ENGINE_BUILD)/unit_counts.rst \
	    --lib $(wildcard $(LIB_DIR)/SS/*.lib) $(MACRO_LIBS)
	@cat $(ENGINE_BUILD)/unit_counts.rst

# the ten worst setup (SS) and hold (FF) paths of each path class of the four-engine derivative at the engine,
# at the top on the engine's model and flat, from sign-off's netlists and parasitics, one level, mode
# and corner a session, two sessions at a time; a failed session or a missing class fails the table
MARGIN_DIR ?= $(QUAD_BUILD)/margins
MARGIN_THREADS := 4
MARGIN_SESSIONS := $(foreach level,engine top flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
MARGIN_SIGNOFF := build/signoff
MARGIN_TOP ?= bse_quad
# an earlier table to set beside this one, such as runs/margins_2.1.tsv
MARGIN_COMPARE ?=
MARGIN_SETTINGS = MARGIN_DIR=$(MARGIN_DIR) MARGIN_MODE=$(word 1,$(subst _, ,$*)) MARGIN_CORNER=$(word 2,$(subst _, ,$*))

.PHONY: margin-table
margin-table:
	@mkdir -p $(MARGIN_DIR)
	@rm -f $(MARGIN_DIR)/*.tsv $(MARGIN_DIR)/margins.txt $(MARGIN_DIR)/margins_paths.txt
	@status=0; \
	$(MAKE) -k -j 2 --no-print-directory $(addprefix margin-,$(MARGIN_SESSIONS)) || status=1; \
	python3 scripts/margin_table.py $(MARGIN_DIR) --out $(MARGIN_DIR)/margins.txt --paths $(MARGIN_DIR)/margins_paths.txt \
	    --signoff engine $(MARGIN_SIGNOFF)/bse_engine/report.json --signoff top $(MARGIN_SIGNOFF)/$(MARGIN_TOP)/report.json \
	    $(if $(MARGIN_COMPARE),--compare $(MARGIN_COMPARE)) || status=1; \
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

# what every landing runs: model, builder unit test, macro pins, reset check, the assertions against
# release 2.0's admission rule and a second start to a busy engine, then the quad's bench with coverage and mutants beside both levels' flows
# at full size through detailed routing
ci:
	python3 -m unittest discover -s model
	$(MAKE) unit-builder
	python3 scripts/check_macro_pins.py
	$(MAKE) reset-check
	$(MAKE) assertion-check
	$(MAKE) lib
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-levels

ci-function:
	signoff run signoff/bse_quad.toml --only lock,design,bench,coverage,mutants --out build/signoff/quad_function -j 4

# the engine to its views, then the top on them, each with its router's rules and slack against the
# pending list, early run, own checks and proof
ci-levels:
	$(MAKE) engine-final engine-views
	signoff run signoff/bse_engine.toml --only routing,slack --out build/signoff/engine_route -j 2
	$(MAKE) engine-early
	$(MAKE) engine-check
	$(MAKE) engine-equivalence
	$(MAKE) quad-final
	signoff run signoff/bse_quad.toml --only routing,slack --out build/signoff/quad_route -j 2
	$(MAKE) quad-early
	$(MAKE) quad-check
	$(MAKE) spares-check-fault
	$(MAKE) quad-scan-check
	$(MAKE) quad-equivalence

# both levels from what has changed up to the GDS and the views, each level's whole sign-off run and the
# project's own checks; outside CI. SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-engine signoff-quad quad-check flat-timing
signoff:
	@status=0; \
	$(MAKE) lib || exit 1; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) signoff-quad || status=1; \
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

# the quad's targets across its levels: memories, flat-equivalent utilization, pin order and sides, spares, chains
QUAD_UTILIZATION := 0.545
quad-check: $(QUAD_BUILD)/final.def $(ENGINE_BUILD)/final.def
	@status=0; \
	python3 scripts/check_levels.py memories --top-def $(QUAD_BUILD)/final.def --engine-def $(ENGINE_BUILD)/final.def || status=1; \
	python3 scripts/check_levels.py utilization --top-def $(QUAD_BUILD)/final.def --engine-def $(ENGINE_BUILD)/final.def \
	    --expect $(QUAD_UTILIZATION) --lef $(CELL_LEFS) $(MACRO_LEFS) $(ENGINE_VIEWS)/bse_engine.lef || status=1; \
	python3 scripts/check_levels.py pins --def $(QUAD_BUILD)/final.def || status=1; \
	python3 scripts/check_spares.py --def $(QUAD_BUILD)/final.def --netlist $(QUAD_BUILD)/final.v \
	    --setup flow/quad/setup.tcl --spares flow/spares.tcl || status=1; \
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
	rm -rf build/bse_engine build/bse_quad $(LIB_DIR)

FORCE:
