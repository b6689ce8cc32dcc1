.PHONY: lane-views top-synth ci-top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-image top-final-image top-sources clean-top

# LANE VIEWS
# Abstract and timing views of the lane for the top, one OpenROAD session a
# corner. LANE_VIEW_DB names the lane stage that they come from. From the
# clock tree on, each view carries the lane's insertion delay, and a
# .latency file beside it gives the mean arrival at the lane's registers.
LANE_VIEWS := $(LANE_DIR)
LANE_VIEW_DB ?= $(LANE_DIR)/4_cts.odb
LANE_VIEW_STAGE ?= cts
LANE_VIEW_LIBS := $(foreach tag,SS TT FF,$(LANE_VIEWS)/$(LANE)_$(tag).lib)
VIEW_ENV = $(LANE_ENV) VIEW_DB=$(LANE_VIEW_DB) VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_DIR=$(LANE_VIEWS)

$(eval $(call stamp,$(LANE_VIEWS)/views.sum,$(COMMON) $(FLOW_DIR)/$(LANE)/views.tcl $(FLOW_DIR)/common/model_ocv.tcl constraints/$(LANE).func.sdc,$(LANE_VIEW_DB)))

define lane_view
$(LANE_VIEWS)/$(LANE)_$(1).lib: $(LANE_VIEWS)/views.sum | $(LIB_FILES)
	@mkdir -p $(LANE_DIR)/logs
	$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_LEF=$(3) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  $(FLOW_DIR)/$(LANE)/views.tcl > $(LANE_DIR)/logs/views_$(2).log 2>&1 || (tail -20 $(LANE_DIR)/logs/views_$(2).log; exit 1)

$(LANE_VIEWS)/$(LANE)_$(1).latency: $(LANE_VIEWS)/$(LANE)_$(1).lib
	@test -f $$@ || (echo "$$@ was not written"; exit 1)
endef
$(eval $(call lane_view,SS,slow,1))
$(eval $(call lane_view,TT,typical,))
$(eval $(call lane_view,FF,fast,))

$(LANE_VIEWS)/$(LANE).lef: $(LANE_VIEWS)/$(LANE)_SS.lib
	@test -f $@ || (echo "$@ was not written"; exit 1)

# The top's synthesis needs only the lane's ports, so a new timing view
# starts the top again from placement, and a new outline from the floorplan.
$(LANE_VIEWS)/$(LANE).ports: $(LANE_VIEWS)/$(LANE).lef
	awk '/^  PIN /{name = $$2} /^    DIRECTION /{print name, $$2}' $< > $@

lane-views: $(LANE_VIEW_LIBS) $(LANE_VIEWS)/$(LANE).lef $(LANE_VIEWS)/$(LANE).ports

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
$(eval $(call stamp,$(TOP_DIR)/synth.sum,$(TOP_RTL) designs/$(TOP).json $(TOP_COMMON) $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/common/scan_flops.v $(FLOW_DIR)/common/full_adders.v,$(LANE_VIEWS)/$(LANE).ports))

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
$(eval $(call stamp,$(TOP_DIR)/place.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/place.tcl $(FLOW_DIR)/common/stitch.tcl constraints/$(TOP).func.sdc $(LANE_VIEWS)/$(LANE)_SS.lib,$(TOP_DIR)/2_floorplan.odb))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sum
	$(call top_stage,$(FLOW_DIR)/common/place.tcl,3_place)
	cat $(TOP_DIR)/reports/3_place_cells.txt $(TOP_DIR)/reports/3_place_timing.txt

top-place: $(TOP_DIR)/3_place.odb

# TIMING REPORTS
# One mode and one corner a session, with the stage's own parasitics.
TOP_LANE_LIBS := $(foreach tag,SS FF,$(LANE_VIEWS)/$(LANE)_$(tag).lib)
TOP_TIMING := $(FLOW_DIR)/common/signoff_sdc.tcl $(FLOW_DIR)/common/final_timing.tcl $(FLOW_DIR)/$(TOP)/clock.tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
top_reports = $(foreach mode,func shift,$(foreach corner,$(2),$(TOP_DIR)/reports/$(1)_$(mode)_$(corner).txt))

define top_timing
$(TOP_DIR)/reports/$(1)_$(3)_$(4).txt: $(TOP_DIR)/$(1).odb $(TOP_TIMING) $(LANE_VIEW_LIBS) $(5)
	$(TOP_ENV) TIMING_DB=$(TOP_DIR)/$(1).odb TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_PARASITICS=$(2) TIMING_REPORT=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/common/final_timing.tcl > $(TOP_DIR)/logs/$(1)_$(3)_$(4).log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/$(1)_$(3)_$(4).log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call top_timing,4_cts,placement,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call top_timing,5_1_grt,global_routing,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow typical fast,$(eval $(call top_timing,6_final,$(TOP_DIR)/6_final.spef,$(mode),$(corner),$(TOP_DIR)/6_final.spef))))

# TOP CLOCK TREE
$(eval $(call stamp,$(TOP_DIR)/cts.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(TOP)/cts.tcl $(FLOW_DIR)/$(TOP)/balance.tcl $(FLOW_DIR)/$(TOP)/clock.tcl constraints/$(TOP).func.sdc $(TOP_LANE_LIBS) $(LANE_VIEWS)/$(LANE)_SS.latency,$(TOP_DIR)/3_place.odb))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sum
	$(call top_stage,$(FLOW_DIR)/$(TOP)/cts.tcl,4_cts)
	cat $(TOP_DIR)/reports/4_1_trunk.txt $(TOP_DIR)/reports/4_cts_cells.txt $(TOP_DIR)/reports/4_cts_timing.txt $(TOP_DIR)/reports/4_cts_lane_enable.txt

top-cts: $(TOP_DIR)/4_cts.odb $(call top_reports,4_cts,slow fast)

# TOP GLOBAL ROUTE
TOP_ROUTE_SETTINGS := $(FLOW_DIR)/$(TOP)/clock.tcl $(FLOW_DIR)/$(TOP)/route.tcl $(FLOW_DIR)/common/fill.tcl $(FLOW_DIR)/common/cut_keepout.tcl constraints/$(TOP).func.sdc
$(eval $(call stamp,$(TOP_DIR)/grt.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(TOP)/global_route.tcl $(FLOW_DIR)/$(TOP)/balance.tcl $(TOP_ROUTE_SETTINGS) $(TOP_LANE_LIBS),$(TOP_DIR)/4_cts.odb))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/grt.sum
	$(call top_stage,$(FLOW_DIR)/$(TOP)/global_route.tcl,5_1_grt)
	cat $(TOP_DIR)/reports/5_1_grt_cells.txt $(TOP_DIR)/reports/5_1_grt_timing.txt
	grep -E "^(Total|M[0-9])" $(TOP_DIR)/logs/5_1_grt.log | tail -11

top-grt: $(TOP_DIR)/5_1_grt.odb $(call top_reports,5_1_grt,slow fast)

# TOP DETAILED ROUTE
# The lane keep-out check reads the routed database afterwards, so that a
# failing check leaves the database to look at.
$(eval $(call stamp,$(TOP_DIR)/route.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(TOP)/detail_route.tcl $(TOP_ROUTE_SETTINGS),$(TOP_DIR)/5_1_grt.odb))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.sum
	$(call top_stage,$(FLOW_DIR)/$(TOP)/detail_route.tcl,5_route)
	grep -E "Total wire length|Total number of vias|violations" $(TOP_DIR)/logs/5_route.log | tail -4

$(TOP_DIR)/reports/5_route_lane_keepout.txt: $(TOP_DIR)/5_route.odb $(FLOW_DIR)/$(TOP)/lane_keepout.tcl $(FLOW_DIR)/$(TOP)/route.tcl
	KEEPOUT_DB=$< KEEPOUT_REPORT=$@ FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -exit -no_init $(FLOW_DIR)/$(TOP)/lane_keepout.tcl \
	  > $(TOP_DIR)/logs/5_route_keepout.log 2>&1 || (tail -5 $(TOP_DIR)/logs/5_route_keepout.log; exit 1)
	head -1 $@

top-route: $(TOP_DIR)/5_route.odb $(TOP_DIR)/reports/5_route_lane_keepout.txt

# TOP ECO
# One repair round on the extracted routed top, with only the nets that it
# touches routed again. With nothing to repair the routed database passes
# through unchanged. The stage fails on any router marker left.
$(eval $(call stamp,$(TOP_DIR)/eco.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/$(TOP)/eco_extract.tcl $(FLOW_DIR)/$(TOP)/eco.tcl $(FLOW_DIR)/$(TOP)/eco_apply.tcl $(TOP_ROUTE_SETTINGS) $(TOP_LANE_LIBS),$(TOP_DIR)/5_route.odb))

$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/eco.sum
	$(call top_stage,$(FLOW_DIR)/$(TOP)/eco_extract.tcl,5_2_eco_extract)
	$(call top_stage,$(FLOW_DIR)/$(TOP)/eco.tcl,5_2_eco)
	$(call top_stage,$(FLOW_DIR)/$(TOP)/eco_apply.tcl,5_2_eco_apply)
	$(TOP_ENV) ECO_STAGE=5_2_eco $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/$(TOP)/eco_extract.tcl \
	  > $(TOP_DIR)/logs/5_2_eco_after.log 2>&1 || (tail -20 $(TOP_DIR)/logs/5_2_eco_after.log; exit 1)
	grep -h "^ECO" $(TOP_DIR)/logs/5_2_eco.log $(TOP_DIR)/logs/5_2_eco_apply.log $(TOP_DIR)/logs/5_2_eco_after.log

top-eco: $(TOP_DIR)/5_2_eco.odb

# TOP FINAL DATABASE
$(eval $(call stamp,$(TOP_DIR)/finish.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/finish.tcl,$(TOP_DIR)/5_2_eco.odb))

# The setting is private, since the lane's own final database can be a
# prerequisite of the top's and must keep reading the lane's route.
$(TOP_DIR)/6_final.odb: private export FINISH_DB = $(TOP_DIR)/5_2_eco.odb
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.sum
	$(call top_stage,$(FLOW_DIR)/common/finish.tcl,6_final)
	cat $(TOP_DIR)/reports/6_final_cells.txt

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb
	test -s $@

# TOP GDS
# The kit's cell layouts are merged into the routed DEF as for the lane,
# with the lane cell left empty. The lane's own GDS then fills it.
TOP_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_VIEWS)/$(LANE).lef

$(TOP_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(LANE_VIEWS)/$(LANE).lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)

$(TOP_DIR)/6_cells.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(LANE)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_cells_gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/6_cells_gds.log; exit 1)
	! grep -q "ERROR" $(TOP_DIR)/logs/6_cells_gds.log

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_cells.gds $(LANE_DIR)/6_final.gds $(FLOW_DIR)/$(TOP)/merge_lane.py
	$(KLAYOUT) -zz -rd top_gds=$< -rd lane_gds=$(LANE_DIR)/6_final.gds -rd lane_cell=$(LANE) -rd out_gds=$@ \
	  -r $(FLOW_DIR)/$(TOP)/merge_lane.py > $(TOP_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1)
	cat $(TOP_DIR)/logs/6_gds.log

top-final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v $(call top_reports,6_final,slow typical fast) $(TOP_DIR)/top_final.png
	@for report in $(call top_reports,6_final,slow typical fast); do head -8 $$report | tr '\n' ' '; echo; done

# LAYOUT PICTURE
$(TOP_DIR)/top_place.png: $(TOP_DIR)/3_place.odb $(FLOW_DIR)/$(TOP)/image.tcl $(FLOW_DIR)/$(TOP)/image.py
	$(TOP_ENV) IMAGE_DB=$< IMAGE_DEF=$(TOP_DIR)/3_place.def $(OPENROAD) -exit -no_init $(FLOW_DIR)/$(TOP)/image.tcl > $(TOP_DIR)/logs/image.log 2>&1
	$(KLAYOUT) -zz -r $(FLOW_DIR)/$(TOP)/image.py -rd def_file=$(TOP_DIR)/3_place.def \
	  -rd lef_files=$$(sed -n 's/^LEFS //p' $(TOP_DIR)/logs/image.log) -rd image=$@

top-image: $(TOP_DIR)/top_place.png

# The routed top is drawn by the GUI without a display, supply nets hidden.
$(TOP_DIR)/top_final.png: $(TOP_DIR)/6_final.odb $(FLOW_DIR)/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_DIR)/common/image.tcl > $(TOP_DIR)/logs/image_final.log 2>&1
	test -s $@

top-final-image: $(TOP_DIR)/top_final.png

clean-top:
	rm -rf $(TOP_DIR)
