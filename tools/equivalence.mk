EQCHECK := eqcheck
EQCHECK_BUDGET ?= 900
EQCHECK_BAD_BUDGET ?= 300

# The checker refuses any path through a symbolic link, and build/ is one, so
# every run works in the real folder behind it.
EQCHECK_ROOT = $(shell readlink -f $(BUILD_DIR))/eqcheck

# Same slow-corner views as synthesis and layout. The macros, the clock gate
# and the reset bypass gate stay boxes in the reference.
EQCHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQCHECK_BOX_LIBS := $(EQCHECK_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(EQCHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64 $(LEVEL_MACROS),$(EQCHECK_LIB_DIR)/$(macro).lib)
EQCHECK_LIBS := $(foreach flavour,LVT RVT SLVT, \
    $(EQCHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(foreach group,AO OA SIMPLE,$(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
  $(filter-out %SIMPLE_LVT_SS_nldm_211120.lib.gz,$(EQCHECK_BOX_LIBS))

.PHONY: equivalence equivalence-placed equivalence-bad

# Prepares a run folder: the reference without the scan outputs, the stages of
# synthesis as hints, the netlist of a stage and the job. Inputs sit one folder
# below the run folder, as the checker asks. $(1) run, $(2) stage.
define eqcheck_inputs
	@rm -rf $(EQCHECK_ROOT)/$(1)
	@mkdir -p $(EQCHECK_ROOT)/$(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_BOX_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_ROOT)/$(1)/in/findings.txt -o $(EQCHECK_ROOT)/$(1)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_ROOT)/$(1)/ref.log 2>&1 || (tail -20 $(EQCHECK_ROOT)/$(1)/ref.log; exit 1)
	@cp -r $(BUILD_DIR)/synth/stages $(EQCHECK_ROOT)/$(1)/in/stages
	EQCHECK_DB=$(BUILD_DIR)/$(2)/$(2).odb EQCHECK_NETLIST=$(EQCHECK_ROOT)/$(1)/in/$(2).v \
	  EQCHECK_COMPARED=$(EQCHECK_ROOT)/$(1)/in/net.v $(ROUTER) tools/eqcheck/netlist.tcl \
	  > $(EQCHECK_ROOT)/$(1)/netlist.log 2>&1 || (tail -20 $(EQCHECK_ROOT)/$(1)/netlist.log; exit 1)
	@libs=$$(printf "'%s', " $(EQCHECK_LIBS)); \
	  sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@BUDGET@|$(3)|" tools/eqcheck/job.yaml > $(EQCHECK_ROOT)/$(1)/job.yaml
endef

# Runs the job in its folder and keeps the exit code. Only 0 is a proof.
define eqcheck_job
	@cd $(EQCHECK_ROOT)/$(1) && /usr/bin/time -f '%e' -o wall.txt $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  echo $$? > $(EQCHECK_ROOT)/$(1)/exit.txt
	@grep -h 'Verdict' $(EQCHECK_ROOT)/$(1)/run.log | sed 's/^.*Verdict/Verdict/' | cut -c1-400
	@echo "$(1): exit $$(cat $(EQCHECK_ROOT)/$(1)/exit.txt) after $$(tail -1 $(EQCHECK_ROOT)/$(1)/wall.txt) s"
endef

define eqcheck_proof
	$(call eqcheck_inputs,$(1),$(2),$(EQCHECK_BUDGET))
	$(call eqcheck_job,$(1))
	@test "$$(cat $(EQCHECK_ROOT)/$(1)/exit.txt)" = 0
endef

equivalence: global_place
	$(call eqcheck_proof,global_place,global_place)

equivalence-placed: detail_place
	$(call eqcheck_proof,detail_place,detail_place)

# An inverter is added in front of one output port of the placed netlist. The
# check must find the difference (exit 1), so a proof, no answer or a refusal
# all fail this target.
equivalence-bad: global_place
	$(call eqcheck_inputs,bad,global_place,$(EQCHECK_BAD_BUDGET))
	python3 tests/cases/bad_equivalence_inverted_output.py $(EQCHECK_ROOT)/bad/in/net.v
	$(call eqcheck_job,bad)
	@if [ "$$(cat $(EQCHECK_ROOT)/bad/exit.txt)" != 1 ]; then \
	  echo "equivalence-bad: the check did not find the added inverter"; exit 1; fi
	@echo "equivalence-bad: the added inverter was found as it should be"
