source flow/settings.tcl
start_stage global_place

open_stage pdn

# CHECKS

# The stage stops on an untimed port or endpoint, an illegal macro or a supply
# pin off the grid. A constraint that matches nothing has stopped it already.
check_constraints
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# GLOBAL PLACEMENT

# scan_en gets its own buffer tree once the chains are stitched, so the timing
# repairs of placement leave its net alone until then.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -routability_driven -density 0.65

# Cells that the timing repairs of placement added join the supply nets too.
global_connect
check_supply_pins

estimate_parasitics -placement
save_stage global_place
report_stage global_place
report_paths global_place
report_congestion global_place
