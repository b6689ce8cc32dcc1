SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOW_BUILD := $(PROJECT_DIR)/build/flow
LIB_CACHE := $(FLOW_BUILD)/lib
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
THREADS := 4

export PROJECT_DIR FLOW_DIR FLOW_HOME LIB_CACHE

.PHONY: all libs lane-synth lane-floorplan lane-place lane-cts lane-image lane-check lane-ci-checks ci-lane-place clean-lane FORCE
all: lane-place

# LIBERTY CACHE
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF TT, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIB_FILES := $(addprefix $(LIB_CACHE)/,$(KIT_LIBS))
libs: $(LIB_FILES)

$(LIB_CACHE)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then zcat $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

# CONTENT STAMPS
# A stage reruns when the checksum of its inputs changes, not their dates,
# because the checkout is laid anew while build/ is kept.
define stamp
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# LANE
LANE := ufr_lane
LANE_DIR := $(FLOW_BUILD)/$(LANE)
LANE_SETUP := $(FLOW_DIR)/$(LANE)/setup.tcl
LANE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(LANE).json'))['files']))")
COMMON := $(FLOW_DIR)/common/platform.tcl $(LANE_SETUP)
LANE_ENV = DESIGN=$(LANE) SETUP=$(LANE_SETUP) BLOCK_DIR=$(LANE_DIR)

$(eval $(call stamp,$(LANE_DIR)/synth.sum,$(LANE_RTL) designs/$(LANE).json $(COMMON) $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/common/scan_flops.v))

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/synth.sum | $(LIB_FILES)
	@mkdir -p $(LANE_DIR)/logs
	$(LANE_ENV) RTL_FILES="$(LANE_RTL)" $(YOSYS) -c $(FLOW_DIR)/common/synth.tcl -l $(LANE_DIR)/logs/1_synth.log > /dev/null
	cp $@ $(LANE_DIR)/synth.v
	cat $(LANE_DIR)/reports/synth_cells.txt

lane-synth: $(LANE_DIR)/1_synth.v

# OpenROAD runs with a fixed thread count, so that runs repeat exactly.
define openroad_stage
	@mkdir -p $(LANE_DIR)/logs
	$(LANE_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) > $(LANE_DIR)/logs/$(2).log 2>&1 || (tail -20 $(LANE_DIR)/logs/$(2).log; exit 1)
endef

$(eval $(call stamp,$(LANE_DIR)/floorplan.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(LANE)/floorplan.tcl $(FLOW_DIR)/$(LANE)/pdn.tcl,$(LANE_DIR)/1_synth.v))

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/floorplan.sum
	$(call openroad_stage,$(FLOW_DIR)/$(LANE)/floorplan.tcl,2_floorplan)
	cat $(LANE_DIR)/reports/2_floorplan_cells.txt

lane-floorplan: $(LANE_DIR)/2_floorplan.odb

$(eval $(call stamp,$(LANE_DIR)/place.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/place.tcl constraints/$(LANE).func.sdc,$(LANE_DIR)/2_floorplan.odb))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/place.sum
	$(call openroad_stage,$(FLOW_DIR)/common/place.tcl,3_place)
	cat $(LANE_DIR)/reports/3_place_cells.txt $(LANE_DIR)/reports/3_place_timing.txt

lane-place: $(LANE_DIR)/3_place.odb

$(eval $(call stamp,$(LANE_DIR)/cts.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/$(LANE)/clock.tcl constraints/$(LANE).func.sdc,$(LANE_DIR)/3_place.odb))

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/cts.sum
	$(call openroad_stage,$(FLOW_DIR)/common/cts.tcl,4_cts)
	cat $(LANE_DIR)/reports/4_cts_cells.txt $(LANE_DIR)/reports/4_cts_timing.txt

lane-cts: $(LANE_DIR)/4_cts.odb

# LAYOUT PICTURE
# The GUI draws without a display through Qt's offscreen platform.
$(LANE_DIR)/lane_place.png: $(LANE_DIR)/3_place.odb $(FLOW_DIR)/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_DIR)/common/image.tcl > $(LANE_DIR)/logs/image.log 2>&1
	test -s $@

lane-image: $(LANE_DIR)/lane_place.png

# FLOORPLAN AND SCAN CHECK
lane-check: $(LANE_DIR)/3_place.odb
	$(LANE_ENV) CHECK_DB=$(LANE_DIR)/3_place.odb $(OPENROAD) -exit -no_init $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LANE_DIR)/logs/check_floorplan.log | grep -E "^(PASS|FAIL|CHECK_FLOORPLAN)"

# CI
# The placed lane must have no unconstrained endpoint, no SDC name that
# matches nothing, legal SRAMs and every supply pin on the grid.
lane-ci-checks: $(LANE_DIR)/3_place.odb
	$(LANE_ENV) CHECK_DB=$< $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/common/ci_checks.tcl > $(LANE_DIR)/logs/ci_checks.log 2>&1 || true
	grep -E "^(PASS|FAIL|CI_CHECKS)" $(LANE_DIR)/logs/ci_checks.log
	! sed -n '/^SDC /,/^SDC END/p' $(LANE_DIR)/logs/ci_checks.log | grep -E "WARNING STA-[0-9]+\].* not found"
	! grep -E "^Error|CI_CHECKS FAIL" $(LANE_DIR)/logs/ci_checks.log
	grep -q "^CI_CHECKS PASS" $(LANE_DIR)/logs/ci_checks.log

ci-lane-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lane-place lane-ci-checks lane-check; status=$$?; \
	echo "ci-lane-place took $$(( $$(date +%s) - start )) s"; exit $$status

clean-lane:
	rm -rf $(LANE_DIR)

FORCE:

-include $(FLOW_DIR)/hopen_ufr/hopen_ufr.mk
-include checks.mk
