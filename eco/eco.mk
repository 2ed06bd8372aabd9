# the functional ECO of bse_quad (release 2.1): the patches of eco/ applied to a copy of the frozen
# sources, and every later stage read from that copy
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/doc.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv doc/*.rst tb/*.sv model/*.py tests/*.py tests/*.sv tests/cases/*))

.PHONY: eco-src
eco-src: $(ECO_SRC)/MANIFEST
$(ECO_BUILD)/src.hash: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk FORCE
	$(content_hash)

# patches must apply exactly: a hunk that only fits with fuzz stops the copy
$(ECO_SRC)/MANIFEST: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl doc tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST

# synthesis of the patched top, by the quad's own recipe on the copy
ECO_SYNTH_RTL := $(addprefix $(ECO_SRC)/,$(QUAD_SYNTH_RTL))
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.hash: $(ECO_SRC)/MANIFEST $(QUAD_FUNC_SDC) $(QUAD_SYNTH_TOOL_FILES) $(QUAD_ENGINE_LIB_SS) $(LIB_DIR)/removed_cells.txt FORCE
	$(content_hash)
$(ECO_BUILD)/synth.v: QUAD_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/synth.v: QUAD_SYNTH_RTL := $(ECO_SYNTH_RTL)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	/usr/bin/time -f 'synthesis: %e s' $(QUAD_SYNTHESIZE) > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; exit 1)
	@tail -1 $(ECO_BUILD)/synth.log

include tools/eco.mk

# proof of the ECO's netlist against the patched RTL
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/eq/pass
$(ECO_BUILD)/eq.hash: $(ECO_SRC)/MANIFEST $(ECO_EQ_NETLIST) $(ECO_BUILD)/synth.v $(QUAD_ENGINE_LIB_SS) $(ECO_EQ_TOOL_FILES) scripts/netlist_for_equivalence.py FORCE
	$(content_hash)

# the ECO on 2.0's routed top: netlist edits, placement of the new cells, incremental routing, repair
# where the edit broke timing or limits, fill and supply connections
ECO_ENV = $(QUAD_ENV) ECO_BUILD=$(ECO_BUILD)
.PHONY: eco-final eco-gds
eco-final: $(ECO_BUILD)/final.def
ECO_SCRIPT ?= eco/layout.tcl
$(ECO_BUILD)/final.hash: $(QUAD_BUILD)/final.def $(QUAD_BUILD)/scan_chains.txt $(ECO_SCRIPT) $(QUAD_FLOW) $(QUAD_ENGINE_LIBS) \
    $(QUAD_FUNC_SDC) FORCE
	$(content_hash)
$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.hash
	$(ECO_ENV) /usr/bin/time -f 'eco: %e s' $(LAYOUT) $(ECO_SCRIPT) > $(ECO_BUILD)/layout.log 2>&1 || (tail -20 $(ECO_BUILD)/layout.log; exit 1)
	@grep -E '^(eco:|before repair|route faults|wiring faults|wns|tns|worst)' $(ECO_BUILD)/layout.log
	@cat $(ECO_BUILD)/eco_counts.txt
$(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.def ;

eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(QUAD_ENGINE_LEF) $(QUAD_ENGINE_GDS) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --technology $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(QUAD_CELL_LEFS) $(QUAD_ENGINE_LEF) --gds $(CELL_GDS) $(QUAD_ENGINE_GDS) --join-copies --out $@ > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	@tail -1 $(ECO_BUILD)/gds.log

# hand-off views of 2.1, made as the top's are, each layout session on its own
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_INPUTS := $(ECO_BUILD)/final.def flow/quad/views.tcl $(QUAD_FLOW) $(QUAD_ENGINE_LEF) $(QUAD_ENGINE_LIBS)
ECO_VIEW_ENV = $(QUAD_ENV) QUAD_BUILD=$(ECO_BUILD)
.PHONY: eco-views eco-commit-views
eco-views: $(ECO_VIEWS)/MANIFEST

$(ECO_VIEWS)/bse_quad.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/bse_quad.lef $(ECO_VIEWS)/bse_quad.v $(ECO_VIEWS)/bse_quad_lvs.v &: $(ECO_VIEW_INPUTS) flow/quad/pins.tcl
	$(ECO_VIEW_ENV) QUAD_VIEW=abstract $(LAYOUT) flow/quad/views.tcl > $(ECO_BUILD)/views_abstract.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/views_abstract.log; exit 1)

$(ECO_VIEWS)/bse_quad_%.sdc: constraints/quad_%.sdc $(ECO_VIEW_INPUTS)
	$(ECO_VIEW_ENV) QUAD_VIEW=$* QUAD_SDC=$< $(LAYOUT) flow/quad/views.tcl > $(ECO_BUILD)/views_$*.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/views_$*.log; exit 1)

$(ECO_VIEWS)/bse_quad_%.lib $(ECO_VIEWS)/bse_quad_%.spef: $(ECO_VIEW_INPUTS) $(QUAD_FUNC_SDC)
	$(ECO_VIEW_ENV) QUAD_VIEW=$* $(LAYOUT) flow/quad/views.tcl > $(ECO_BUILD)/views_$*.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/views_$*.log; exit 1)

$(ECO_VIEWS)/cell_audit.txt: $(ECO_VIEWS)/bse_quad_lvs.v scripts/audit_cells.py $(LIB_DIR)/removed_cells.txt
	python3 scripts/audit_cells.py $< --lib $(LIB_DIR) --report $@.new
	@mv $@.new $@

$(ECO_VIEWS)/cell_audit_all_levels.txt: $(ECO_VIEWS)/bse_quad_lvs.v $(QUAD_ENGINE_VIEWS)/bse_engine_lvs.v scripts/audit_cells.py \
    $(LIB_DIR)/removed_cells.txt
	python3 scripts/audit_cells.py $< --block bse_engine=$(QUAD_ENGINE_VIEWS)/bse_engine_lvs.v --lib $(LIB_DIR) --report $@.new
	@mv $@.new $@

$(ECO_VIEWS)/MANIFEST: $(addprefix $(ECO_VIEWS)/,$(QUAD_VIEW_FILES)) FORCE
	@{ echo "commit $$(git rev-parse HEAD)"; \
	    if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	    cd $(ECO_VIEWS) && sha256sum $(QUAD_VIEW_FILES); } > $@.new
	@mv $@.new $@
	@head -2 $@

# 2.1's abstract and models are committed beside 2.0's
eco-commit-views: eco-views
	@mkdir -p views/2.1
	cp $(addprefix $(ECO_VIEWS)/,$(QUAD_COMMITTED_VIEWS)) views/2.1/

# the top's own checks on the ECO's layout: memories, flat-equivalent utilization, pin order and
# sides, the chains traced and shifted through all 16 chains
ECO_SCAN_FILES = --netlist $(ECO_BUILD)/final.v --chains $(ECO_BUILD)/scan_chains.txt \
    --engine-netlist $(ENGINE_BUILD)/final.v --engine-chains $(ENGINE_BUILD)/scan_chains.txt
.PHONY: eco-check eco-scan-chains eco-scan-check eco-flat-timing eco-signoff
eco-check: $(ECO_BUILD)/final.def $(ENGINE_BUILD)/final.def
	@status=0; \
	python3 scripts/check_levels.py memories --top-def $(ECO_BUILD)/final.def --engine-def $(ENGINE_BUILD)/final.def || status=1; \
	python3 scripts/check_levels.py utilization --top-def $(ECO_BUILD)/final.def --engine-def $(ENGINE_BUILD)/final.def \
	    --expect $(QUAD_UTILIZATION) --lef $(CELL_LEFS) $(MACRO_LEFS) $(ENGINE_VIEWS)/bse_engine.lef || status=1; \
	python3 scripts/check_levels.py pins --def $(ECO_BUILD)/final.def || status=1; \
	$(MAKE) eco-scan-chains || status=1; \
	exit $$status
eco-scan-chains: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ENGINE_BUILD)/final.v
	python3 scripts/quad_scan_check.py chains $(ECO_SCAN_FILES) --def $(ECO_BUILD)/final.def
eco-scan-check: $(ECO_BUILD)/final.v $(ENGINE_BUILD)/final.v
	python3 scripts/quad_scan_check.py shift $(ECO_SCAN_FILES) --work $(ECO_BUILD)/scan_shift \
	    --simulator '$(SCAN_SHIFT_SIM)' --alias '_ASAP7_75t_(L|SL)$$=_ASAP7_75t_R'

# E1's and E2's cases on 2.0's RTL: a copy with every patch of eco/ but the RTL's, read by the ECO's
# configuration whose bench runs only the cases of the two input faults, each on its own. The runs are
# meant to fail there: the rule prints how each failed, and fails itself if one of them passes
ECO_OLD_SRC := $(ECO_BUILD)/src-2.0
ECO_OLD_CASES := tuser_discard tuser_data queue_full
.PHONY: eco-cases-on-2.0
eco-cases-on-2.0:
	rm -rf $(ECO_OLD_SRC)
	mkdir -p $(ECO_OLD_SRC)
	cp -r rtl doc tb model tests $(ECO_OLD_SRC)/
	for patch in $(filter-out eco/rtl.patch,$(ECO_PATCHES)); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_OLD_SRC) < $$patch || exit 1; \
	done
	python3 eco/old_rtl_bench.py --design designs/bse_quad_eco.json --src $(ECO_SRC) --old-src $(ECO_OLD_SRC) \
	    --cases $(ECO_OLD_CASES) --out $(ECO_BUILD)/cases-2.0.json
	sed 's#^design = .*#design = "$(ECO_BUILD)/cases-2.0.json"#' signoff/bse_quad_eco.toml > $(ECO_BUILD)/cases-2.0.toml
	signoff run $(ECO_BUILD)/cases-2.0.toml --only bench --out build/signoff/eco_cases_2.0 -j 4 -v \
	    > $(ECO_BUILD)/cases-2.0.log 2>&1; \
	status=0; \
	for case in $(ECO_OLD_CASES); do \
	    line=$$(grep -E "^ +fail run/test=$$case," $(ECO_BUILD)/cases-2.0.log); \
	    if [ -n "$$line" ]; then echo "$$line" | sed 's/; see .*//'; else echo "$$case does not fail on 2.0's RTL"; status=1; fi; \
	done; \
	exit $$status

# E3: the proof refutes a wrong hand edit. A copy of the ECO script reads the head entry's new bits
# through two of the tail's decodes in place of the head's, and runs from the quad's routed top into a
# folder of its own (beside a link to the flow's scripts, which it sources); the proof of that netlist against the patched RTL must fail, and the rule fails
# if the copy is not changed or if the proof passes
ECO_MISWIRED := build/eco_miswired
.PHONY: eco-miswire-check
eco-miswire-check: $(QUAD_BUILD)/final.def
	rm -rf $(ECO_MISWIRED)
	mkdir -p $(ECO_MISWIRED)/eco
	ln -s $(CURDIR)/flow $(ECO_MISWIRED)/flow
	sed 's/^set head_decode_n {_06151_ _06964_ _06963_ _06153_}$$/set head_decode_n {_06151_ _06964_ _02592_ _05990_}/' \
	    eco/layout.tcl > $(ECO_MISWIRED)/eco/layout.tcl
	if cmp -s eco/layout.tcl $(ECO_MISWIRED)/eco/layout.tcl; then echo "the miswiring was not planted"; exit 1; fi
	if $(MAKE) --no-print-directory eco-equivalence ECO_BUILD=$(ECO_MISWIRED) ECO_SCRIPT=$(ECO_MISWIRED)/eco/layout.tcl \
	    > $(ECO_MISWIRED)/make.log 2>&1; then echo "the proof passes on the miswired netlist"; exit 1; fi
	grep -E 'NOT.EQUIVALENT|differ' $(ECO_MISWIRED)/make.log | head -5
	grep -qE 'NOT.EQUIVALENT' $(ECO_MISWIRED)/make.log

# picture of the ECO in the strip: new and changed cells and the nets that cross the centre highlighted
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen BSE_LIB_DIR=$(LIB_DIR) ECO_PICTURE_DEF=$(ECO_BUILD)/final.def \
	    ECO_PICTURE_ENGINE_LEF=$(ENGINE_VIEWS)/bse_engine.lef ECO_PICTURE_COUNTS=$(ECO_BUILD)/eco_counts.txt \
	    ECO_PICTURE_AREA=170,5,350,35 ECO_PICTURE_RESOLUTION=0.15 ECO_PICTURE=$(abspath doc/images/bse_quad_eco_strip.png) \
	    openroad -no_init eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || (tail -20 $(ECO_BUILD)/picture.log; exit 1)
	@grep '^picture:' $(ECO_BUILD)/picture.log
	@test -s doc/images/bse_quad_eco_strip.png
