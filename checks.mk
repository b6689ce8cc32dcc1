# PROJECT CHECKS
# Landing checks, called by .ci/run through `make ci`. Each step fails the
# target on its own failure; signoff verdicts OPEN and PARTIAL exit 0.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
CHECK_DIR := $(PROJECT_DIR)/build/checks

.PHONY: ci model-test unit-tests latency-test shift-test bench-lane bench-top early-lane early-top

model-test:
	$(PYTHON) tests/model/test_model.py

unit-tests:
	sh tests/units/run_front.sh
	sh tests/units/run_back.sh
	sh tests/units/run_top.sh
	sh tests/units/run_eq_gen.sh

latency-test:
	sh tests/latency/run.sh

shift-test:
	sh tests/shift/run.sh

# Each signoff run gets its own folder, since a run empties its folder first.
bench-lane:
	$(SIGNOFF) run signoff/ufr_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/ufr_lane.function

bench-top:
	$(SIGNOFF) run signoff/hopen_ufr.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr.function

# The lane is judged on its placed database, the top on its netlist.
early-lane: ci-lane-place
	$(SIGNOFF) run signoff/ufr_lane.toml --early build/flow/ufr_lane/3_place.odb -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/ufr_lane.early

early-top: ci-top-synth
	$(SIGNOFF) run signoff/hopen_ufr.toml --early build/flow/hopen_ufr/1_synth.v -j $(SIGNOFF_JOBS) --out $(CHECK_DIR)/hopen_ufr.early

CI_STEPS := model-test unit-tests latency-test shift-test bench-lane bench-top ci-lane-place early-lane early-top

# Every step runs, and the summary line counts them.
ci:
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
