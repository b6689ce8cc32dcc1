.PHONY: handoff handoff-test

# HAND-OFF
# Views for chip integration, both levels in one folder. The flow's
# databases and sign-off's extraction are never prerequisites here, so that
# make handoff can't start a flow stage; a missing or stale source stops it.
HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := $(LANE) $(TOP)
HANDOFF_RELEASE := 2.0
HANDOFF_TAGS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2
HANDOFF_RUN ?=
STA ?= sta
HANDOFF_TOOL := $(PYTHON) $(FLOW_DIR)/handoff/handoff.py
HANDOFF_SCRIPTS := $(addprefix $(FLOW_DIR)/handoff/,handoff.py views.tcl check_timing.tcl layout_cells.tcl) $(FLOW_DIR)/common/model_ocv.tcl
HANDOFF_SOURCES := $(HANDOFF_LOGS)/sources.sum
HANDOFF_ENV = LANE_VIEWS=$(LANE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR)

handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_layer = $(shell $(PYTHON) -c "import tomllib; print(tomllib.load(open('signoff/$(1).limits.toml', 'rb'))['routing']['top_supply_layer'])")

# SOURCE CHECK
# make -n lists the flow's own stamp recipes with their inputs, the lane's
# views taken from its final database as lane-handoff makes them. Every
# stage of both levels must still match its stamp, and sign-off must have
# read the same final databases.
$(HANDOFF_SOURCES): FORCE
	@mkdir -p $(HANDOFF_LOGS)
	$(MAKE) -n --no-print-directory LANE_VIEW_DB=$(LANE_DIR)/6_final.odb LANE_VIEW_STAGE=final \
	  $(TOP_DIR)/finish.sum > $(HANDOFF_LOGS)/stamps.dry
	$(HANDOFF_TOOL) sources --project $(PROJECT_DIR) --dry $(HANDOFF_LOGS)/stamps.dry $(addprefix --level ,$(HANDOFF_LEVELS)) \
	  --extra $(HANDOFF_SCRIPTS) $(foreach level,$(HANDOFF_LEVELS),signoff/$(level).toml) $(wildcard constraints/*.sdc) \
	  $(foreach tag,$(HANDOFF_TAGS),$(LANE_VIEWS)/$(LANE)_$(tag).lib) \
	  --report $(HANDOFF_LOGS)/sources.txt --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# COPIES
# GDS and netlist from the flow's final stage, SPEF from sign-off's own
# extraction, SDC as sign-off reads each mode.
define handoff_copies
$(HANDOFF_DIR)/$(1).gds: $(HANDOFF_SOURCES)
	cp $(FLOW_BUILD)/$(1)/6_final.gds $$@

$(HANDOFF_DIR)/$(1).v: $(HANDOFF_SOURCES)
	cp $(FLOW_BUILD)/$(1)/6_final.v $$@

$(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(1)_$(tag).spef): $(HANDOFF_DIR)/$(1)_%.spef: $(HANDOFF_SOURCES)
	cp $(PROJECT_DIR)/build/signoff/$(1)/parasitics/$$*.spef $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1).$(mode).sdc): $(HANDOFF_DIR)/$(1).%.sdc: $(HANDOFF_SOURCES)
	$(HANDOFF_TOOL) sdc --project $(PROJECT_DIR) --toml signoff/$(1).toml --mode $$* --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# LIBERTY AND LEF
# One OpenROAD session a corner on the final database with that corner's
# extraction. The slow session writes the abstract too.
define handoff_view
$(HANDOFF_DIR)/$(1)_$(2).lib: $(HANDOFF_SOURCES) $(HANDOFF_DIR)/$(1).func.sdc $(HANDOFF_DIR)/$(1)_$(2).spef
	@mkdir -p $(HANDOFF_LOGS)/$(1)
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(call handoff_corner,$(2)) HANDOFF_DB=$(FLOW_BUILD)/$(1)/6_final.odb \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1).func.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_$(2).spef HANDOFF_TOP_LAYER=$(3) \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff/views.tcl \
	  > $(HANDOFF_LOGS)/$(1)/views_$(2).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(1)/views_$(2).log; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach tag,$(HANDOFF_TAGS),$(eval $(call handoff_view,$(level),$(tag),$(call handoff_layer,$(level))))))

$(HANDOFF_DIR)/%.lef: $(HANDOFF_DIR)/%_SS.lib
	@test -f $@ || (echo "$@ was not written"; exit 1)

# VIEW CHECKS
# Each view against its own database: the abstract against the routed DEF,
# each timing model against an STA session of the netlist with the same
# corner's SPEF, and the netlist, linked on its own, against the layout's
# instances. A report stays in logs/ whether it passes or not.
define handoff_checks
$(HANDOFF_LOGS)/$(1)/lef.ok: $(HANDOFF_DIR)/$(1).lef
	$(HANDOFF_TOOL) check-lef --level $(1) --lef $$< --layout $(FLOW_BUILD)/$(1)/6_final.def --report $(HANDOFF_LOGS)/$(1)/lef.txt
	@touch $$@

$(HANDOFF_LOGS)/$(1)/layout_cells.txt: $(HANDOFF_SOURCES)
	@mkdir -p $$(@D)
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_DB=$(FLOW_BUILD)/$(1)/6_final.odb HANDOFF_INSTANCES=$$@.new \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff/layout_cells.tcl \
	  > $(HANDOFF_LOGS)/$(1)/layout_cells.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(1)/layout_cells.log; exit 1)
	mv $$@.new $$@

$(HANDOFF_LOGS)/$(1)/netlist.ok: $(HANDOFF_LOGS)/$(1)/results_SS.txt $(HANDOFF_LOGS)/$(1)/layout_cells.txt
	$(HANDOFF_TOOL) check-netlist --netlist-cells $(HANDOFF_LOGS)/$(1)/netlist_cells_SS.txt \
	  --layout-cells $(HANDOFF_LOGS)/$(1)/layout_cells.txt --report $(HANDOFF_LOGS)/$(1)/netlist.txt
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_checks,$(level))))

define handoff_timing_check
$(HANDOFF_LOGS)/$(1)/results_$(2).txt: $(HANDOFF_DIR)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_$(2).spef $(HANDOFF_DIR)/$(1).func.sdc
	$(HANDOFF_TOOL) jobs --lib $(HANDOFF_DIR)/$(1)_$(2).lib --out $(HANDOFF_LOGS)/$(1)/jobs_$(2).txt
	$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(call handoff_corner,$(2)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_$(2).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1).func.sdc HANDOFF_WORK=$(HANDOFF_LOGS)/$(1) \
	  HANDOFF_JOBS=$(HANDOFF_LOGS)/$(1)/jobs_$(2).txt HANDOFF_RESULTS=$$@ HANDOFF_INSTANCES=$(HANDOFF_LOGS)/$(1)/netlist_cells_$(2).txt \
	  $(STA) -no_init -exit -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff/check_timing.tcl \
	  > $(HANDOFF_LOGS)/$(1)/timing_$(2).log 2>&1 || (grep -v "^Warning 1212" $(HANDOFF_LOGS)/$(1)/timing_$(2).log | tail -20; exit 1)
	@grep -q "^TIMING .* arcs measured" $(HANDOFF_LOGS)/$(1)/timing_$(2).log || (echo "$(1) $(2): the timing session did not finish"; exit 1)

$(HANDOFF_LOGS)/$(1)/timing_$(2).ok: $(HANDOFF_LOGS)/$(1)/results_$(2).txt
	$(HANDOFF_TOOL) compare-liberty --lib $(HANDOFF_DIR)/$(1)_$(2).lib --results $$< --report $(HANDOFF_LOGS)/$(1)/liberty_$(2).txt
	@touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach tag,$(HANDOFF_TAGS),$(eval $(call handoff_timing_check,$(level),$(tag)))))

# MANIFEST
# Written on every call, so that it names the checkout as it is now.
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).lef \
  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(level)_$(tag).lib) $(HANDOFF_DIR)/$(level).v \
  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_DIR)/$(level)_$(tag).spef) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).sdc))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level)/lef.ok $(HANDOFF_LOGS)/$(level)/netlist.ok \
  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_LOGS)/$(level)/timing_$(tag).ok))

handoff_origins = \
  $(1).gds="build/flow/$(1)/6_final.gds, flow stage finish" \
  $(1).v="build/flow/$(1)/6_final.v, flow stage finish, scan chains stitched" \
  $(1).lef="flow/handoff/views.tcl on build/flow/$(1)/6_final.odb" \
  $(foreach tag,$(HANDOFF_TAGS),$(1)_$(tag).lib="flow/handoff/views.tcl on build/flow/$(1)/6_final.odb with $(1)_$(tag).spef and $(1).func.sdc, its derates in the check and clock tree arcs") \
  $(foreach tag,$(HANDOFF_TAGS),$(1)_$(tag).spef="build/signoff/$(1)/parasitics/$(tag).spef, sign-off extraction") \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc="signoff/$(1).toml mode $(mode)")

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) FORCE
	$(HANDOFF_TOOL) manifest --project $(PROJECT_DIR) --release $(HANDOFF_RELEASE) --run "$(HANDOFF_RUN)" --sources $(HANDOFF_SOURCES) \
	  --checks $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(level)/lef.txt $(HANDOFF_LOGS)/$(level)/netlist.txt \
	    $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_LOGS)/$(level)/liberty_$(tag).txt)) \
	  --origin $(foreach level,$(HANDOFF_LEVELS),$(call handoff_origins,$(level))) --files $(HANDOFF_VIEWS) --out $@

handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $<

# CHECK TESTS
# Each view check and the source check on damaged copies; needs a finished
# make handoff.
handoff-test:
	sh tests/handoff/run.sh
