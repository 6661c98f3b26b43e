# The 1,200 MHz grade, built afresh from the release 1.1 sources in its own
# folder. Each target runs a target of the flow, the checks or the power runs
# in a make of its own, with the grade's folder, sources and settings.

GRADE := spittal_osc_1200
GRADE_DIR := build/$(GRADE)
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_PERIOD_NS := $(shell python3 flow/level_design.py --period $(GRADE_CONFIG))
GRADE_SETTINGS := $(GRADE_DIR)/settings.txt

# SETTINGS

# The period comes from the sign-off configuration alone. Synthesis at high
# effort takes a few minutes more and builds faster arithmetic. The routed
# database's last hold repair keeps 10 ps in hand, because on the first
# layout sign-off's extraction read the write buffer's data pins 6 ps worse
# at FF than the flow's (-0.8 against +5.1 ps).
GRADE_FLOW := CORE_PERIOD_NS=$(GRADE_PERIOD_NS) SYNTH_EFFORT=high ECO_HOLD_MARGIN=10

$(GRADE_SETTINGS): FORCE
	@mkdir -p $(GRADE_DIR)
	@printf '%s\n' $(GRADE_FLOW) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/design.json: eco/design.json $(GRADE_CONFIG) flow/level_design.py
	@mkdir -p $(GRADE_DIR)
	python3 flow/level_design.py eco/design.json $(GRADE_CONFIG) $@

# The pins are release 1.0's, copied from its floorplan, so that the grade
# drops into 1.0's place in the chip.
GRADE_PINS := build/$(DESIGN)/floorplan/floorplan.def

GRADE_ARGS = LEVEL=$(GRADE) BUILD_DIR=$(GRADE_DIR) RTL_FILES="$(ECO_RTL)" LEVEL_SETTINGS=$(GRADE_SETTINGS) \
  $(GRADE_FLOW) PIN_SOURCE_DEF=$(GRADE_PINS) PERIOD_NS=$(GRADE_PERIOD_NS) SIGNOFF_OUT=build/signoff/grade \
  SIGNOFF_RELEASE_OUT=build/signoff/grade_release SIGNOFF_EARLY_OUT=build/signoff/grade_early

.PHONY: grade-inputs grade-flow grade-global_place grade-detail_place grade-cts grade-route grade-final grade-views \
        grade-early grade-equivalence grade-function

grade-inputs: $(ECO_SRC)/patched $(GRADE_SETTINGS) $(GRADE_DIR)/design.json build/$(DESIGN)/floorplan/floorplan.odb

# FLOW

grade-flow grade-global_place grade-detail_place grade-cts grade-route grade-final grade-views: grade-inputs
	$(MAKE) $(patsubst grade-%,%,$@) $(GRADE_ARGS)

grade-early: grade-inputs
	$(MAKE) signoff-early $(GRADE_ARGS)

grade-equivalence: grade-inputs
	$(MAKE) equivalence $(GRADE_ARGS)

# FUNCTION CHECKS

# The sign-off command's function checks on the release 1.1 sources at the
# grade's period.
grade-function: grade-inputs
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade_function

# SIGN-OFF

# The project's checks read the grade's final files as release 1.0's do, with
# the release 1.1 RTL and testbench where they simulate.
GRADE_CHECK_ARGS = CHECK_DIR=build/checks_1200 VT_STAGE=final CLOCK_STAGE=final RESET_PATHS_STAGE=final \
  RESET_X_NETLIST=$(GRADE_DIR)/final/final.v RESET_X_RTL="$(ECO_RTL)" \
  FLOORPLAN_STAGES="global_place detail_place final" \
  CLOCK_SPEF_slow=$(GRADE_DIR)/final/final.slow.spef CLOCK_SPEF_fast=$(GRADE_DIR)/final/final.fast.spef \
  POWER_SIM_DIR=build/power_sim_1200 POWER_BENCH="$(ECO_BENCH_FILES)"

.PHONY: grade-signoff-run grade-signoff-release grade-checks grade-power grade-handoff grade-signoff

grade-signoff-run grade-signoff-release grade-handoff: grade-inputs
	$(MAKE) $(patsubst grade-%,%,$@) $(GRADE_ARGS) $(GRADE_CHECK_ARGS)

grade-checks: grade-inputs
	$(MAKE) checks check-clock check-scan $(GRADE_ARGS) $(GRADE_CHECK_ARGS)

grade-power: grade-inputs
	$(MAKE) power $(GRADE_ARGS) $(GRADE_CHECK_ARGS)

# The views first, then the sign-off command, the checks, the power runs and
# the hand-off folder side by side, each reporting even after another's miss.
grade-signoff: grade-inputs
	$(MAKE) views $(GRADE_ARGS)
	$(MAKE) -k signoff-run checks check-clock check-scan power handoff $(GRADE_ARGS) $(GRADE_CHECK_ARGS)

# CONTINUOUS INTEGRATION

# The function checks at the grade's period, and its flow through global
# placement with the equivalence proof of that netlist and the sign-off
# command's early checks.
ci-grade: grade-inputs
	$(MAKE) grade-function
	$(MAKE) global_place equivalence signoff-early $(GRADE_ARGS)

# PICTURE

# The final stage's picture, cut down for the run records.
.PHONY: grade-picture

runs/layout_1200.png: $(GRADE_DIR)/final/final.png
	convert $< -resize 1000x -colors 256 $@

grade-picture: runs/layout_1200.png

# PATH GROUPS

# Worst setup and hold of the plan's path groups, the write buffer's pins,
# the clock gates' enables and the macro taps, on the final database with its
# extraction and on the placed database with ideal clocks.
.PHONY: grade-groups

grade-groups: grade-inputs
	for stage in final detail_place; do \
	  BUILD_DIR=$(GRADE_DIR) STAGE=$$stage CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
	    openroad -no_init -no_splash -threads 4 -exit checks/grade_groups.tcl \
	    > $(GRADE_DIR)/logs/groups_$$stage.log 2>&1 || { tail -20 $(GRADE_DIR)/logs/groups_$$stage.log; exit 1; }; \
	done
