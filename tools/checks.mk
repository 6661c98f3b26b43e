# Project checks of the targets that sign-off does not measure, included by the Makefile.
# Each check prints CHECK NAME PASS|FAIL FIGURE LIMIT and stops make on a miss.
# They read what the flow has built and build nothing themselves, so the flow
# stages that they read must run first.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD_DIR ?= build/spittal_osc
CHECK_DIR ?= build/checks
export PLATFORM_DIR BUILD_DIR

CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_SIM := poppy sim --threads 4 --timescale 1ns/1ps

# INPUTS

FLOORPLAN_STAGES ?= global_place detail_place
START_DEF ?= $(BUILD_DIR)/scan_swap/scan_swap.def
GATED_NETLIST ?= $(BUILD_DIR)/synth/synth.v
VT_STAGE ?= detail_place
RESET_X_NETLIST ?= $(BUILD_DIR)/synth/synth.v
RESET_PATHS_STAGE ?= detail_place
CLOCK_STAGE ?= cts
CLOCK_SPEF_slow ?=
CLOCK_SPEF_fast ?=
POWER_DIR ?= $(BUILD_DIR)/power
POWER_REPORTS ?= $(POWER_DIR)/workload.rpt $(POWER_DIR)/rate60.rpt $(POWER_DIR)/idle.rpt

RESET_X_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_128x64.sv \
                  tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/AND2x2_ASAP7_75t_L.sv $(LEVEL_MACRO_MODELS)
RESET_X_CELLS := $(CHECK_DIR)/cells/asap7_R.v $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v
RESET_X_RTL ?= $(sort $(wildcard rtl/*.sv))

# Lines of the tools' own chatter that the terminal does not need; the logs keep them.
CHECK_NOISE := ^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO|\[WARNING)|: warning: 

# Runs a check into its log and shows its findings. It fails unless the check
# exits 0 and prints its PASS line, so a crash or a missing input fails too.
define check
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v -E '$(CHECK_NOISE)' $(CHECK_DIR)/$(1).log | tail -n 60; \
	if [ $$status -ne 0 ] || ! grep -q -E '^CHECK [a-z_]+ PASS ' $(CHECK_DIR)/$(1).log; then \
	  grep -q '^CHECK ' $(CHECK_DIR)/$(1).log || echo "CHECK $(1) FAIL error none (see $(CHECK_DIR)/$(1).log)"; \
	  exit 1; \
	fi
endef

# Runs a check on a deliberate bad input. It must fail with a figure, not with an error.
define expect_miss
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi; \
	if ! grep -q -E '^CHECK [a-z_]+ FAIL ' $(CHECK_DIR)/$(1).log || grep -q -E '^CHECK [a-z_]+ FAIL error ' $(CHECK_DIR)/$(1).log; then \
	  echo "$(1): failed for another reason"; tail -n 5 $(CHECK_DIR)/$(1).log; exit 1; \
	fi; \
	echo "$(1): failed as it should: $$(grep '^CHECK ' $(CHECK_DIR)/$(1).log)"
endef

# Writes a bad input from a good one with an edit script of tests/cases.
define bad_input
	@mkdir -p $(CHECK_DIR)
	@DESIGN_FILE=$(2) BAD_FILE=$(CHECK_DIR)/$(1).def $(CHECK_OPENROAD) tests/cases/$(1).tcl \
	  > $(CHECK_DIR)/$(1).edit.log 2>&1 || (tail -n 5 $(CHECK_DIR)/$(1).edit.log; exit 1)
endef

.PHONY: checks check-floorplan check-gated check-vt check-reset-x check-reset-x-rtl check-reset-x-netlist \
        check-reset-paths check-clock check-power check-bad check-bad-clock

checks: check-floorplan check-gated check-vt check-reset-x check-reset-paths

# FLOORPLAN AND SCAN

check-floorplan: $(addprefix check-floorplan-,$(FLOORPLAN_STAGES))

check-floorplan-%:
	$(call check,floorplan_rules.$*,DESIGN_FILE=$(BUILD_DIR)/$*/$*.def START_DEF=$(START_DEF) STAGE=$* \
	  $(CHECK_OPENROAD) checks/floorplan_rules.tcl)

# CLOCK GATING AND THRESHOLD VOLTAGE

check-gated:
	$(call check,gated_flops,DESIGN_FILE=$(GATED_NETLIST) $(CHECK_OPENROAD) checks/gated_flops.tcl)

check-vt:
	$(call check,vt_share,DESIGN_FILE=$(BUILD_DIR)/$(VT_STAGE)/$(VT_STAGE).def $(CHECK_OPENROAD) checks/vt_share.tcl)

# RESET

# The kit's cell models name the regular-threshold cells only: the copies for the
# other flavours are made at run time, outside the repository.
$(RESET_X_CELLS) &: checks/cell_models.py
	python3 checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(CHECK_DIR)/cells ICGx1_ASAP7_75t_L AND2x2_ASAP7_75t_L

RESET_X_SIM = $(CHECK_SIM) --top reset_x_tb --seed 1
RESET_X_NETLIST_FILES = -nospecify $(RESET_X_MODELS) $(RESET_X_CELLS) $(RESET_X_NETLIST) checks/reset_x_tb.sv

check-reset-x: check-reset-x-rtl $(if $(RESET_X_NETLIST),check-reset-x-netlist)

check-reset-x-rtl:
	$(call check,reset_x.rtl,$(RESET_X_SIM) $(RESET_X_MODELS) $(RESET_X_RTL) checks/reset_x_tb.sv)

check-reset-x-netlist: $(RESET_X_CELLS)
	$(call check,reset_x.netlist,$(RESET_X_SIM) $(RESET_X_NETLIST_FILES))

check-reset-paths:
	$(call check,reset_paths,DESIGN_FILE=$(BUILD_DIR)/$(RESET_PATHS_STAGE)/$(RESET_PATHS_STAGE).def \
	  $(CHECK_OPENROAD) checks/reset_paths.tcl)

# CLOCK TREE AND POWER

CLOCK_DEF = $(BUILD_DIR)/$(CLOCK_STAGE)/$(CLOCK_STAGE).def

# Only the slow corner holds a bar. The fast run reports the port registers'
# arrivals for the clock tree record.
check-clock: check-clock-slow check-clock-fast

check-clock-%:
	$(call check,clock_tree_$*,DESIGN_FILE=$(CLOCK_DEF) CORNER=$* SPEF=$(CLOCK_SPEF_$*) \
	  $(CHECK_OPENROAD) checks/clock_tree.tcl)

check-power:
	$(call check,power_ratios,python3 checks/power_ratios.py $(POWER_REPORTS))

# BAD INPUTS

# Each check must fail on its own bad case with a figure, not an error.
check-bad:
	$(call bad_input,bad_floorplan,$(BUILD_DIR)/detail_place/detail_place.def)
	$(call expect_miss,bad_floorplan,DESIGN_FILE=$(CHECK_DIR)/bad_floorplan.def START_DEF=$(START_DEF) \
	  STAGE=detail_place $(CHECK_OPENROAD) checks/floorplan_rules.tcl)
	@if grep -q -E '^[a-z_]+ +ok ' $(CHECK_DIR)/bad_floorplan.log; then \
	  echo "bad_floorplan: some rules were not broken:"; grep -E '^[a-z_]+ +ok ' $(CHECK_DIR)/bad_floorplan.log; exit 1; fi
	$(call bad_input,bad_gated_flops,$(BUILD_DIR)/synth/synth.v)
	$(call expect_miss,bad_gated_flops,DESIGN_FILE=$(CHECK_DIR)/bad_gated_flops.def $(CHECK_OPENROAD) checks/gated_flops.tcl)
	$(call bad_input,bad_vt_share,$(BUILD_DIR)/detail_place/detail_place.def)
	$(call expect_miss,bad_vt_share,DESIGN_FILE=$(CHECK_DIR)/bad_vt_share.def $(CHECK_OPENROAD) checks/vt_share.tcl)
	$(call expect_miss,bad_reset_x,$(RESET_X_SIM) $(RESET_X_MODELS) $(filter-out rtl/osc_reset_sync.sv,$(RESET_X_RTL)) \
	  tests/cases/bad_reset_x.sv checks/reset_x_tb.sv)
	$(call bad_input,bad_reset_paths,$(BUILD_DIR)/detail_place/detail_place.def)
	$(call expect_miss,bad_reset_paths,DESIGN_FILE=$(CHECK_DIR)/bad_reset_paths.def $(CHECK_OPENROAD) checks/reset_paths.tcl)
	$(call expect_miss,bad_power_ratios,python3 checks/power_ratios.py tests/cases/bad_power_ratios.workload.rpt \
	  tests/cases/bad_power_ratios.rate60.rpt tests/cases/bad_power_ratios.idle.rpt)

# The clock tree case needs a database with a tree, from the clock tree stage on.
check-bad-clock:
	$(call bad_input,bad_clock_tree,$(CLOCK_DEF))
	$(call expect_miss,bad_clock_tree,DESIGN_FILE=$(CHECK_DIR)/bad_clock_tree.def CORNER=slow \
	  $(CHECK_OPENROAD) checks/clock_tree.tcl)

# SCAN SHIFT

# The final netlist is checked by default. The stitched netlist after detailed
# placement is written from its DEF and checked when SCAN_STAGES names it.
SCAN_STAGES ?= final
SCAN_DIR ?= $(CHECK_DIR)/scan
SCAN_NETLIST_final ?= $(BUILD_DIR)/final/final.v
SCAN_CHAINS_final ?= $(BUILD_DIR)/cts/chains.txt
SCAN_NETLIST_detail_place ?= $(SCAN_DIR)/detail_place.v
SCAN_CHAINS_detail_place ?= $(BUILD_DIR)/scan_stitch/chains.txt

SCAN_SIM = timeout 600 $(CHECK_SIM) --top scan_shift_tb --seed 1

# Netlist, chain list and work folder of one run
scan_shift = (mkdir -p $(3) && python3 checks/scan_chains.py $(2) $(3)/scan_chains.svh && \
  $(SCAN_SIM) -nospecify +incdir+$(3) $(RESET_X_MODELS) $(RESET_X_CELLS) $(1) checks/scan_shift_tb.sv)

.PHONY: check-scan check-bad-scan

check-scan: $(addprefix check-scan-,$(SCAN_STAGES))

check-scan-%: $(RESET_X_CELLS)
	$(call check,scan_shift.$*,$(call scan_shift,$(SCAN_NETLIST_$*),$(SCAN_CHAINS_$*),$(SCAN_DIR)/$*))

check-scan-detail_place: $(SCAN_NETLIST_detail_place)

$(SCAN_DIR)/detail_place.v: $(BUILD_DIR)/detail_place/detail_place.def
	@mkdir -p $(SCAN_DIR)
	@printf 'source checks/design.tcl\nload_design %s\nwrite_verilog %s\n' $< $@ | \
	  $(CHECK_OPENROAD) /dev/stdin > $(SCAN_DIR)/detail_place.write.log 2>&1 \
	  || (tail -n 5 $(SCAN_DIR)/detail_place.write.log; rm -f $@; exit 1)

# Chain 3 skips one flop in a copy of the final netlist, and its row must fail.
check-bad-scan: $(RESET_X_CELLS)
	@mkdir -p $(SCAN_DIR)
	@python3 tests/cases/bad_scan_skip.py $(SCAN_NETLIST_final) $(SCAN_CHAINS_final) $(SCAN_DIR)/bad_scan_skip.v
	$(call expect_miss,bad_scan_skip,$(call scan_shift,$(SCAN_DIR)/bad_scan_skip.v,$(SCAN_CHAINS_final),$(SCAN_DIR)/bad_scan_skip))
	@grep -E '^ +3 ' $(CHECK_DIR)/bad_scan_skip.log | grep -q 'FAIL$$' || (echo "bad_scan_skip: chain 3 did not fail"; exit 1)
