# The compact derivative: release 1.1's function with the codec's segment
# delay and stress FIFO in SRAM macros, on an outline of its own. Its sources
# are release 1.1's, patched once more; its layout is built afresh in its own
# folder with release 1.0's pin edges and order.

COMPACT := spittal_osc_compact
COMPACT_DIR := build/$(COMPACT)
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCH := compact/derivative.patch
COMPACT_CONFIG := signoff/$(COMPACT).toml
COMPACT_SETTINGS := $(COMPACT_DIR)/settings.txt
COMPACT_NEW_RTL := osc_seg_delay.sv osc_sram_32x46.sv osc_stress_fifo.sv
COMPACT_RTL = $(sort $(patsubst $(ECO_SRC)/%,$(COMPACT_SRC)/%,$(ECO_RTL)) $(addprefix $(COMPACT_SRC)/rtl/,$(COMPACT_NEW_RTL)))
COMPACT_MODELS = $(COMPACT_SRC)/tb/macros/fakeram_32x46.sv

include compact/settings.mk

$(COMPACT_SETTINGS): FORCE
	@mkdir -p $(COMPACT_DIR)
	@printf '%s\n' $(COMPACT_FLOW) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED SOURCES

# Release 1.1's patched tree, patched again; the checkout stays untouched.
$(COMPACT_DIR)/stamps/src.sha: $(ECO_SRC)/patched FORCE
	@mkdir -p $(COMPACT_DIR)/stamps
	@sha256sum $(COMPACT_PATCH) $(ECO_STAMPS)/src.sha | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_SRC)/patched: $(COMPACT_DIR)/stamps/src.sha
	@rm -rf $(COMPACT_SRC)
	@mkdir -p $(COMPACT_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(COMPACT_SRC)/
	patch -s -p1 -d $(COMPACT_SRC) < $(COMPACT_PATCH)
	@touch $@

$(COMPACT_DIR)/design.json: eco/design.json $(COMPACT_CONFIG) flow/level_design.py $(COMPACT_SRC)/patched
	python3 flow/level_design.py eco/design.json $(COMPACT_CONFIG) $@ --sources $(ECO_SRC)/ $(COMPACT_SRC)/ \
	  $(foreach file,$(COMPACT_NEW_RTL),--add $(COMPACT_SRC)/rtl/$(file)) --macro fakeram_32x46=$(COMPACT_MODELS)

# The pins keep release 1.0's edges and order, scaled to the new outline.
COMPACT_PINS := build/$(DESIGN)/floorplan/floorplan.def

COMPACT_ARGS = LEVEL=$(COMPACT) BUILD_DIR=$(COMPACT_DIR) RTL_FILES="$(COMPACT_RTL)" LEVEL_SETTINGS=$(COMPACT_SETTINGS) \
  $(COMPACT_FLOW) LEVEL_MACRO_MODELS=$(COMPACT_MODELS) PIN_SCALE_DEF=$(COMPACT_PINS) \
  SIGNOFF_OUT=build/signoff/compact SIGNOFF_RELEASE_OUT=build/signoff/compact_release \
  SIGNOFF_EARLY_OUT=build/signoff/compact_early

.PHONY: compact-src compact-inputs compact-synth compact-floorplan compact-flow compact-global_place \
        compact-detail_place compact-cts compact-route compact-eco compact-final compact-views compact-early \
        compact-equivalence compact-function compact-bench

compact-src: $(COMPACT_SRC)/patched

compact-inputs: $(COMPACT_SRC)/patched $(COMPACT_SETTINGS) $(COMPACT_DIR)/design.json \
  build/$(DESIGN)/floorplan/floorplan.odb

# FLOW

compact-synth compact-floorplan compact-flow compact-global_place compact-detail_place compact-cts compact-route \
compact-eco compact-final compact-views: compact-inputs
	$(MAKE) $(patsubst compact-%,%,$@) $(COMPACT_ARGS)

compact-early: compact-inputs
	$(MAKE) signoff-early $(COMPACT_ARGS)

compact-equivalence: compact-inputs
	$(MAKE) equivalence $(COMPACT_ARGS)

# FUNCTION CHECKS

# The sign-off command's function checks on the derivative's RTL with
# release 1.1's testbench.
compact-function: compact-inputs
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench --out build/signoff/compact_function

# The port fault runs on the derivative's sources, with its own memory model.
.PHONY: compact-fault-bench

compact-fault-bench: compact-inputs
	$(MAKE) fault-bench FAULT_DIR=build/fault_bench_compact FAULT_RTL_DIR=$(COMPACT_SRC)/rtl LEVEL_MACRO_MODELS=$(COMPACT_MODELS)

compact-coverage: compact-inputs
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/compact_mutants

# UNIT TESTS OF THE BUFFERS

# Each buffer module runs against the flop array of release 1.1 that it
# replaces, in random traffic, and must end with BENCH PASS. Each bad case
# breaks one rule of a buffer and must end with BENCH FAIL.
COMPACT_UNIT_DIR := $(COMPACT_DIR)/unit
COMPACT_UNITS := osc_seg_delay osc_stress_fifo
COMPACT_UNIT_FILES = rtl/osc_clock_gate.sv rtl/osc_sram_32x46.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  tb/macros/fakeram_32x46.sv rtl/$(1).sv $(COMPACT_UNIT_REFERENCE_$(1)) tb/$(1)_tb.sv
COMPACT_UNIT_REFERENCE_osc_stress_fifo := tb/osc_stress_fifo_ref.sv
COMPACT_BAD_CASES := $(sort $(wildcard tests/cases/bad_seg_delay_*.patch tests/cases/bad_stress_fifo_*.patch))
VERILATOR_COMPACT_UNIT = verilator --binary --timing --timescale 1ns/1ps -O3 -CFLAGS -O2 -Wno-fatal --top-module $(1)_tb

# $(1) unit, $(2) source tree, $(3) run folder
define compact_unit
	@rm -rf $(3) && mkdir -p $(3)
	@$(call VERILATOR_COMPACT_UNIT,$(1)) --Mdir $(3)/obj -o unit $(addprefix $(2)/,$(call COMPACT_UNIT_FILES,$(1))) \
	  > $(3)/build.log 2>&1 || (tail -20 $(3)/build.log; exit 1)
	@$(3)/obj/unit > $(3)/run.log 2>&1; grep -v '^- ' $(3)/run.log | tail -n 2
endef

.PHONY: compact-unit compact-unit-bad

compact-unit: $(addprefix compact-unit-,$(COMPACT_UNITS))

compact-unit-osc_%: $(COMPACT_SRC)/patched
	$(call compact_unit,osc_$*,$(COMPACT_SRC),$(COMPACT_UNIT_DIR)/osc_$*)
	@test "$$(grep -v '^- ' $(COMPACT_UNIT_DIR)/osc_$*/run.log | tail -n 1)" = "BENCH PASS" \
	  || (echo "compact-unit: osc_$* failed"; exit 1)

# The unit that a bad case breaks is named in the case's file name.
compact-unit-bad: $(patsubst tests/cases/%.patch,compact-case-%,$(COMPACT_BAD_CASES))
	@test -n "$(COMPACT_BAD_CASES)" || (echo "compact-unit-bad: no bad cases"; exit 1)

compact-case-%: $(COMPACT_SRC)/patched
	@rm -rf $(COMPACT_UNIT_DIR)/bad/$* && mkdir -p $(COMPACT_UNIT_DIR)/bad/$*/src
	@cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_UNIT_DIR)/bad/$*/src/
	@patch -s -p1 -d $(COMPACT_UNIT_DIR)/bad/$*/src < tests/cases/$*.patch
	$(call compact_unit,$(if $(findstring seg_delay,$*),osc_seg_delay,osc_stress_fifo),$(COMPACT_UNIT_DIR)/bad/$*/src,$(COMPACT_UNIT_DIR)/bad/$*/run)
	@grep -q 'BENCH FAIL' $(COMPACT_UNIT_DIR)/bad/$*/run/run.log || (echo "compact-unit-bad: $* passed"; exit 1)
	@echo "compact-unit-bad: $* failed as it should"

# SIGN-OFF

# The project's checks read the derivative's final files, with its own RTL,
# models and the release 1.1 testbench where they simulate.
COMPACT_BENCH_FILES = $(addprefix $(COMPACT_SRC)/,model/osc_ref_arith_pkg.sv model/osc_ref_codec_pkg.sv \
  model/osc_ref_model_pkg.sv tb/osc_tb_patterns_pkg.sv tb/spittal_osc_tb.sv)
COMPACT_CHECK_ARGS = CHECK_DIR=build/checks_compact VT_STAGE=final CLOCK_STAGE=final RESET_PATHS_STAGE=final \
  RESET_X_NETLIST=$(COMPACT_DIR)/final/final.v RESET_X_RTL="$(COMPACT_RTL)" \
  FLOORPLAN_STAGES="global_place detail_place final" \
  CLOCK_SPEF_slow=$(COMPACT_DIR)/final/final.slow.spef CLOCK_SPEF_fast=$(COMPACT_DIR)/final/final.fast.spef \
  POWER_SIM_DIR=build/power_sim_compact POWER_BENCH="$(COMPACT_BENCH_FILES)"

.PHONY: compact-signoff-run compact-signoff-release compact-checks compact-power compact-handoff compact-signoff

# The frozen check of signoff/spittal_osc_compact.toml starts from release
# 1.0's final DEF, which the final stage of 1.0 writes beside its database.
COMPACT_FROZEN_START := build/$(DESIGN)/final/final.odb

compact-signoff-run compact-signoff-release: $(COMPACT_FROZEN_START)

compact-signoff-run compact-signoff-release compact-handoff: compact-inputs
	$(MAKE) $(patsubst compact-%,%,$@) $(COMPACT_ARGS) $(COMPACT_CHECK_ARGS)

compact-checks: compact-inputs
	$(MAKE) checks check-clock check-scan $(COMPACT_ARGS) $(COMPACT_CHECK_ARGS)

compact-power: compact-inputs
	$(MAKE) power $(COMPACT_ARGS) $(COMPACT_CHECK_ARGS)

compact-signoff: compact-inputs $(COMPACT_FROZEN_START)
	$(MAKE) views $(COMPACT_ARGS)
	$(MAKE) -k signoff-run checks check-clock check-scan power handoff $(COMPACT_ARGS) $(COMPACT_CHECK_ARGS)

# HOLD MARGIN

# Endpoint slacks of the final database with the flow's extraction and with
# the extraction of the sign-off run that COMPACT_CORRELATION_RUN names, and
# their comparison, which gives the hold margin of the last repair.
COMPACT_CORRELATION_RUN ?= build/signoff/compact
COMPACT_CORRELATION_DIR := $(COMPACT_DIR)/correlation

.PHONY: compact-correlation

compact-correlation: compact-inputs
	@rm -rf $(COMPACT_CORRELATION_DIR) && mkdir -p $(COMPACT_CORRELATION_DIR)
	BUILD_DIR=$(COMPACT_DIR) $(COMPACT_FLOW) SPEF_SLOW=$(COMPACT_DIR)/final/final.slow.spef \
	  SPEF_FAST=$(COMPACT_DIR)/final/final.fast.spef SLACK_FILE=$(COMPACT_CORRELATION_DIR)/flow.txt \
	  $(ROUTER) flow/correlation.tcl > $(COMPACT_CORRELATION_DIR)/flow.log 2>&1 \
	  || (tail -20 $(COMPACT_CORRELATION_DIR)/flow.log; exit 1)
	BUILD_DIR=$(COMPACT_DIR) $(COMPACT_FLOW) SPEF_SLOW=$(COMPACT_CORRELATION_RUN)/parasitics/SS.spef \
	  SPEF_FAST=$(COMPACT_CORRELATION_RUN)/parasitics/FF.spef SLACK_FILE=$(COMPACT_CORRELATION_DIR)/signoff.txt \
	  $(ROUTER) flow/correlation.tcl > $(COMPACT_CORRELATION_DIR)/signoff.log 2>&1 \
	  || (tail -20 $(COMPACT_CORRELATION_DIR)/signoff.log; exit 1)
	python3 flow/correlation.py $(COMPACT_CORRELATION_DIR)/flow.txt $(COMPACT_CORRELATION_DIR)/signoff.txt \
	  $(COMPACT_CORRELATION_DIR)/report.txt

# CONTINUOUS INTEGRATION

# The function checks, the buffers' unit tests with their bad cases, and the
# flow through global placement with the equivalence proof of that netlist
# and the sign-off command's early checks.
ci-compact: compact-inputs
	$(MAKE) compact-function compact-unit compact-unit-bad compact-fault-bench
	$(MAKE) global_place equivalence signoff-early $(COMPACT_ARGS)

# PICTURE

.PHONY: compact-picture

runs/layout_compact.png: $(COMPACT_DIR)/final/final.png
	convert $< -resize 1000x -colors 256 $@

compact-picture: runs/layout_compact.png
