BENCH_DIR ?= build/bench
BENCH_TOP ?= spittal_osc_tb
BENCH_THREADS ?= 4
BENCH_TESTS ?= workload rate60 idle escapes write_stall firmware extremes underflow core_reset fabric_reset tall header_abort
PERIOD_NS ?= 0.94118

BENCH_MODEL := model/osc_ref_arith_pkg.sv model/osc_ref_codec_pkg.sv model/osc_ref_model_pkg.sv
BENCH_FILES := $(BENCH_MODEL) tb/osc_tb_patterns_pkg.sv tb/spittal_osc_tb.sv
BENCH_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_128x64.sv \
                tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/AND2x2_ASAP7_75t_L.sv $(LEVEL_MACRO_MODELS)
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))

VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
                   --output-split-cfuncs 1000 --output-groups $(BENCH_THREADS) -j $(BENCH_THREADS) \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(BENCH_TOP)

.PHONY: bench bench-build bench-lint

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_MACROS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/obj $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

# Each run must end with BENCH PASS as its last line
bench: bench-build
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  printf '%-14s %-12s %6.1f s\n' $$test "$$last" $$(awk "BEGIN {print $$end - $$start}"); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then status=1; fi; \
	done; \
	exit $$status

bench-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --timing --top-module $(BENCH_TOP) \
	  $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES)

# BENCH ON BAD RTL
# A patch of tests/cases is applied to a scratch copy of the RTL, and the named run must fail with the
# given message. The copy and its build stay outside rtl/.
BAD_BENCH_DIR ?= build/bench_bad

define bench_miss
	@rm -rf $(BAD_BENCH_DIR)/$(1) && mkdir -p $(BAD_BENCH_DIR)/$(1) && cp -r rtl $(BAD_BENCH_DIR)/$(1)/rtl
	@patch -s -p1 -d $(BAD_BENCH_DIR)/$(1) < tests/cases/$(1).patch
	@$(MAKE) -s bench-build BENCH_DIR=$(BAD_BENCH_DIR)/$(1) \
	  BENCH_RTL="$(patsubst rtl/%,$(BAD_BENCH_DIR)/$(1)/rtl/%,$(sort $(wildcard rtl/*.sv)))"
	@log=$(BAD_BENCH_DIR)/$(1)/$(2).log; \
	$(BAD_BENCH_DIR)/$(1)/obj/V$(BENCH_TOP) +test=$(2) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if ! grep -q 'BENCH FAIL' $$log; then echo "$(1): run $(2) passed a bad input"; exit 1; fi; \
	if ! grep -q '$(3)' $$log; then echo "$(1): run $(2) failed for another reason"; grep -m 5 ERROR $$log; exit 1; fi; \
	echo "$(1): run $(2) failed as it should:"; grep -m 3 '$(3)' $$log
endef

.PHONY: bench-bad

bench-bad:
	$(call bench_miss,bad_abort_encoder,header_abort,taken after the write stream was abandoned)
	$(call bench_miss,bad_restart_debt,owed_restart,pix_out_data.*pixel 0 of line 0)

# PORT FAULT BENCH
# The fault runs build against the RTL in FAULT_RTL_DIR, so another tree can be checked with the same bench.
FAULT_DIR ?= build/fault_bench
FAULT_TOP := spittal_osc_fault_tb
FAULT_TESTS ?= line_debt short_blank reset_ports read_lead read_rate blank_escapes credit_seven credit_raw pixel_gaps
FAULT_RTL_DIR ?= rtl
FAULT_RTL ?= $(sort $(wildcard $(FAULT_RTL_DIR)/*.sv))
FAULT_FILES := $(BENCH_MODEL) tb/osc_tb_patterns_pkg.sv tests/bench/spittal_osc_fault_tb.sv
FAULT_INCLUDES := tests/bench/dma_rule_runs.svh

VERILATOR_FAULT := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
                   --output-split-cfuncs 1000 --output-groups $(BENCH_THREADS) -j $(BENCH_THREADS) \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itests/bench --top-module $(FAULT_TOP)

.PHONY: fault-bench fault-bench-build fault-bench-bad

$(FAULT_DIR)/obj/V$(FAULT_TOP): $(FAULT_FILES) $(FAULT_INCLUDES) $(BENCH_MACROS) $(FAULT_RTL)
	mkdir -p $(FAULT_DIR)
	$(VERILATOR_FAULT) --Mdir $(FAULT_DIR)/obj $(BENCH_MACROS) $(FAULT_RTL) $(FAULT_FILES) \
	  > $(FAULT_DIR)/build.log 2>&1 || (tail -40 $(FAULT_DIR)/build.log; exit 1)

fault-bench-build: $(FAULT_DIR)/obj/V$(FAULT_TOP)

# Each run must end with BENCH PASS as its last line
fault-bench: fault-bench-build
	@status=0; \
	for test in $(FAULT_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(FAULT_DIR)/obj/V$(FAULT_TOP) +test=$$test +period_ns=$(PERIOD_NS) > $(FAULT_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(FAULT_DIR)/$$test.log | tail -n 1); \
	  printf '%-14s %6.1f s  %s\n' $$test $$(awk "BEGIN {print $$end - $$start}") "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(FAULT_DIR)/$$test.log; then status=1; fi; \
	done; \
	exit $$status

# FAULT BENCH ON BAD RTL
# As bench_miss, with a patch of tests/cases that undoes one mend of the port faults (bad_fault_*) or
# breaks the design where only a fault run can show it.
FAULT_BAD_DIR ?= build/fault_bench_bad

define fault_miss
	@rm -rf $(FAULT_BAD_DIR)/$(1) && mkdir -p $(FAULT_BAD_DIR)/$(1) && cp -r rtl $(FAULT_BAD_DIR)/$(1)/rtl
	@patch -s -p1 -d $(FAULT_BAD_DIR)/$(1) < tests/cases/$(1).patch
	@$(MAKE) -s fault-bench-build FAULT_DIR=$(FAULT_BAD_DIR)/$(1) FAULT_RTL_DIR=$(FAULT_BAD_DIR)/$(1)/rtl
	@log=$(FAULT_BAD_DIR)/$(1)/$(2).log; \
	$(FAULT_BAD_DIR)/$(1)/obj/V$(FAULT_TOP) +test=$(2) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if ! grep -q 'BENCH FAIL' $$log; then echo "$(1): run $(2) passed a bad input"; exit 1; fi; \
	if ! grep -q '$(3)' $$log; then echo "$(1): run $(2) failed for another reason"; grep -m 5 ERROR $$log; exit 1; fi; \
	echo "$(1): run $(2) failed as it should:"; grep -m 3 '$(3)' $$log
endef

fault-bench-bad:
	$(call fault_miss,bad_fault_overrun_ignored,short_blank,words wrong)
	$(call fault_miss,bad_fault_overrun_ignored,line_debt,words wrong)
	$(call fault_miss,bad_fault_port_reset_gate,reset_ports,transfer at E3)
	$(call fault_miss,bad_fault_node_reset_gate,reset_ports,node_rd transfer at E3)
	$(call fault_miss,bad_fault_overrun_ignored,blank_escapes,words wrong)
	$(call fault_miss,bad_fault_read_gap,read_rate,underflowed where the rule is kept)
	$(call fault_miss,bad_fault_drain_queue,credit_raw,wr_abort after)
	$(call fault_miss,bad_aging_active_and,pixel_gaps,pix_out_data)
	@$(MAKE) -s fault-bench-build
	@log=$(FAULT_DIR)/pixel_gaps_no_gaps.log; \
	$(FAULT_DIR)/obj/V$(FAULT_TOP) +test=pixel_gaps +gap_span=1 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if ! grep -q 'BENCH FAIL.*stimulus: no pixel' $$log; then echo "pixel_gaps without gaps did not fail on its stimulus"; exit 1; fi; \
	echo "pixel_gaps without gaps failed as it should:"; grep -m 1 'BENCH FAIL' $$log
