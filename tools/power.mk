# Gate-level activity and standard-cell power at the three loads, included by the Makefile.

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD_DIR ?= build/spittal_osc
POWER_DIR ?= $(BUILD_DIR)/power
POWER_SIM_DIR ?= build/power_sim
POWER_THREADS ?= 4
POWER_RUNS := workload rate60 idle
PERIOD_NS ?= 0.94118

# The routed netlist with its extraction. The kit has one set of extraction
# rules, so the slow corner's file serves the typical corner too.
POWER_NETLIST ?= $(BUILD_DIR)/final/final.v
POWER_SPEF ?= $(BUILD_DIR)/final/final.slow.spef
POWER_SDC ?= constraints/func.sdc
export PLATFORM_DIR BUILD_DIR

# SIMULATION BUILD

POWER_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_128x64.sv \
                tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/AND2x2_ASAP7_75t_L.sv $(LEVEL_MACRO_MODELS)
POWER_CELLS := $(POWER_SIM_DIR)/cells/asap7_R.v $(POWER_SIM_DIR)/cells/asap7_L.v $(POWER_SIM_DIR)/cells/asap7_SL.v
POWER_BENCH := model/osc_ref_arith_pkg.sv model/osc_ref_codec_pkg.sv model/osc_ref_model_pkg.sv \
               tb/osc_tb_patterns_pkg.sv tb/spittal_osc_tb.sv
POWER_SIM := $(POWER_SIM_DIR)/obj/Vpower

# Names in the netlist begin with an underscore, which the trace drops unless told.
VERILATOR_POWER := verilator --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
                   --trace-saif --trace-underscore --output-split-cfuncs 1000 --output-groups $(POWER_THREADS) \
                   -j $(POWER_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module spittal_osc_tb

.PHONY: power power-sim power-activity

$(BUILD_DIR)/final/final.v $(BUILD_DIR)/final/final.slow.spef: $(BUILD_DIR)/final/final.odb ;

$(POWER_CELLS) &: checks/cell_models.py tools/power/slim_cells.py
	python3 checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(POWER_SIM_DIR)/kit ICGx1_ASAP7_75t_L AND2x2_ASAP7_75t_L
	python3 tools/power/slim_cells.py $(POWER_SIM_DIR)/kit $(POWER_SIM_DIR)/cells

$(POWER_SIM): $(POWER_NETLIST) $(POWER_CELLS) $(POWER_MODELS) $(POWER_BENCH) tools/power/saif_main.cpp
	@mkdir -p $(POWER_SIM_DIR)
	$(VERILATOR_POWER) --Mdir $(POWER_SIM_DIR)/obj -o Vpower $(POWER_MODELS) $(POWER_CELLS) $(POWER_NETLIST) \
	  $(POWER_BENCH) tools/power/saif_main.cpp > $(POWER_SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(POWER_SIM_DIR)/build.log; exit 1)

power-sim: $(POWER_SIM)

# ACTIVITY

# Each run goes twice. The first must pass on the netlist and prints the video
# window. The second records activity over that window alone, so that every
# load is averaged over its own video: eight line periods at either rate, or
# as long as 120 Hz without pixels for idle. The second run must print the
# same window, since the bench is cycle for cycle the same.
POWER_SAIF_SCOPE := spittal_osc_tb/dut

$(POWER_SIM_DIR)/%.saif: $(POWER_SIM) tools/power/saif_top.py
	@$(POWER_SIM) +test=$* +period_ns=$(PERIOD_NS) > $(POWER_SIM_DIR)/$*.log 2>&1; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $(POWER_SIM_DIR)/$*.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(POWER_SIM_DIR)/$*.log; then \
	  echo "$*: the netlist run failed"; grep -v '^- ' $(POWER_SIM_DIR)/$*.log | tail -n 20; exit 1; fi; \
	from=$$(awk '$$1 == "FIGURE" && $$2 == "video_start_ns" { print $$3 }' $(POWER_SIM_DIR)/$*.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "video_end_ns" { print $$3 }' $(POWER_SIM_DIR)/$*.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "$*: no video window in the run"; exit 1; fi; \
	$(POWER_SIM) +test=$* +period_ns=$(PERIOD_NS) +saif_file=$@.new \
	  +saif_from_ns=$$from +saif_to_ns=$$to > $(POWER_SIM_DIR)/$*.saif.log 2>&1; \
	if [ "$$(grep '^FIGURE video' $(POWER_SIM_DIR)/$*.log)" != "$$(grep '^FIGURE video' $(POWER_SIM_DIR)/$*.saif.log)" ] \
	  || ! grep -q '^SAIF closed' $(POWER_SIM_DIR)/$*.saif.log; then \
	  echo "$*: the traced run moved or missed its window"; tail -n 5 $(POWER_SIM_DIR)/$*.saif.log; exit 1; fi; \
	python3 tools/power/saif_top.py $@.new $@ spittal_osc_tb || exit 1; \
	rm $@.new; \
	echo "$*: BENCH PASS on $(POWER_NETLIST), activity from $$from ns to $$to ns"

power-activity: $(foreach run,$(POWER_RUNS),$(POWER_SIM_DIR)/$(run).saif)

# POWER

$(POWER_DIR)/%.rpt: $(POWER_SIM_DIR)/%.saif $(POWER_NETLIST) flow/power.tcl
	@mkdir -p $(POWER_DIR)
	POWER_RUN=$* POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
	  POWER_SAIF=$< POWER_SCOPE=$(POWER_SAIF_SCOPE) \
	  openroad -no_init -no_splash -threads 1 -exit flow/power.tcl > $(POWER_DIR)/$*.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/$*.log; exit 1)

power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt)
	python3 checks/power_ratios.py $^

$(POWER_DIR)/power_table.txt: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt) flow/power_table.py
	python3 flow/power_table.py $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).rpt) $@ > /dev/null
