DESIGN := spittal_osc
LEVEL ?= $(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(LEVEL)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export PLATFORM_DIR BUILD_DIR

# Memories of a level beyond release 1.0's nine, by master, and their models
# for simulation.
LEVEL_MACROS ?=
LEVEL_MACRO_MODELS ?=
export LEVEL_MACROS

# A level other than release 1.0 passes its core period and flow settings in
# the environment and lists them in LEVEL_SETTINGS, a file that every stage's
# hash takes in.
LEVEL_SETTINGS ?=

SYNTH_TOOL := gatesyn
ROUTER := laypnr -exit
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SIGNOFF := signoff

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
TIMED = /usr/bin/time -o $(LOGS)/$(1).time -f '$(1) %e s %M KB'
FLOW_COMMON := flow/settings.tcl tools/flow.mk constraints/func.sdc $(LEVEL_SETTINGS)

# A stage reruns only when the hash of its inputs changes, so a stage whose
# netlist or DEF comes out the same stops a rerun there. The stamp is touched
# only when the hash changes.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script in the router, then draws the stage from its DEF.
define stage
	$(call TIMED,$(1)) $(ROUTER) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || (tail -30 $(LOGS)/$(1).log; exit 1)
	STAGE=$(1) $(PICTURE) flow/picture.tcl > $(LOGS)/$(1).picture.log 2>&1 \
	  || (tail -30 $(LOGS)/$(1).picture.log; exit 1)
endef

.PHONY: FORCE synth floorplan scan_swap pdn global_place scan_stitch detail_place cts route eco final \
        views handoff signoff-run signoff-release flow flow-ci flow-cases signoff-early flow-clean

# SYNTHESIS

$(STAMPS)/synth.sha: FORCE
	$(call stamp,tools/synth.tcl constraints/func.sdc tools/flow.mk $(LEVEL_SETTINGS) $(RTL_FILES))

$(BUILD_DIR)/synth/synth.v: $(STAMPS)/synth.sha
	@rm -rf $(BUILD_DIR)/synth
	@mkdir -p $(BUILD_DIR)/synth
	$(call TIMED,synth) $(SYNTH_TOOL) tools/synth.tcl $(BUILD_DIR)/synth constraints/func.sdc $(RTL_FILES) \
	  > $(LOGS)/synth.log 2>&1 || (tail -30 $(LOGS)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst|total)' $(BUILD_DIR)/synth/synth_results.txt

synth: $(BUILD_DIR)/synth/synth.v

# LAYOUT STAGES

# A level that keeps release 1.0's pins names 1.0's floorplan in PIN_SOURCE_DEF.
PIN_SOURCE_DEF ?=

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/synth/synth.v $(PIN_SOURCE_DEF) FORCE
	$(call stamp,flow/floorplan.tcl flow/picture.tcl $(FLOW_COMMON) $(PIN_SOURCE_DEF) $<)

$(BUILD_DIR)/floorplan/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call stage,floorplan)

$(STAMPS)/scan_swap.sha: $(BUILD_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD_DIR)/floorplan/floorplan.def)

$(BUILD_DIR)/scan_swap/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call stage,scan_swap)

$(STAMPS)/pdn.sha: $(BUILD_DIR)/scan_swap/scan_swap.odb FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON) $(BUILD_DIR)/scan_swap/scan_swap.def)

$(BUILD_DIR)/pdn/pdn.odb: $(STAMPS)/pdn.sha
	$(call stage,pdn)

$(STAMPS)/global_place.sha: $(BUILD_DIR)/pdn/pdn.odb FORCE
	$(call stamp,flow/global_place.tcl $(FLOW_COMMON) $(BUILD_DIR)/pdn/pdn.def)

$(BUILD_DIR)/global_place/global_place.odb: $(STAMPS)/global_place.sha
	$(call stage,global_place)

$(STAMPS)/scan_stitch.sha: $(BUILD_DIR)/global_place/global_place.odb FORCE
	$(call stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD_DIR)/global_place/global_place.def)

$(BUILD_DIR)/scan_stitch/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call stage,scan_stitch)

$(STAMPS)/detail_place.sha: $(BUILD_DIR)/scan_stitch/scan_stitch.odb FORCE
	$(call stamp,flow/detail_place.tcl $(FLOW_COMMON) $(BUILD_DIR)/scan_stitch/scan_stitch.def)

$(BUILD_DIR)/detail_place/detail_place.odb: $(STAMPS)/detail_place.sha
	$(call stage,detail_place)

$(STAMPS)/cts.sha: $(BUILD_DIR)/detail_place/detail_place.odb FORCE
	$(call stamp,flow/cts.tcl $(FLOW_COMMON) $(BUILD_DIR)/detail_place/detail_place.def)

$(BUILD_DIR)/cts/cts.odb: $(STAMPS)/cts.sha
	$(call stage,cts)

$(STAMPS)/route.sha: $(BUILD_DIR)/cts/cts.odb FORCE
	$(call stamp,flow/route.tcl $(FLOW_COMMON) $(BUILD_DIR)/cts/cts.def)

$(BUILD_DIR)/route/route.odb: $(STAMPS)/route.sha
	$(call stage,route)

# The ECO times the routed database from the routing stage's extraction, or
# from the SPEF files that ECO_SPEF_SLOW and ECO_SPEF_FAST name (sign-off's).
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
export ECO_SPEF_SLOW ECO_SPEF_FAST

$(STAMPS)/eco.sha: $(BUILD_DIR)/route/route.odb FORCE
	$(call stamp,flow/eco.tcl $(FLOW_COMMON) $(BUILD_DIR)/route/route.def $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))

$(BUILD_DIR)/eco/eco.odb: $(STAMPS)/eco.sha
	$(call stage,eco)

$(STAMPS)/final.sha: $(BUILD_DIR)/eco/eco.odb FORCE
	$(call stamp,flow/final.tcl $(FLOW_COMMON) $(BUILD_DIR)/eco/eco.def)

$(BUILD_DIR)/final/final.odb: $(STAMPS)/final.sha
	$(call stage,final)

floorplan: $(BUILD_DIR)/floorplan/floorplan.odb
scan_swap: $(BUILD_DIR)/scan_swap/scan_swap.odb
pdn: $(BUILD_DIR)/pdn/pdn.odb
global_place: $(BUILD_DIR)/global_place/global_place.odb
scan_stitch: $(BUILD_DIR)/scan_stitch/scan_stitch.odb
detail_place: $(BUILD_DIR)/detail_place/detail_place.odb
cts: $(BUILD_DIR)/cts/cts.odb
route: $(BUILD_DIR)/route/route.odb
eco: $(BUILD_DIR)/eco/eco.odb
final: $(BUILD_DIR)/final/final.gds

flow: final
	@cat $(LOGS)/*.time

# GDS AND VIEWS

GDS_TOOL := klayout -zz -r
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64 $(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The kit ships no layout of the SRAMs, which stay black boxes in the GDS.
$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/final/final.odb flow/gds.py
	DESIGN=$(DESIGN) DEF_FILE=$(BUILD_DIR)/final/final.def GDS_FILE=$@ LEF_FILES="$(LAYOUT_LEFS)" \
	  CELL_GDS="$(CELL_GDS)" EMPTY_CELLS='fakeram.*' \
	  $(call TIMED,gds) $(GDS_TOOL) flow/gds.py > $(LOGS)/gds.log 2>&1 || (tail -30 $(LOGS)/gds.log; exit 1)

$(BUILD_DIR)/final/final.%.lib: $(BUILD_DIR)/final/final.odb flow/views.tcl
	VIEW_CORNER=$* VIEW_MODE=func $(call TIMED,views_$*) $(ROUTER) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || (tail -30 $(LOGS)/views_$*.log; exit 1)

$(BUILD_DIR)/final/final.shift.sdc: $(BUILD_DIR)/final/final.odb flow/views.tcl constraints/shift.sdc
	VIEW_CORNER=slow VIEW_MODE=shift $(call TIMED,views_shift) $(ROUTER) flow/views.tcl > $(LOGS)/views_shift.log 2>&1 \
	  || (tail -30 $(LOGS)/views_shift.log; exit 1)

VIEW_CORNERS := slow typ fast
views: $(BUILD_DIR)/final/final.gds $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/final/final.$(corner).lib) \
       $(BUILD_DIR)/final/final.shift.sdc

# HAND-OFF

# Every view that integration takes, with the power table at the three loads.
HANDOFF := $(BUILD_DIR)/handoff
POWER_DIR ?= $(BUILD_DIR)/power
HANDOFF_FILES := gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib) slow.spef fast.spef func.sdc shift.sdc

handoff: views $(POWER_DIR)/power_table.txt
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for kind in $(HANDOFF_FILES); do cp $(BUILD_DIR)/final/final.$$kind $(HANDOFF)/$(DESIGN).$$kind || exit 1; done
	@cp $(POWER_DIR)/power_table.txt $(HANDOFF)/$(DESIGN).power.txt
	@ls -l $(HANDOFF)

# SIGN-OFF

SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_RELEASE_OUT ?= build/signoff/release
SIGNOFF_EARLY_OUT ?= build/signoff/early
SIGNOFF_ARGS ?=

signoff-run: views
	$(SIGNOFF) run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# The release bars compare the figures with runs/signoff.csv, which a recording
# run must have written and the checkout must hold first.
signoff-release: views
	$(SIGNOFF) run signoff/$(LEVEL).toml --release --out $(SIGNOFF_RELEASE_OUT)

# CHECKS

# Constraints and taps of the placed design against the limits, before routing.
signoff-early: global_place
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD_DIR)/global_place/global_place.def \
	  --out $(SIGNOFF_EARLY_OUT)

# Each case must stop its stage with the named message.
CASE_DIR := $(BUILD_DIR)/cases
define expect_failure
	@rm -rf $(CASE_DIR)/$(1)
	@mkdir -p $(CASE_DIR)/$(1)
	@cp -r $(BUILD_DIR)/$(2) $(CASE_DIR)/$(1)/
	@if [ -n "$(4)" ]; then BUILD_DIR=$(CASE_DIR)/$(1) $(ROUTER) $(4) > $(CASE_DIR)/$(1)/edit.log 2>&1 \
	  || (tail -20 $(CASE_DIR)/$(1)/edit.log; exit 1); fi
	@if BUILD_DIR=$(CASE_DIR)/$(1) FUNC_SDC=$(5) $(ROUTER) flow/$(3).tcl > $(CASE_DIR)/$(1)/run.log 2>&1; then \
	  echo "$(1): $(3) passed a bad input"; exit 1; fi
	@grep -q "$(6)" $(CASE_DIR)/$(1)/run.log || (echo "$(1): $(3) failed for another reason"; \
	  tail -5 $(CASE_DIR)/$(1)/run.log; exit 1)
	@echo "$(1): $(3) stopped as it should: $$(grep -m1 '$(6)' $(CASE_DIR)/$(1)/run.log)"
endef

flow-cases: global_place
	$(call expect_failure,unmatched_constraint,synth,floorplan,,tests/cases/unmatched_constraint.sdc,match nothing)
	$(call expect_failure,unconstrained_endpoint,pdn,global_place,,tests/cases/unconstrained_endpoint.sdc,check_setup found)
	$(call expect_failure,illegal_macro,pdn,global_place,tests/cases/illegal_macro.tcl,constraints/func.sdc,overlap)
	$(call expect_failure,floating_supply,pdn,global_place,tests/cases/floating_supply.tcl,constraints/func.sdc,is not connected)

flow-ci: global_place flow-cases

flow-clean:
	rm -rf $(BUILD_DIR)
