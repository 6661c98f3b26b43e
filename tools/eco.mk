# Release 1.1: the saturated-stress count, made as an ECO on the released
# layout. Included by the Makefile after flow.mk, whose released database it
# starts from. The patched sources, netlists and layout live in ECO_DIR.

ECO_DIR := build/spittal_osc_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/stress_sat.patch
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL = $(sort $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES)) $(ECO_SRC)/rtl/osc_sat_count.sv)
ECO_SOURCES := $(sort $(wildcard model/*.sv tb/*.sv tb/macros/*.sv tb/cells/*.sv))
ECO_TIMED = /usr/bin/time -o $(ECO_LOGS)/$(1).time -f '$(1) %e s %M KB'

define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script in the router on the ECO's folder, then draws it.
define eco_stage
	BUILD_DIR=$(ECO_DIR) RELEASED_BUILD=$(BUILD_DIR) $(call ECO_TIMED,$(2)) $(ROUTER) flow/$(1).tcl \
	  > $(ECO_LOGS)/$(2).log 2>&1 || (tail -30 $(ECO_LOGS)/$(2).log; exit 1)
	BUILD_DIR=$(ECO_DIR) STAGE=$(2) $(PICTURE) flow/picture.tcl > $(ECO_LOGS)/$(2).picture.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/$(2).picture.log; exit 1)
endef

.PHONY: eco-src eco-synth eco eco-final eco-views eco-handoff eco-signoff-run eco-signoff-release

# PATCHED SOURCES

# The released RTL, model and testbench are copied and patched; they stay
# untouched in the checkout, so that make still builds release 1.0.
$(ECO_STAMPS)/src.sha: FORCE
	$(call eco_stamp,$(ECO_PATCH) $(RTL_FILES) $(ECO_SOURCES))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

eco-src: $(ECO_SRC)/patched

# SYNTHESIS

# The released RTL is synthesized again with the released script, which must
# give the released netlist byte for byte, and its operator choices then guide
# the synthesis of the patched RTL.
$(ECO_DIR)/released/choices.txt: $(BUILD_DIR)/synth/synth.v tools/eco_synth.tcl
	@rm -rf $(ECO_DIR)/released
	@mkdir -p $(ECO_DIR)/released $(ECO_LOGS)
	$(call ECO_TIMED,synth_released) $(SYNTH_TOOL) tools/eco_synth.tcl $(ECO_DIR)/released constraints/func.sdc \
	  $(RTL_FILES) > $(ECO_LOGS)/synth_released.log 2>&1 || (tail -30 $(ECO_LOGS)/synth_released.log; exit 1)
	cmp $(ECO_DIR)/released/synth.v $(BUILD_DIR)/synth/synth.v

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/patched $(ECO_DIR)/released/choices.txt FORCE
	$(call eco_stamp,tools/eco_synth.tcl tools/synth.tcl constraints/func.sdc $(ECO_DIR)/released/choices.txt $(ECO_RTL))

$(ECO_DIR)/synth/synth.v: $(ECO_STAMPS)/synth.sha
	@rm -rf $(ECO_DIR)/synth
	@mkdir -p $(ECO_DIR)/synth
	LIKE=$(ECO_DIR)/released/choices.txt $(call ECO_TIMED,synth) $(SYNTH_TOOL) tools/eco_synth.tcl $(ECO_DIR)/synth \
	  constraints/func.sdc $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || (tail -30 $(ECO_LOGS)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst|total)' $(ECO_DIR)/synth/synth_results.txt
	@grep 'FLOW-063' $(ECO_LOGS)/synth.log

eco-synth: $(ECO_DIR)/synth/synth.v

# LAYOUT

# The patched netlist takes the released scan chains, and then the released
# logic in front of the stress update's registers, from release 1.0's final
# netlist, so that the saturation flags load the carry that the released
# adders compute (flow/eco_graft.py).
ECO_GRAFT_KEEP := u_upd.in_stress
ECO_GRAFT_MATCH := u_upd.in_sat
ECO_GRAFT_LIBS = $(EQCHECK_LIBS)

$(ECO_DIR)/netlist/chained.v: $(ECO_DIR)/synth/synth.v $(BUILD_DIR)/final/final.odb flow/eco_netlist.py
	@mkdir -p $(ECO_DIR)/netlist
	python3 flow/eco_netlist.py $(ECO_DIR)/synth/synth.v $(BUILD_DIR)/cts/chains.txt $@

$(ECO_DIR)/netlist/target.v: $(ECO_DIR)/netlist/chained.v $(BUILD_DIR)/final/final.odb flow/eco_graft.py
	python3 flow/eco_graft.py $< $(BUILD_DIR)/final/final.v $@ $(ECO_GRAFT_LIBS) \
	  --keep $(ECO_GRAFT_KEEP) --match $(ECO_GRAFT_MATCH) --cones $(ECO_DIR)/netlist/cones > $(ECO_DIR)/netlist/graft.txt
	@cat $(ECO_DIR)/netlist/graft.txt

$(ECO_STAMPS)/eco.sha: $(ECO_DIR)/netlist/target.v $(BUILD_DIR)/final/final.odb FORCE
	$(call eco_stamp,flow/functional_eco.tcl tools/eco_hooks.tcl $(FLOW_COMMON) constraints/shift.sdc $(ECO_DIR)/netlist/target.v \
	  $(BUILD_DIR)/final/final.def $(BUILD_DIR)/cts/chains.txt)

$(ECO_DIR)/eco/eco.odb: $(ECO_STAMPS)/eco.sha
	$(call eco_stage,functional_eco,eco)
	@cat $(ECO_DIR)/eco/changes.txt

$(ECO_STAMPS)/final.sha: $(ECO_DIR)/eco/eco.odb FORCE
	$(call eco_stamp,flow/final.tcl $(FLOW_COMMON) $(ECO_DIR)/eco/eco.def)

$(ECO_DIR)/final/final.odb: $(ECO_STAMPS)/final.sha
	$(call eco_stage,final,final)

$(ECO_DIR)/final/final.v $(ECO_DIR)/final/final.slow.spef $(ECO_DIR)/final/final.def: $(ECO_DIR)/final/final.odb ;

eco: $(ECO_DIR)/eco/eco.odb
eco-final: $(ECO_DIR)/final/final.odb

# GDS AND VIEWS

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.odb flow/gds.py
	DESIGN=$(DESIGN) DEF_FILE=$(ECO_DIR)/final/final.def GDS_FILE=$@ LEF_FILES="$(LAYOUT_LEFS)" \
	  CELL_GDS="$(CELL_GDS)" EMPTY_CELLS='fakeram.*' \
	  $(call ECO_TIMED,gds) $(GDS_TOOL) flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || (tail -30 $(ECO_LOGS)/gds.log; exit 1)

$(ECO_DIR)/final/final.%.lib: $(ECO_DIR)/final/final.odb flow/views.tcl
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$* VIEW_MODE=func $(call ECO_TIMED,views_$*) $(ROUTER) flow/views.tcl \
	  > $(ECO_LOGS)/views_$*.log 2>&1 || (tail -30 $(ECO_LOGS)/views_$*.log; exit 1)

$(ECO_DIR)/final/final.shift.sdc: $(ECO_DIR)/final/final.odb flow/views.tcl constraints/shift.sdc
	BUILD_DIR=$(ECO_DIR) VIEW_CORNER=slow VIEW_MODE=shift $(call ECO_TIMED,views_shift) $(ROUTER) flow/views.tcl \
	  > $(ECO_LOGS)/views_shift.log 2>&1 || (tail -30 $(ECO_LOGS)/views_shift.log; exit 1)

eco-views: $(ECO_DIR)/final/eco_cells.png $(ECO_DIR)/final/final.gds $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/final/final.$(corner).lib) \
           $(ECO_DIR)/final/final.shift.sdc

# HAND-OFF

ECO_HANDOFF := $(ECO_DIR)/handoff

eco-handoff: eco-views eco-power
	@test -f $(ECO_DIR)/power/power_table.txt || (echo "no power table on the ECO database"; exit 1)
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)
	@for kind in $(HANDOFF_FILES); do cp $(ECO_DIR)/final/final.$$kind $(ECO_HANDOFF)/$(DESIGN).$$kind || exit 1; done
	@cp $(ECO_DIR)/power/power_table.txt $(ECO_HANDOFF)/$(DESIGN).power.txt
	@ls -l $(ECO_HANDOFF)

# EQUIVALENCE

# The ECO's netlist is proved equal to the patched RTL in two steps. First
# the patched netlist with 1.0's scan chains (netlist/chained.v), by the
# equivalence check of 1.0's flow, with the patched synthesis' stages as
# hints. Then the graft, which puts the released cones in place of that
# netlist's own in front of u_upd.in_stress and u_upd.in_sat:
# checks/cone_equal.py applies every value of each group's inputs to both
# cones. The ECO stage's own edits (placement, repair, clock gates, scan) are
# in neither; the sign-off command's gate-level runs simulate the final
# netlist. Only exit 0 of the check and CONES EQUAL pass. The bad cases tie
# color 0's flag to color 1's data, which must not pass (the check ends
# without an answer on it, exit 2, rather than with a counterexample), and
# swap two outputs of the released cone, which must give CONES DIFFER.
ECO_EQCHECK_ROOT = $(shell readlink -f $(ECO_DIR))/eqcheck
ECO_EQCHECK_BUDGET ?= 900
ECO_CONES := $(ECO_DIR)/netlist/cones

define eco_eqcheck_inputs
	@rm -rf $(ECO_EQCHECK_ROOT)/$(1)
	@mkdir -p $(ECO_EQCHECK_ROOT)/$(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_BOX_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQCHECK_ROOT)/$(1)/in/findings.txt -o $(ECO_EQCHECK_ROOT)/$(1)/in/ref.v $(ECO_RTL) \
	  > $(ECO_EQCHECK_ROOT)/$(1)/ref.log 2>&1 || (tail -20 $(ECO_EQCHECK_ROOT)/$(1)/ref.log; exit 1)
	@cp -r $(ECO_DIR)/synth/stages $(ECO_EQCHECK_ROOT)/$(1)/in/stages
	python3 checks/strip_scan_out.py $(ECO_DIR)/netlist/chained.v $(ECO_EQCHECK_ROOT)/$(1)/in/net.v
	@libs=$$(printf "'%s', " $(EQCHECK_LIBS)); \
	  sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@BUDGET@|$(ECO_EQCHECK_BUDGET)|" tools/eqcheck/job.yaml \
	    > $(ECO_EQCHECK_ROOT)/$(1)/job.yaml
endef

define eco_eqcheck_job
	@cd $(ECO_EQCHECK_ROOT)/$(1) && /usr/bin/time -f '%e' -o wall.txt $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  echo $$? > $(ECO_EQCHECK_ROOT)/$(1)/exit.txt
	@grep -h 'Verdict' $(ECO_EQCHECK_ROOT)/$(1)/run.log | sed 's/^.*Verdict/Verdict/' | cut -c1-400
	@echo "eco $(1): exit $$(cat $(ECO_EQCHECK_ROOT)/$(1)/exit.txt) after $$(tail -1 $(ECO_EQCHECK_ROOT)/$(1)/wall.txt) s"
endef

.PHONY: eco-equivalence eco-equivalence-bad eco-cones eco-cones-bad

eco-equivalence: $(ECO_DIR)/netlist/target.v
	$(call eco_eqcheck_inputs,chained)
	$(call eco_eqcheck_job,chained)
	@test "$$(cat $(ECO_EQCHECK_ROOT)/chained/exit.txt)" = 0

eco-equivalence-bad: $(ECO_DIR)/netlist/target.v
	$(call eco_eqcheck_inputs,bad)
	python3 tests/cases/bad_eco_graft_carry.py $(ECO_EQCHECK_ROOT)/bad/in/net.v
	$(call eco_eqcheck_job,bad)
	@if [ "$$(cat $(ECO_EQCHECK_ROOT)/bad/exit.txt)" = 0 ]; then \
	  echo "eco-equivalence-bad: the check passed the flag on another color's data"; exit 1; fi
	@echo "eco-equivalence-bad: the flag on another color's data did not pass (exit $$(cat $(ECO_EQCHECK_ROOT)/bad/exit.txt))"

eco-cones: $(ECO_DIR)/netlist/target.v
	python3 checks/cone_equal.py $(ECO_CONES)/new_cone.v $(ECO_CONES)/released_cone.v $(ECO_CONES)/work \
	  --threads 8 > $(ECO_CONES)/check.txt; status=$$?; cat $(ECO_CONES)/check.txt; \
	  test $$status -eq 0 && tail -1 $(ECO_CONES)/check.txt | grep -q '^CONES EQUAL'

eco-cones-bad: $(ECO_DIR)/netlist/target.v
	python3 tests/cases/bad_cone_swap.py $(ECO_CONES)/released_cone.v $(ECO_CONES)/bad_released_cone.v
	python3 checks/cone_equal.py $(ECO_CONES)/new_cone.v $(ECO_CONES)/bad_released_cone.v $(ECO_CONES)/bad \
	  --threads 8 > $(ECO_CONES)/bad.txt; status=$$?; cat $(ECO_CONES)/bad.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^CONES DIFFER' $(ECO_CONES)/bad.txt; then \
	    echo "eco-cones-bad: the swapped outputs were not found"; exit 1; fi
	@echo "eco-cones-bad: the swapped outputs were found as they should be"

# SIGN-OFF

ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF_ARGS ?=

eco-signoff-run: eco-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

# The ECO's release bars compare its figures with its rows of runs/signoff.csv,
# which a recording run must have written and the checkout must hold first.
eco-signoff-release: eco-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --release --out build/signoff/eco_release

# CHECKS AND POWER

# The project's checks and the power runs read the ECO's files through their
# own make includes alone, so that no stage of the released flow is rebuilt
# for them. The floorplan rules compare the final layout with the released
# start of the floorplan.
ECO_CHECK_DIR := build/checks_eco
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,model/osc_ref_arith_pkg.sv model/osc_ref_codec_pkg.sv \
  model/osc_ref_model_pkg.sv tb/osc_tb_patterns_pkg.sv tb/spittal_osc_tb.sv)
ECO_CHECK_ARGS = BUILD_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_CHECK_DIR) START_DEF=$(BUILD_DIR)/scan_swap/scan_swap.def \
  FLOORPLAN_STAGES=final GATED_NETLIST=$(ECO_DIR)/synth/synth.v VT_STAGE=final \
  RESET_X_NETLIST=$(ECO_DIR)/final/final.v RESET_X_RTL="$(ECO_RTL)" RESET_PATHS_STAGE=final \
  CLOCK_STAGE=final CLOCK_SPEF_slow=$(ECO_DIR)/final/final.slow.spef CLOCK_SPEF_fast=$(ECO_DIR)/final/final.fast.spef \
  SCAN_CHAINS_final=$(ECO_DIR)/eco/chains.txt
ECO_POWER_ARGS = BUILD_DIR=$(ECO_DIR) POWER_SIM_DIR=build/power_sim_eco POWER_BENCH="$(ECO_BENCH_FILES)"

.PHONY: eco-checks eco-power

eco-checks: eco-views
	$(MAKE) -f tools/checks.mk checks check-clock check-scan $(ECO_CHECK_ARGS)

eco-power: eco-views
	$(MAKE) -f tools/power.mk power $(ECO_DIR)/power/power_table.txt $(ECO_POWER_ARGS)

# UNIT TEST OF THE COUNT

# No frame of a short run reaches the count's limit, so the count's module
# runs alone at its full width, 2^22 entries of four saturated subpixels. The
# run passes when its last line is BENCH PASS. The bad case stops the count
# at its limit no more, and must fail. The simulator's own report lines,
# which begin with a dash, are not read.
ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_UNIT_FILES := rtl/osc_sat_count.sv rtl/osc_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv tb/osc_sat_count_tb.sv
VERILATOR_UNIT := verilator --binary --timing --timescale 1ns/1ps -O3 -CFLAGS -O2 -Wno-fatal --top-module osc_sat_count_tb

define unit_test
	@rm -rf $(2) && mkdir -p $(2)
	@$(VERILATOR_UNIT) --Mdir $(2)/obj -o unit $(addprefix $(1)/,$(ECO_UNIT_FILES)) > $(2)/build.log 2>&1 \
	  || (tail -20 $(2)/build.log; exit 1)
	@$(2)/obj/unit > $(2)/run.log 2>&1; grep -v '^- ' $(2)/run.log | tail -n 4
endef

.PHONY: eco-unit eco-unit-bad eco-function

eco-unit: $(ECO_SRC)/patched
	$(call unit_test,$(ECO_SRC),$(ECO_UNIT_DIR)/good)
	@test "$$(grep -v '^- ' $(ECO_UNIT_DIR)/good/run.log | tail -n 1)" = "BENCH PASS" || (echo "eco-unit: the count's unit test failed"; exit 1)

eco-unit-bad: $(ECO_SRC)/patched
	@rm -rf $(ECO_UNIT_DIR)/bad_src && mkdir -p $(ECO_UNIT_DIR)/bad_src && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_UNIT_DIR)/bad_src/
	@patch -s -p1 -d $(ECO_UNIT_DIR)/bad_src < tests/cases/bad_sat_wrap.patch
	$(call unit_test,$(ECO_UNIT_DIR)/bad_src,$(ECO_UNIT_DIR)/bad)
	@grep -q 'BENCH FAIL' $(ECO_UNIT_DIR)/bad/run.log || (echo "eco-unit-bad: a count that wraps passed"; exit 1)
	@echo "eco-unit-bad: the wrapping count failed as it should"

# MUTANT 14

# Mutant 14 of the ECO's draw survives the bench. The proof reads the count's
# module and a copy mutated by a patch of tests/cases into one miter, with the
# project's model of the kit's clock gate, and sby proves their counts equal
# by k-induction under multiclock, so that each gate's latch stays a latch.
# Only sby's PASS of the whole proof passes. The bad case drops the frame's
# first entry from the running count's load enable, and must end in a
# counterexample on the count.
ECO_PROOF_DIR := $(ECO_DIR)/mutant_proof
ECO_PROOF_RUN := checks/mutant_proof/run.sh
ECO_PROOF_PATCH := tests/cases/mutant_14_running_gate.patch
ECO_PROOF_BAD_PATCH := tests/cases/bad_sat_running_enable.patch

.PHONY: eco-mutant-proof eco-mutant-proof-bad

eco-mutant-proof: $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS)
	@$(call ECO_TIMED,mutant_proof) $(ECO_PROOF_RUN) $(ECO_SRC) $(ECO_PROOF_PATCH) \
	  $(ECO_PROOF_DIR)/mutant_14; status=$$?; cat $(ECO_LOGS)/mutant_proof.time; \
	  log=$(ECO_PROOF_DIR)/mutant_14/sby.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$log 2>/dev/null \
	    || ! grep -q 'successful proof by k-induction' $$log; then \
	    echo "eco-mutant-proof: no proof of mutant 14 (exit $$status)"; exit 1; \
	  fi
	@echo "eco-mutant-proof: mutant 14 proved equal to the count's module"

eco-mutant-proof-bad: $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS)
	@$(call ECO_TIMED,mutant_proof_bad) $(ECO_PROOF_RUN) $(ECO_SRC) $(ECO_PROOF_BAD_PATCH) \
	  $(ECO_PROOF_DIR)/bad; status=$$?; cat $(ECO_LOGS)/mutant_proof_bad.time; \
	  log=$(ECO_PROOF_DIR)/bad/sby.log; \
	  if [ $$status -eq 0 ]; then echo "eco-mutant-proof-bad: the bad enable was proved equal"; exit 1; fi; \
	  if ! grep -q 'DONE (FAIL, rc=2)' $$log 2>/dev/null \
	    || ! grep -q 'failed assertion osc_sat_count_miter.count_equal' $$log; then \
	    echo "eco-mutant-proof-bad: failed for another reason (exit $$status)"; exit 1; \
	  fi
	@echo "eco-mutant-proof-bad: the bad enable failed as it should, with a counterexample on the count"

# FUNCTION CHECKS

# The sign-off command's function checks on the patched RTL and testbench.
eco-function: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only design,bench,coverage --out build/signoff/eco_function

# The port fault runs on the patched sources.
.PHONY: eco-fault-bench

eco-fault-bench: $(ECO_SRC)/patched
	$(MAKE) fault-bench FAULT_DIR=build/fault_bench_eco FAULT_RTL_DIR=$(ECO_SRC)/rtl

# DRC WINDOWS

# The sign-off DRC draws a fifth of the die's windows at random, and --seed
# draws others. ECO_DRC_SEEDS runs it once a seed on the ECO's GDS, and the
# coverage lists which of the windows with new or rerouted cells were drawn,
# by those runs and by the full sign-off run.
ECO_DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
PYTHON_EXE ?= /opt/eda/bin/python3
ECO_DRC_RUNS = $(ECO_SIGNOFF_OUT) $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/eco_drc_$(seed))

.PHONY: eco-windows eco-drc-seeds eco-drc-coverage eco-picture

$(ECO_DIR)/eco/windows.txt: $(ECO_DIR)/final/final.def $(BUILD_DIR)/final/final.def flow/eco_windows.py
	python3 flow/eco_windows.py $(BUILD_DIR)/final/final.def $(ECO_DIR)/final/final.def $@

eco-windows: $(ECO_DIR)/eco/windows.txt

build/signoff/eco_drc_%: eco-views
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only drc --seed $* --out $@

eco-drc-seeds: $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/eco_drc_$(seed))

eco-drc-coverage: $(ECO_DIR)/eco/windows.txt
	$(PYTHON_EXE) flow/drc_coverage.py $< $(ECO_DIR)/eco/drc_coverage.txt $(ECO_DRC_RUNS)

# PICTURE

# The new cells alone, with the SRAMs, on the final layout.
$(ECO_DIR)/final/eco_cells.png: $(ECO_DIR)/final/final.odb flow/eco_picture.tcl
	BUILD_DIR=$(ECO_DIR) CELL_LIST=$(ECO_DIR)/eco/added_cells.txt PICTURE_FILE=$@ $(PICTURE) flow/eco_picture.tcl \
	  > $(ECO_LOGS)/eco_picture.log 2>&1 || (tail -20 $(ECO_LOGS)/eco_picture.log; exit 1)

eco-picture: runs/eco-cells.png

runs/eco-cells.png: $(ECO_DIR)/final/eco_cells.png
	cp $< $@
