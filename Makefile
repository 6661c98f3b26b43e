.PHONY: all ci ci-function ci-layout ci-checks ci-faults ci-eco ci-eco-grade ci-compact signoff

all: handoff eco-handoff grade-handoff compact-handoff

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/equivalence.mk
include tools/power.mk
include tools/eco.mk
include tools/grade.mk
include tools/compact.mk

# CONTINUOUS INTEGRATION

# Sign-off's function checks, the flow through global placement with its own
# stops, equivalence of that netlist with the RTL, sign-off's early checks on
# the placed DEF, and the floorplan, scan and reset rules with their bad cases.
# The port fault runs of tests/bench check each level's sources with their
# bad cases.
# The function checks of both releases and the 1,200 MHz grade share nothing
# with the layout part and run beside it. The grade waits for the ECO's part,
# which makes the patched sources that both read.
# The layout part keeps its order, because its checks read the stages' files.
# Release 1.0's floorplan and the patched sources come first, since the
# grade copies the pins and the derivative scales them, and both read the
# patched tree.
ci:
	$(MAKE) floorplan compact-src
	$(MAKE) -j4 ci-function ci-layout ci-eco-grade ci-compact ci-faults

ci-eco-grade:
	$(MAKE) ci-eco
	$(MAKE) ci-grade

ci-layout:
	$(MAKE) -j1 flow-ci detail_place equivalence signoff-early ci-checks

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-checks: check-floorplan check-gated check-vt check-reset-x check-reset-paths check-bad

ci-faults:
	$(MAKE) -j1 fault-bench fault-bench-bad

# The release 1.1 change: sign-off's function checks on the patched RTL and
# testbench, the unit test of the count and the proof of mutant 14, each
# with its bad case.
ci-eco:
	$(MAKE) -j1 eco-function eco-unit eco-unit-bad eco-mutant-proof eco-mutant-proof-bad eco-fault-bench

# SIGN-OFF

# Release 1.0 from the committed files to GDS, then its ECO for release 1.1,
# then the sign-off command and the project's own checks on each (for the
# ECO also the two steps of its equivalence proof), and last
# the 1,200 MHz grade and the compact derivative in the same way. The checks
# read the flow's files without naming them as prerequisites, so the views are
# built first and the rest may then run side by side under -j. The levels take
# turns, because two sign-off runs at once do not fit in the machine's
# memory. -k lets each run report even after a miss.
signoff:
	$(MAKE) views
	$(MAKE) eco-views
	status=0; \
	$(MAKE) -k signoff-run checks check-clock check-scan power handoff \
	  VT_STAGE=final CLOCK_STAGE=final RESET_X_NETLIST=$(BUILD_DIR)/final/final.v RESET_PATHS_STAGE=final \
	  FLOORPLAN_STAGES="global_place detail_place final" \
	  CLOCK_SPEF_slow=$(BUILD_DIR)/final/final.slow.spef CLOCK_SPEF_fast=$(BUILD_DIR)/final/final.fast.spef || status=1; \
	$(MAKE) -k eco-signoff-run eco-checks eco-power eco-handoff eco-equivalence eco-cones \
	  ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) grade-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) compact-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	exit $$status

# PICTURE

# Release 1.0's final layout, cut down for the README and the run records.
.PHONY: picture

runs/layout.png: $(BUILD_DIR)/final/final.png
	convert $< -resize 1000x -colors 256 $@

picture: runs/layout.png
