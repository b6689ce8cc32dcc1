# PROJECT CHECKS
# Landing checks, called by .ci/run through `make ci`. Each step fails the
# target on its own failure; signoff verdicts OPEN and PARTIAL exit 0.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
CHECK_DIR := $(PROJECT_DIR)/build/checks

.PHONY: ci model-test unit-tests latency-test shift-test fourstate-test flat-test function-lane function-top function-eco1 eco1-unit-tests eco-cones-test area-test early-lane early-top early-eco1

model-test:
	$(PYTHON) tests/model/test_model.py

unit-tests:
	sh tests/units/run_front.sh
	sh tests/units/run_back.sh
	sh tests/units/run_top.sh
	sh tests/units/run_eq_gen.sh
	sh tests/units/run_review.sh

latency-test:
	sh tests/latency/run.sh

shift-test:
	sh tests/shift/run.sh

fourstate-test:
	sh tests/fourstate/run.sh

# The flat timing script on a small two-lane case, which reads the Liberty
# cache that the lane's placement has built.
flat-test: | $(LIB_FILES)
	sh tests/flat/run.sh

# Each signoff run gets its own folder, since a run empties its folder first.
function-lane:
	$(SIGNOFF) run signoff/ufr_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/ufr_lane.function

# The release 1.0 top's bench runs without mutants and coverage, whose
# results cannot change while its RTL and bench are frozen. The patched
# bench of release 1.1 takes both.
function-top:
	$(SIGNOFF) run signoff/hopen_ufr.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr.function

function-eco1: eco1-sources
	$(SIGNOFF) run signoff/hopen_ufr_eco1.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr_eco1.function

eco1-unit-tests: eco1-sources
	TOP_UNIT_BUILD=$(CHECK_DIR)/eco1_units sh $(ECO1_SRC)/tests/units/run_top.sh

eco-cones-test:
	sh tests/eco/run.sh

area-test:
	sh tests/area/run.sh

# The lane is judged on its placed database, the top on its netlist.
early-lane: ci-lane-place
	$(SIGNOFF) run signoff/ufr_lane.toml --early build/flow/ufr_lane/3_place.odb -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/ufr_lane.early

early-top: ci-top-synth lane-views
	$(SIGNOFF) run signoff/hopen_ufr.toml --early build/flow/hopen_ufr/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr.early

early-eco1: eco1-synth
	$(SIGNOFF) run signoff/hopen_ufr_eco1.toml --early build/flow/hopen_ufr_eco1/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr_eco1.early

# Three groups run side by side: the function checks of the frozen RTL,
# those of the patched RTL, and the flow. The patched copy is made first,
# since two groups read it.
CI_FUNCTION := model-test unit-tests latency-test shift-test fourstate-test area-test function-lane function-top
CI_ECO := eco-cones-test eco1-unit-tests function-eco1
CI_FLOW := ci-lane-place early-lane early-top early-eco1 flat-test

ci-group-%:
	@passed=0; failed=0; \
	for step in $(CI_$(shell echo $* | tr a-z A-Z)); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed $$failed" > $(CHECK_DIR)/$*.count

ci:
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/*.count; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco1-sources > $(CHECK_DIR)/eco1_sources.log 2>&1 || { cat $(CHECK_DIR)/eco1_sources.log; exit 1; }; \
	$(MAKE) --no-print-directory ci-group-function > $(CHECK_DIR)/function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-group-eco > $(CHECK_DIR)/eco.log 2>&1 & \
	$(MAKE) --no-print-directory ci-group-flow > $(CHECK_DIR)/flow.log 2>&1; \
	wait; \
	cat $(CHECK_DIR)/function.log $(CHECK_DIR)/eco.log $(CHECK_DIR)/flow.log; \
	passed=0; failed=0; \
	for group in function eco flow; do \
	  if [ -f $(CHECK_DIR)/$$group.count ]; then read p f < $(CHECK_DIR)/$$group.count; else p=0; f=1; echo "FAILED: group $$group did not finish"; fi; \
	  passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
