.PHONY: lane-views top-synth ci-top-synth top-floorplan top-place top-cts top-image top-sources clean-top

# LANE VIEWS
# Abstract and timing views of the lane for the top, one OpenROAD session a
# corner. LANE_VIEW_DB names the lane stage that they come from.
LANE_VIEWS := $(LANE_DIR)
LANE_VIEW_DB ?= $(LANE_DIR)/3_place.odb
LANE_VIEW_STAGE ?= place
LANE_VIEW_LIBS := $(foreach tag,SS TT FF,$(LANE_VIEWS)/$(LANE)_$(tag).lib)
VIEW_ENV = $(LANE_ENV) VIEW_DB=$(LANE_VIEW_DB) VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_DIR=$(LANE_VIEWS)

$(eval $(call stamp,$(LANE_VIEWS)/views.sum,$(COMMON) $(FLOW_DIR)/$(LANE)/views.tcl constraints/$(LANE).func.sdc,$(LANE_VIEW_DB)))

define lane_view
$(LANE_VIEWS)/$(LANE)_$(1).lib: $(LANE_VIEWS)/views.sum | $(LIB_FILES)
	@mkdir -p $(LANE_DIR)/logs
	$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_LEF=$(3) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  $(FLOW_DIR)/$(LANE)/views.tcl > $(LANE_DIR)/logs/views_$(2).log 2>&1 || (tail -20 $(LANE_DIR)/logs/views_$(2).log; exit 1)
endef
$(eval $(call lane_view,SS,slow,1))
$(eval $(call lane_view,TT,typical,))
$(eval $(call lane_view,FF,fast,))

$(LANE_VIEWS)/$(LANE).lef: $(LANE_VIEWS)/$(LANE)_SS.lib
	@test -f $@ || (echo "$@ was not written"; exit 1)

lane-views: $(LANE_VIEW_LIBS) $(LANE_VIEWS)/$(LANE).lef

# TOP
TOP := hopen_ufr
TOP_DIR := $(FLOW_BUILD)/$(TOP)
TOP_SETUP := $(FLOW_DIR)/$(TOP)/setup.tcl
TOP_COMMON := $(FLOW_DIR)/common/platform.tcl $(TOP_SETUP)
TOP_ENV = DESIGN=$(TOP) SETUP=$(TOP_SETUP) BLOCK_DIR=$(TOP_DIR) LANE_VIEWS=$(LANE_VIEWS)

# The lanes enter the top as a hardened block, so their RTL stays out of the
# top's synthesis.
TOP_RTL = $(filter-out rtl/lane/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['files']))"))

define top_stage
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 || (tail -20 $(TOP_DIR)/logs/$(2).log; exit 1)
endef

# TOP SYNTHESIS
$(eval $(call stamp,$(TOP_DIR)/synth.sum,$(TOP_RTL) designs/$(TOP).json $(TOP_COMMON) $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/common/scan_flops.v,$(LANE_VIEWS)/$(LANE)_SS.lib))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sum | $(LIB_FILES)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c $(FLOW_DIR)/common/synth.tcl -l $(TOP_DIR)/logs/1_synth.log > /dev/null
	cp $@ $(TOP_DIR)/synth.v
	cat $(TOP_DIR)/reports/synth_cells.txt

top-synth: $(TOP_DIR)/1_synth.v
ci-top-synth: $(TOP_DIR)/1_synth.v

# TOP FLOORPLAN
$(eval $(call stamp,$(TOP_DIR)/floorplan.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(TOP)/floorplan.tcl $(FLOW_DIR)/$(TOP)/pdn.tcl,$(TOP_DIR)/1_synth.v $(LANE_VIEWS)/$(LANE).lef))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call top_stage,$(FLOW_DIR)/$(TOP)/floorplan.tcl,2_floorplan)
	cat $(TOP_DIR)/reports/2_floorplan_cells.txt

top-floorplan: $(TOP_DIR)/2_floorplan.odb

# POWER SOURCES
# The bump feed points for sign-off are generated with the grid and kept in
# the repository beside their generator.
top-sources: $(TOP_DIR)/2_floorplan.odb
	cp $(TOP_DIR)/power_sources.toml $(FLOW_DIR)/$(TOP)/power_sources.toml

# TOP PLACEMENT
$(eval $(call stamp,$(TOP_DIR)/place.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/place.tcl constraints/$(TOP).func.sdc,$(TOP_DIR)/2_floorplan.odb))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sum
	$(call top_stage,$(FLOW_DIR)/common/place.tcl,3_place)
	cat $(TOP_DIR)/reports/3_place_cells.txt $(TOP_DIR)/reports/3_place_timing.txt

top-place: $(TOP_DIR)/3_place.odb

# TOP CLOCK TREE
$(eval $(call stamp,$(TOP_DIR)/cts.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/$(TOP)/clock.tcl constraints/$(TOP).func.sdc,$(TOP_DIR)/3_place.odb $(LANE_VIEWS)/$(LANE)_FF.lib))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sum
	$(call top_stage,$(FLOW_DIR)/common/cts.tcl,4_cts)
	cat $(TOP_DIR)/reports/4_cts_cells.txt $(TOP_DIR)/reports/4_cts_timing.txt

top-cts: $(TOP_DIR)/4_cts.odb

# LAYOUT PICTURE
KLAYOUT ?= klayout
$(TOP_DIR)/top_place.png: $(TOP_DIR)/3_place.odb $(FLOW_DIR)/$(TOP)/image.tcl $(FLOW_DIR)/$(TOP)/image.py
	$(TOP_ENV) IMAGE_DB=$< IMAGE_DEF=$(TOP_DIR)/3_place.def $(OPENROAD) -exit -no_init $(FLOW_DIR)/$(TOP)/image.tcl > $(TOP_DIR)/logs/image.log 2>&1
	$(KLAYOUT) -zz -r $(FLOW_DIR)/$(TOP)/image.py -rd def_file=$(TOP_DIR)/3_place.def \
	  -rd lef_files=$$(sed -n 's/^LEFS //p' $(TOP_DIR)/logs/image.log) -rd image=$@

top-image: $(TOP_DIR)/top_place.png

clean-top:
	rm -rf $(TOP_DIR)
