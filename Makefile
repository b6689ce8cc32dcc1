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

.PHONY: all libs lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-handoff lane-eco lane-image lane-final-image lane-check lane-ci-checks ci-lane-place clean-lane FORCE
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
LANE_SIGNOFF_SDC := $(FLOW_DIR)/common/signoff_sdc.tcl constraints/$(LANE).clock_port.sdc
LANE_ENV = DESIGN=$(LANE) SETUP=$(LANE_SETUP) BLOCK_DIR=$(LANE_DIR)

$(eval $(call stamp,$(LANE_DIR)/synth.sum,$(LANE_RTL) designs/$(LANE).json $(COMMON) $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/common/scan_flops.v $(FLOW_DIR)/common/full_adders.v))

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

$(eval $(call stamp,$(LANE_DIR)/place.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/place.tcl $(FLOW_DIR)/common/stitch.tcl constraints/$(LANE).func.sdc,$(LANE_DIR)/2_floorplan.odb))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/place.sum
	$(call openroad_stage,$(FLOW_DIR)/common/place.tcl,3_place)
	cat $(LANE_DIR)/reports/3_place_cells.txt $(LANE_DIR)/reports/3_place_timing.txt

lane-place: $(LANE_DIR)/3_place.odb

$(eval $(call stamp,$(LANE_DIR)/cts.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/$(LANE)/clock.tcl $(LANE_SIGNOFF_SDC) constraints/$(LANE).func.sdc,$(LANE_DIR)/3_place.odb))

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/cts.sum
	$(call openroad_stage,$(FLOW_DIR)/common/cts.tcl,4_cts)
	cat $(LANE_DIR)/reports/4_cts_cells.txt $(LANE_DIR)/reports/4_cts_timing.txt

# TIMING REPORTS
# A stage's database is timed one mode and one corner a session, with the
# stage's own parasitics: estimates up to global route, extraction after.
LANE_TIMING := $(LANE_SIGNOFF_SDC) $(FLOW_DIR)/common/final_timing.tcl $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(LANE)/clock.tcl constraints/$(LANE).func.sdc constraints/$(LANE).shift.sdc
lane_reports = $(foreach mode,func shift,$(foreach corner,$(2),$(LANE_DIR)/reports/$(1)_$(mode)_$(corner).txt))

define lane_timing
$(LANE_DIR)/reports/$(1)_$(3)_$(4).txt: $(LANE_DIR)/$(1).odb $(LANE_TIMING) $(5)
	$(LANE_ENV) TIMING_DB=$(LANE_DIR)/$(1).odb TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_PARASITICS=$(2) TIMING_REPORT=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/common/final_timing.tcl > $(LANE_DIR)/logs/$(1)_$(3)_$(4).log 2>&1 \
	  || (tail -20 $(LANE_DIR)/logs/$(1)_$(3)_$(4).log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call lane_timing,4_cts,placement,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call lane_timing,5_1_grt,global_routing,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow typical fast,$(eval $(call lane_timing,6_final,$(LANE_DIR)/6_final.spef,$(mode),$(corner),$(LANE_DIR)/6_final.spef))))

lane-cts: $(LANE_DIR)/4_cts.odb $(call lane_reports,4_cts,slow fast)

# GLOBAL ROUTE
LANE_ROUTE_SETTINGS := $(LANE_SIGNOFF_SDC) $(FLOW_DIR)/$(LANE)/clock.tcl $(FLOW_DIR)/$(LANE)/route.tcl constraints/$(LANE).func.sdc
$(eval $(call stamp,$(LANE_DIR)/grt.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/global_route.tcl $(LANE_ROUTE_SETTINGS),$(LANE_DIR)/4_cts.odb))

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/grt.sum
	$(call openroad_stage,$(FLOW_DIR)/common/global_route.tcl,5_1_grt)
	cat $(LANE_DIR)/reports/5_1_grt_cells.txt $(LANE_DIR)/reports/5_1_grt_timing.txt

lane-grt: $(LANE_DIR)/5_1_grt.odb $(call lane_reports,5_1_grt,slow fast)

# DETAILED ROUTE
$(eval $(call stamp,$(LANE_DIR)/route.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/route.tcl $(FLOW_DIR)/common/fill.tcl $(FLOW_DIR)/common/cut_keepout.tcl $(LANE_ROUTE_SETTINGS),$(LANE_DIR)/5_1_grt.odb))

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/route.sum
	$(call openroad_stage,$(FLOW_DIR)/common/route.tcl,5_route)
	grep -E "^ROUTE" $(LANE_DIR)/logs/5_route.log

lane-route: $(LANE_DIR)/5_route.odb

# FINAL DATABASE
$(eval $(call stamp,$(LANE_DIR)/finish.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/finish.tcl,$(LANE_DIR)/5_route.odb))

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/finish.sum
	$(call openroad_stage,$(FLOW_DIR)/common/finish.tcl,6_final)
	cat $(LANE_DIR)/reports/6_final_cells.txt

$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef: $(LANE_DIR)/6_final.odb
	test -s $@

# GDS
# KLayout merges the kit's cell layouts into the routed DEF, as the stock
# flow does. The SRAM models have no layout and stay empty cells, and the
# LEF paths of the technology file count from the DEF's folder.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

$(LANE_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(LANE_DIR)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def $(LANE_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(LANE) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(LANE_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(LANE_DIR)/logs/6_gds.log; exit 1)
	! grep -q "ERROR" $(LANE_DIR)/logs/6_gds.log

lane-final: $(LANE_DIR)/6_final.gds $(LANE_DIR)/6_final.v $(call lane_reports,6_final,slow typical fast)
	@for report in $(call lane_reports,6_final,slow typical fast); do head -8 $$report | tr '\n' ' '; echo; done

# HAND-OFF VIEWS
# The top's view rules take the routed lane and its extracted parasitics.
lane-handoff: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef
	VIEW_SPEF=$(LANE_DIR)/6_final.spef $(MAKE) --no-print-directory lane-views LANE_VIEW_DB=$(LANE_DIR)/6_final.odb LANE_VIEW_STAGE=final

# ECO
$(eval $(call stamp,$(LANE_DIR)/eco.sum,$(COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(LANE)/eco.tcl $(FLOW_DIR)/common/fill.tcl $(FLOW_DIR)/common/cut_keepout.tcl constraints/$(LANE).func.sdc,$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef))

$(LANE_DIR)/7_eco.odb: $(LANE_DIR)/eco.sum
	$(call openroad_stage,$(FLOW_DIR)/$(LANE)/eco.tcl,7_eco)
	grep "^ECO" $(LANE_DIR)/logs/7_eco.log

lane-eco: $(LANE_DIR)/7_eco.odb

# LAYOUT PICTURE
# The GUI draws without a display through Qt's offscreen platform.
$(LANE_DIR)/lane_place.png: $(LANE_DIR)/3_place.odb $(FLOW_DIR)/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_DIR)/common/image.tcl > $(LANE_DIR)/logs/image.log 2>&1
	test -s $@

$(LANE_DIR)/lane_final.png: $(LANE_DIR)/6_final.odb $(FLOW_DIR)/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_DIR)/common/image.tcl > $(LANE_DIR)/logs/image_final.log 2>&1
	test -s $@

lane-image: $(LANE_DIR)/lane_place.png
lane-final-image: $(LANE_DIR)/lane_final.png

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
-include signoff.mk
-include handoff.mk
