# SIGN-OFF
# `make signoff` builds both levels to GDS, runs the sign-off command on each
# level and then the project's own checks. Every step runs even after an
# earlier one failed, and the target fails at the end if any step did. The
# verdict SIGNOFF OPEN exits 0 and counts as passed here.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
# Extra options of both sign-off runs: --record writes their figures to
# runs/signoff.csv (a generated file, committed), and --release applies the
# release bars.
SIGNOFF_ARGS ?=
SIGNOFF_OUT := $(PROJECT_DIR)/build/scripts/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs

# The flow targets that build each level to GDS. The top is built on the
# lane views from the routed lane, so its build gets the same view source
# as lane-handoff.
LANE_BUILD_TARGETS ?= lane-final lane-handoff
TOP_BUILD_TARGETS ?= top-final
TOP_BUILD_VARS ?= LANE_VIEW_DB=$(LANE_DIR)/6_final.odb LANE_VIEW_STAGE=final VIEW_SPEF=$(LANE_DIR)/6_final.spef

FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift

# Steps joined by + run side by side, and each group starts once the one
# before it has ended. The lane's sign-off runs while the top is built, and
# the project's own scripts run beside the top's sign-off; flat timing reads
# the netlists and parasitics that both sign-off runs write, so it runs last.
SIGNOFF_STAGES := signoff-build-lane signoff-lane+signoff-build-top \
  signoff-top+signoff-fourstate+signoff-fourstate-netlist+signoff-gating+signoff-layout+signoff-power+signoff-shift+signoff-chains \
  signoff-flat
SIGNOFF_STEPS := $(subst +, ,$(SIGNOFF_STAGES))

.PHONY: signoff signoff-build $(SIGNOFF_STEPS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); failed=""; \
	for stage in $(SIGNOFF_STAGES); do \
	  jobs=""; \
	  for step in $$(echo $$stage | tr + ' '); do \
	    echo "=== $$step (started at $$(( $$(date +%s) - start )) s)"; \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 & jobs="$$jobs $$step:$$!"; \
	  done; \
	  for job in $$jobs; do \
	    step=$${job%%:*}; \
	    if wait $${job##*:}; then \
	      grep -E "^(FIGURE|PASS|FAIL|SIGNOFF)" $(SIGNOFF_LOGS)/$$step.log | tail -40; echo "passed: $$step"; \
	    else \
	      grep -E "^(FIGURE|PASS|FAIL|SIGNOFF)" $(SIGNOFF_LOGS)/$$step.log | tail -40; tail -5 $(SIGNOFF_LOGS)/$$step.log; \
	      echo "FAILED: $$step"; failed="$$failed $$step"; \
	    fi; \
	  done; \
	  echo "--- group ended at $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "all steps passed"

# BUILD
signoff-build: signoff-build-lane
	$(MAKE) --no-print-directory signoff-build-top

signoff-build-lane:
	$(MAKE) --no-print-directory $(LANE_BUILD_TARGETS)

signoff-build-top:
	$(MAKE) --no-print-directory $(TOP_BUILD_VARS) $(TOP_BUILD_TARGETS)

# SIGN-OFF COMMAND
# The lane runs ahead of the top and in signoff's default folder, since the
# top's check of its levels reads the lane's verdict from there.
signoff-lane:
	$(SIGNOFF) run signoff/ufr_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# FOUR-STATE SIMULATION
signoff-fourstate:
	sh tests/fourstate/run.sh

signoff-fourstate-netlist:
	sh tests/fourstate/run.sh $(TOP_DIR)/6_final.v $(LANE_DIR)/6_final.v

# CLOCK GATING
signoff-gating:
	GATING_DB=$(LANE_DIR)/6_final.odb $(OPENROAD) -exit -no_init scripts/gating_share.tcl
	GATING_DB=$(TOP_DIR)/6_final.odb GATING_LANE_DB=$(LANE_DIR)/6_final.odb $(OPENROAD) -exit -no_init scripts/gating_share.tcl

# LAYOUT TARGETS
signoff-layout:
	status=0; \
	for db in $(LANE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb; do \
	  LAYOUT_DB=$$db $(OPENROAD) -exit -no_init scripts/layout_targets.tcl || status=1; \
	done; exit $$status

# FLAT TIMING
# One sta session a corner and mode, on the netlists and parasitics that the
# sign-off runs above wrote.
signoff-flat:
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LANE_OUT=$(PROJECT_DIR)/build/signoff/ufr_lane FLAT_TOP_OUT=$(PROJECT_DIR)/build/signoff/$(TOP) \
	  FLAT_REPORT=$(SIGNOFF_OUT)/flat_$${mode}_$$corner.paths sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# POWER RATIOS
signoff-power: | $(LIB_FILES)
	$(PYTHON) scripts/power_ratios.py --design designs/$(TOP).json $(TOP_DIR)/6_final.v $(LANE_DIR)/6_final.v

# SCAN SHIFT
signoff-shift:
	sh tests/shift/run.sh

# SCAN CHAINS
signoff-chains:
	sh tests/chains/run.sh lane $(LANE_DIR)/6_final.v
	sh tests/chains/run.sh top $(TOP_DIR)/6_final.v $(LANE_DIR)/6_final.v
