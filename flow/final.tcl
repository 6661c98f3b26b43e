source flow/settings.tcl
start_stage final

set ::clock_tree_built 1
open_stage eco {slow fast}

# The database and DEF go out unchanged, ahead of the extraction.
save_stage final

# PARASITICS

# The kit has one set of extraction rules, so both corners take the same
# extraction, each from a file of its own as the hand-off carries them.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach corner {slow fast} {
  write_spef $build/final/final.$corner.spef
  read_spef -corner $corner $build/final/final.$corner.spef
}

# The port budgets are read again on the extracted clock tree.
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# REPORTS

report_stage final
report_corners final extracted
report_clocks final
report_paths final

# NETLIST, ABSTRACT AND CONSTRAINTS

# Taps and fillers hold no logic and stay out of the netlist.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final/final.v
write_abstract_lef -bloat_occupied_layers $build/final/final.lef
write_sdc $build/final/final.func.sdc

# LIMITS

with_test_ports_free {
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}
set out [open $build/final/limits.txt w]
puts -nonewline $out $limits
close $out
set out [open $build/final/report.txt a]
puts $out "limit_violations [regexp -all -line {VIOLATED} $limits]"
close $out
