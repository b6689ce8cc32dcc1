.PHONY: eco1-sources eco1-synth eco1-place eco1-route eco1-final eco1-image clean-eco1

# ECO 1 SOURCES
# Release 1.1 sends the result words in bit-reversed point order. The frozen
# RTL and testbench stay as they are, and the patches in eco/ are applied to
# a copy under build/eco1.
ECO1 := hopen_ufr_eco1
ECO1_SRC := $(PROJECT_DIR)/build/eco1
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_TESTS := tests/units tests/shift tests/fourstate tests/cases
ECO1_COPIED := $(sort $(shell find rtl tb $(ECO1_TESTS) -type f))

$(eval $(call stamp,$(ECO1_SRC)/sources.sum,$(ECO1_PATCHES),$(ECO1_COPIED)))

$(ECO1_SRC)/patched: $(ECO1_SRC)/sources.sum $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb $(ECO1_SRC)/
	cp -r $(ECO1_TESTS) $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

eco1-sources: $(ECO1_SRC)/patched

# ECO 1 LAYOUT
# The ECO starts from the routed and signed-off release 1.0 top of this
# build and keeps every cell, wire and fill cell that the patch does not
# touch. Stages save a database each: 7_1_patch (patch placed and
# repaired), 7_2_route (patch routed), 7_3_eco (Vt swaps), then 6_final.
ECO1_DIR := $(FLOW_BUILD)/$(ECO1)
ECO1_ENV = DESIGN=$(TOP) SETUP=$(TOP_SETUP) BLOCK_DIR=$(ECO1_DIR) LANE_VIEWS=$(LANE_VIEWS) ECO_START_DIR=$(TOP_DIR) \
  ECO_PATCH=$(ECO1_DIR)/eco_patch.json ECO_PREFIX=eco1_
ECO1_RTL = $(filter-out build/eco1/rtl/lane/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(ECO1).json'))['files']))"))
ECO1_COMMON := $(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/hopen_ufr/eco1_slacks.tcl $(TOP_ROUTE_SETTINGS) $(TOP_LANE_LIBS)

define eco1_stage
	@mkdir -p $(ECO1_DIR)/logs
	$(ECO1_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) > $(ECO1_DIR)/logs/$(2).log 2>&1 || (tail -20 $(ECO1_DIR)/logs/$(2).log; exit 1)
endef

# SYNTHESIS OF THE PATCHED RTL
# The same script as the top's, so that registers keep their names and the
# cones that did not change come out alike.
$(eval $(call stamp,$(ECO1_DIR)/synth.sum,$(ECO1_RTL) $(TOP_COMMON) $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/common/scan_flops.v,$(ECO1_SRC)/patched $(LANE_VIEWS)/$(LANE).ports))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/synth.sum | $(LIB_FILES)
	@mkdir -p $(ECO1_DIR)/logs
	$(ECO1_ENV) RTL_FILES="$(ECO1_RTL)" $(YOSYS) -c $(FLOW_DIR)/common/synth.tcl -l $(ECO1_DIR)/logs/1_synth.log > /dev/null
	cat $(ECO1_DIR)/reports/synth_cells.txt

eco1-synth: $(ECO1_DIR)/1_synth.v

# CHANGED CONES
# The changed registers' next-state cones of the patched netlist, cut where
# a net of the routed top already carries the same function.
$(eval $(call stamp,$(ECO1_DIR)/cones.sum,$(FLOW_DIR)/hopen_ufr/eco_cones.py $(LANE_VIEWS)/$(LANE)_SS.lib,$(ECO1_DIR)/1_synth.v $(TOP_DIR)/1_synth.v $(TOP_DIR)/6_final.v))

$(ECO1_DIR)/eco_patch.json: $(ECO1_DIR)/cones.sum | $(LIB_FILES)
	$(PYTHON) $(FLOW_DIR)/hopen_ufr/eco_cones.py $(TOP_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v \
	  --liberty $(LIB_FILES) $(LANE_VIEWS)/$(LANE)_SS.lib --layout-netlist $(TOP_DIR)/6_final.v --prefix eco1 --out $@ \
	  > $(ECO1_DIR)/logs/eco_cones.log 2>&1 || (tail -5 $(ECO1_DIR)/logs/eco_cones.log; exit 1)
	grep "^ECO" $(ECO1_DIR)/logs/eco_cones.log

# PATCH, PLACEMENT AND REPAIR
$(eval $(call stamp,$(ECO1_DIR)/patch.sum,$(ECO1_COMMON) $(FLOW_DIR)/hopen_ufr/eco1_patch.tcl $(FLOW_DIR)/hopen_ufr/clock.tcl,$(ECO1_DIR)/eco_patch.json $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef))

$(ECO1_DIR)/7_1_patch.odb: $(ECO1_DIR)/patch.sum
	$(call eco1_stage,$(FLOW_DIR)/hopen_ufr/eco1_patch.tcl,7_1_patch)
	grep -h "^ECO" $(ECO1_DIR)/logs/7_1_patch.log

eco1-place: $(ECO1_DIR)/7_1_patch.odb

# ROUTE OF THE PATCH
$(eval $(call stamp,$(ECO1_DIR)/route.sum,$(ECO1_COMMON) $(FLOW_DIR)/hopen_ufr/eco1_route.tcl $(FLOW_DIR)/hopen_ufr/eco1_held_route.tcl,$(ECO1_DIR)/7_1_patch.odb))

# A round that ends on markers against held nets names them for the next
# round (exit code 3), which routes them again. Three rounds at most.
$(ECO1_DIR)/7_2_route.odb: $(ECO1_DIR)/route.sum
	@mkdir -p $(ECO1_DIR)/logs
	rm -f $(ECO1_DIR)/7_2_route_released.txt
	for round in 1 2 3; do \
	  status=0; \
	  $(ECO1_ENV) $(OPENROAD) -exit -no_init -threads $(THREADS) $(FLOW_DIR)/hopen_ufr/eco1_route.tcl \
	    > $(ECO1_DIR)/logs/7_2_route_$$round.log 2>&1 || status=$$?; \
	  grep -h "^ECO" $(ECO1_DIR)/logs/7_2_route_$$round.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -5 $(ECO1_DIR)/logs/7_2_route_$$round.log; exit 1; fi

eco1-route: $(ECO1_DIR)/7_2_route.odb

# VT SWAPS AFTER THE ROUTE
$(eval $(call stamp,$(ECO1_DIR)/swaps.sum,$(ECO1_COMMON) $(FLOW_DIR)/hopen_ufr/eco1_swaps.tcl $(FLOW_DIR)/hopen_ufr/eco1_apply.tcl $(FLOW_DIR)/hopen_ufr/clock.tcl,$(ECO1_DIR)/7_2_route.odb))

$(ECO1_DIR)/7_3_eco.odb: $(ECO1_DIR)/swaps.sum
	$(call eco1_stage,$(FLOW_DIR)/hopen_ufr/eco1_swaps.tcl,7_3_swaps)
	$(call eco1_stage,$(FLOW_DIR)/hopen_ufr/eco1_apply.tcl,7_3_apply)
	grep -h "^ECO" $(ECO1_DIR)/logs/7_3_swaps.log $(ECO1_DIR)/logs/7_3_apply.log

# FINAL DATABASE, NETLIST AND PARASITICS
$(eval $(call stamp,$(ECO1_DIR)/finish.sum,$(TOP_COMMON) $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/finish.tcl,$(ECO1_DIR)/7_3_eco.odb))

$(ECO1_DIR)/6_final.odb: private export FINISH_DB = $(ECO1_DIR)/7_3_eco.odb
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/finish.sum
	$(call eco1_stage,$(FLOW_DIR)/common/finish.tcl,6_final)
	cat $(ECO1_DIR)/reports/6_final_cells.txt

$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb
	test -s $@

# GDS
$(ECO1_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(LANE_VIEWS)/$(LANE).lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(ECO1_DIR)

$(ECO1_DIR)/6_cells.gds: $(ECO1_DIR)/6_final.def $(ECO1_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(LANE)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/logs/6_cells_gds.log 2>&1 || (tail -20 $(ECO1_DIR)/logs/6_cells_gds.log; exit 1)
	! grep -q "ERROR" $(ECO1_DIR)/logs/6_cells_gds.log

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_cells.gds $(LANE_DIR)/6_final.gds $(FLOW_DIR)/$(TOP)/merge_lane.py
	$(KLAYOUT) -zz -rd top_gds=$< -rd lane_gds=$(LANE_DIR)/6_final.gds -rd lane_cell=$(LANE) -rd out_gds=$@ \
	  -r $(FLOW_DIR)/$(TOP)/merge_lane.py > $(ECO1_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(ECO1_DIR)/logs/6_gds.log; exit 1)
	cat $(ECO1_DIR)/logs/6_gds.log

# LAYOUT PICTURE
$(ECO1_DIR)/top_final.png: $(ECO1_DIR)/6_final.odb $(FLOW_DIR)/common/image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_DIR)/common/image.tcl > $(ECO1_DIR)/logs/image_final.log 2>&1
	test -s $@

eco1-image: $(ECO1_DIR)/top_final.png

eco1-final: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/top_final.png

clean-eco1:
	rm -rf $(ECO1_DIR) $(ECO1_SRC)

# The ECO's stages sit on the release top, whose stages read the routed
# lane's views in a build that has a routed lane, so they are made with the
# same view source as the top's build in signoff.mk. Made with the default
# source, the lane's views would be written again from its tree database.
ECO1_LAYOUT_GOALS := $(filter eco1-synth eco1-place eco1-route eco1-final eco1-image early-eco1,$(MAKECMDGOALS))
ifneq ($(ECO1_LAYOUT_GOALS),)
ifneq ($(wildcard $(LANE_DIR)/6_final.odb),)
ifneq ($(LANE_VIEW_DB),$(LANE_DIR)/6_final.odb)
$(error $(ECO1_LAYOUT_GOALS) need the routed lane's views: make $(ECO1_LAYOUT_GOALS) LANE_VIEW_DB=$(LANE_DIR)/6_final.odb LANE_VIEW_STAGE=final VIEW_SPEF=$(LANE_DIR)/6_final.spef)
endif
endif
endif
