source flow/settings.tcl
start_stage route

# Detailed routing is most of the run, so this stage takes eight threads.
set_thread_count 8

set ::clock_tree_built 1
open_stage cts {slow fast}
set block [ord::get_db_block]

# GLOBAL ROUTE

# A route that ends with overflow stops the stage here, with the congestion
# report beside it.
if { [catch {
  global_route -guide_file $build/route/route.guide -congestion_report_file $build/route/congestion.rpt -verbose
} message] } {
  error "global route did not converge, see $build/route/congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_corners route global_route

# Repairs on the routed estimates, then the touched nets are routed again.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed routing starts only on a global route whose timing is nearly met.
set setup_floor -20.0
set hold_floor -5.0
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts [format "Global route, %s corner: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if { $setup < $setup_floor || $hold < $hold_floor } {
    error "timing at the $corner corner is too far from met for detailed routing"
  }
}

# ANTENNAS

# The kit's technology LEF holds no antenna rules and its library no diode
# cell, so there is nothing for a repair on the global routes to place. The
# detailed router cures what it finds with metal bridges, and the routed wires
# are checked again after it.
set antennas_global [check_antennas -report_file $build/route/antennas_global.rpt]

# DETAILED ROUTE

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/route/antennas.rpt]
if { $antennas > 0 } {
  error "$antennas antenna violations are left on the routed wires"
}

# FILL

filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/route/placement_faults.txt

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage route
report_stage route

set out [open $build/route/report.txt a]
puts $out "router_markers $markers"
puts $out "antenna_violations global_route $antennas_global detailed_route $antennas"
close $out
puts "Router markers: $markers"

# TIMING ON EXTRACTED WIRES

# The ECO stage times the routed database from this extraction, which it can
# not make itself without dropping the router's patches.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/route/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route/route.spef
}
read_constraints $func_sdc
set_propagated_clock [all_clocks]
report_corners route extracted
report_clocks route
report_paths route
