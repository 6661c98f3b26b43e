source flow/settings.tcl
start_stage detail_place

open_stage scan_stitch

# PORT BUFFERS

# Every port that switches gets a buffer of its own, so that no port meets a
# logic gate directly. Ports held by case analysis are left out, and scan_en
# has its own tree.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# REPAIR

# Slew, capacitance and fanout first, then setup at the slow corner, each time
# followed by legal placement of what the repair added.
estimate_parasitics -placement
with_test_ports_free { repair_design }
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring

# CHECKS

check_placement -verbose -report_file_name $build/detail_place/placement_faults.txt
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
save_stage detail_place
report_stage detail_place
report_paths detail_place
report_congestion detail_place

# IR ESTIMATE

# Static drop from the planned bumps, with the cells' power at the slow corner
# and an activity of 0.2 on every net, as an early estimate before sign-off's
# own. Before the clock tree each clock gate drives its whole branch, so the
# worst pins lie at the gates. The kit gives M8 and M9 no resistance, so they get
# the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -global -activity 0.2 -duty 0.5
set out [open $build/detail_place/report.txt a]
foreach net {VDD VSS} {
  with_output_to_variable drop {
    analyze_power_grid -net $net -vsrc $build/pdn/$net.vsrc -voltage_file $build/detail_place/$net.voltage.csv
  }
  puts -nonewline $drop
  puts $out [join [regexp -all -inline -line {^(?:Net|Total power|Worstcase IR drop|Percentage drop).*$} $drop] \n]

  set csv [open $build/detail_place/$net.voltage.csv]
  gets $csv
  set pins 0
  set beyond 0
  while { [gets $csv line] >= 0 } {
    set volts [lindex [split $line ,] end]
    set drop_fraction [expr { $net eq "VDD" ? (0.63 - $volts) / 0.63 : $volts / 0.63 }]
    incr pins
    if { $drop_fraction > 0.02 } { incr beyond }
  }
  close $csv
  puts $out "Pins beyond 2%    : $beyond of $pins"
}
close $out
