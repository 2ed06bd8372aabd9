quad_design = $(shell python3 -c 'import json; design = json.load(open("designs/bse_quad.json")); print($(1))')

BENCH_TOP = $(call quad_design,design["bench"]["top"])
BENCH_DEFINES = $(call quad_design," ".join(design["bench"]["defines"]))
BENCH_SOURCES = $(call quad_design," ".join(design["files"] + design["bench"]["files"]))
BENCH_PERIOD = $(call quad_design,design["clocks"][0]["period_ns"])
BENCH_MODELS = $(abspath $(wildcard sim/macros/*.v sim/cells/*.v))

# admission assertion against release 2.0's rule
# the copy runs the queue_full case as it is, which must pass, and again with 2.0's admission patched
# in, which must fail on the assertion and not only on the testbench's own check
ASSERTION_DIR := build/assertion_check
ASSERTION_RUN := +test=queue_full
ASSERTION_MESSAGE := first beat accepted without a free order-queue entry

.PHONY: assertion-check
assertion-check:
	rm -rf $(ASSERTION_DIR)
	mkdir -p $(ASSERTION_DIR)/src
	cp -r rtl tb tests $(ASSERTION_DIR)/src

	@status=0; \
	( cd $(ASSERTION_DIR)/src && $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_MODELS) $(ASSERTION_RUN) +period_ns=$(BENCH_PERIOD) ) \
	    > $(ASSERTION_DIR)/unpatched.log 2>&1 || status=1; \
	if [ $$status != 0 ] || [ "$$(tail -1 $(ASSERTION_DIR)/unpatched.log)" != "BENCH PASS" ]; then \
	    tail -5 $(ASSERTION_DIR)/unpatched.log; \
	    echo "assertion check: the unpatched queue_full run fails (see $(ASSERTION_DIR)/unpatched.log)"; exit 1; \
	fi
	@echo "assertion check: the unpatched queue_full run passes"

	patch -d $(ASSERTION_DIR)/src -p1 --fuzz=0 < tests/faults/admission_2.0.patch
	@status=0; \
	( cd $(ASSERTION_DIR)/src && $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_MODELS) $(ASSERTION_RUN) +period_ns=$(BENCH_PERIOD) ) \
	    > $(ASSERTION_DIR)/patched.log 2>&1 || status=1; \
	if [ $$status = 0 ] || ! grep -q "$(ASSERTION_MESSAGE)" $(ASSERTION_DIR)/patched.log; then \
	    tail -5 $(ASSERTION_DIR)/patched.log; \
	    echo "assertion check: release 2.0's admission is not caught by the assertion (see $(ASSERTION_DIR)/patched.log)"; exit 1; \
	fi
	@grep -m 1 -A 1 "$(ASSERTION_MESSAGE)" $(ASSERTION_DIR)/patched.log
	@echo "assertion check: release 2.0's admission fails the queue_full run on the assertion"
