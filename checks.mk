# PROJECT CHECKS
# Landing checks, called by .ci/run through `make ci`. Each step fails the
# target on its own failure; signoff verdicts OPEN and PARTIAL exit 0.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
CHECK_DIR := $(PROJECT_DIR)/build/checks

.PHONY: ci model-test unit-tests latency-test shift-test fourstate-test flat-test area-test constraints-test function-lane function-top early-lane early-top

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

# The lane's shift constraints on its placed database: every chain link
# must be timed.
constraints-test: lane-place
	sh tests/constraints/run.sh

# Each signoff run gets its own folder, since a run empties its folder first.
function-lane:
	$(SIGNOFF) run signoff/ufr_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/ufr_lane.function

function-top:
	$(SIGNOFF) run signoff/hopen_ufr.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr.function

area-test:
	sh tests/area/run.sh

# The lane is judged on its placed database, the top on its netlist.
early-lane: lane-place
	$(SIGNOFF) run signoff/ufr_lane.toml --early build/flow/ufr_lane/3_place.odb -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/ufr_lane.early

# CI builds the lane through placement only, so the top's check reads lane
# views of the placed lane, which leave out the lane's tree. In a build with
# a routed lane the views are kept from its route, since the top's layout
# stages are stamped with them.
EARLY_VIEW_VARS = $(if $(wildcard $(LANE_DIR)/6_final.odb),$(TOP_BUILD_VARS),LANE_VIEW_DB=$(LANE_DIR)/3_place.odb LANE_VIEW_STAGE=place)

early-top:
	$(MAKE) --no-print-directory $(EARLY_VIEW_VARS) ci-top-synth lane-views
	$(SIGNOFF) run signoff/hopen_ufr.toml --early build/flow/hopen_ufr/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr.early

# Three groups run side by side: the tests and the lane's function checks,
# the top's function checks, whose mutants take the longest, and the flow.
CI_FUNCTION := model-test unit-tests latency-test shift-test fourstate-test area-test function-lane
CI_TOP := function-top
CI_FLOW := ci-lane-place constraints-test early-lane early-top flat-test

ci-group-%:
	@passed=0; failed=0; \
	for step in $(CI_$(shell echo $* | tr a-z A-Z)); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed $$failed" > $(CHECK_DIR)/$*.count

ci:
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/*.count; start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-group-function > $(CHECK_DIR)/function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-group-top > $(CHECK_DIR)/top.log 2>&1 & \
	$(MAKE) --no-print-directory ci-group-flow > $(CHECK_DIR)/flow.log 2>&1; \
	wait; \
	cat $(CHECK_DIR)/function.log $(CHECK_DIR)/top.log $(CHECK_DIR)/flow.log; \
	passed=0; failed=0; \
	for group in function top flow; do \
	  if [ -f $(CHECK_DIR)/$$group.count ]; then read p f < $(CHECK_DIR)/$$group.count; else p=0; f=1; echo "FAILED: group $$group did not finish"; fi; \
	  passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
