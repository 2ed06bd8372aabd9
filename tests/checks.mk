quad_design = $(shell python3 -c 'import json; design = json.load(open("designs/bse_quad.json")); print($(1))')

BENCH_TOP = $(call quad_design,design["bench"]["top"])
BENCH_DEFINES = $(call quad_design," ".join(design["bench"]["defines"]))
BENCH_SOURCES = $(call quad_design," ".join(design["files"] + design["bench"]["files"]))
BENCH_PERIOD = $(call quad_design,design["clocks"][0]["period_ns"])
BENCH_MODELS = $(abspath $(wildcard sim/macros/*.v sim/cells/*.v))

# assertions against planted faults
# each case runs its test on a copy as it is, which must pass, and again with its fault patched in,
# which must fail on the assertion and not only on the testbench's own check
ASSERTION_DIR := build/assertion_check

# release 2.0's admission rule, caught by the free-entry assertion
ADMISSION_PATCH := tests/faults/admission_2.0.patch
ADMISSION_RUN := +test=queue_full
ADMISSION_MESSAGE := first beat accepted without a free order-queue entry

# a second start to an engine with one waiting, caught by the start slice's skid assertion; the
# testbench itself passes the edges run with this fault
SECOND_START_PATCH := tests/faults/second_start.patch
SECOND_START_RUN := +test=edges
SECOND_START_MESSAGE := start slice's skid entry loaded

# case name, patch, run, message
define assertion_case
	rm -rf $(ASSERTION_DIR)/$(1)
	mkdir -p $(ASSERTION_DIR)/$(1)/src
	cp -r rtl tb tests $(ASSERTION_DIR)/$(1)/src

	@status=0; \
	( cd $(ASSERTION_DIR)/$(1)/src && $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_MODELS) $(3) +period_ns=$(BENCH_PERIOD) ) \
	    > $(ASSERTION_DIR)/$(1)/unpatched.log 2>&1 || status=1; \
	if [ $$status != 0 ] || [ "$$(tail -1 $(ASSERTION_DIR)/$(1)/unpatched.log)" != "BENCH PASS" ]; then \
	    tail -5 $(ASSERTION_DIR)/$(1)/unpatched.log; \
	    echo "assertion check $(1): the unpatched run fails (see $(ASSERTION_DIR)/$(1)/unpatched.log)"; exit 1; \
	fi
	@echo "assertion check $(1): the unpatched run passes"

	patch -d $(ASSERTION_DIR)/$(1)/src -p1 --fuzz=0 < $(2)
	@status=0; \
	( cd $(ASSERTION_DIR)/$(1)/src && $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_MODELS) $(3) +period_ns=$(BENCH_PERIOD) ) \
	    > $(ASSERTION_DIR)/$(1)/patched.log 2>&1 || status=1; \
	if [ $$status = 0 ] || ! grep -q "$(4)" $(ASSERTION_DIR)/$(1)/patched.log; then \
	    tail -5 $(ASSERTION_DIR)/$(1)/patched.log; \
	    echo "assertion check $(1): $(2) is not caught by the assertion (see $(ASSERTION_DIR)/$(1)/patched.log)"; exit 1; \
	fi
	@grep -m 1 -A 1 "$(4)" $(ASSERTION_DIR)/$(1)/patched.log
	@echo "assertion check $(1): $(2) fails the run on the assertion"
endef

.PHONY: assertion-check
assertion-check:
	rm -rf $(ASSERTION_DIR)
	$(call assertion_case,admission,$(ADMISSION_PATCH),$(ADMISSION_RUN),$(ADMISSION_MESSAGE))
	$(call assertion_case,second_start,$(SECOND_START_PATCH),$(SECOND_START_RUN),$(SECOND_START_MESSAGE))

# the spares check on the top's layout with one group taken out, which must fail on that group's region
SPARES_FAULT_DIR := build/spares_fault
SPARES_FAULT_GROUP := spare_5_0
.PHONY: spares-check-fault
spares-check-fault: $(QUAD_BUILD)/final.def $(QUAD_BUILD)/final.v
	@mkdir -p $(SPARES_FAULT_DIR)
	@removed=$$(awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && index($$0, "- $(SPARES_FAULT_GROUP)_") == 5' $< | wc -l); \
	if [ "$$removed" = 0 ]; then echo "spares fault: no group $(SPARES_FAULT_GROUP) in $<"; exit 1; fi; \
	awk -v group='$(SPARES_FAULT_GROUP)_' -v removed=$$removed \
	    '/^COMPONENTS [0-9]+ ;/ { inside = 1; print "COMPONENTS " $$2 - removed " ;"; next } /^END COMPONENTS/ { inside = 0 } \
	    inside && index($$0, "- " group) == 5 { next } { print }' \
	    $< > $(SPARES_FAULT_DIR)/final.def; \
	echo "spares fault: $$removed cells of $(SPARES_FAULT_GROUP) taken out"
	@status=0; \
	python3 scripts/check_spares.py --def $(SPARES_FAULT_DIR)/final.def --netlist $(QUAD_BUILD)/final.v \
	    --setup flow/quad/setup.tcl --spares flow/spares.tcl > $(SPARES_FAULT_DIR)/check.log 2>&1 || status=1; \
	if [ $$status = 0 ] || ! grep -q "^FAIL region 5,0 (.*): 0 spare cells" $(SPARES_FAULT_DIR)/check.log; then \
	    cat $(SPARES_FAULT_DIR)/check.log; echo "spares fault: the check does not fail on the missing group"; exit 1; \
	fi
	@grep "^FAIL" $(SPARES_FAULT_DIR)/check.log
	@echo "spares fault: the check fails on the region without spares"
