source flow/settings.tcl

# Slack of the worst endpoints of the final database under one pair of
# parasitics: hold at FF and setup at SS, one line an endpoint.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build/final/final.odb
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set count [expr { [info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 400 }]
set out [open $::env(SLACK_FILE) w]
foreach {check corner} {min fast max slow} {
  set ends [find_timing_paths -path_delay $check -scene $corner -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  if { [llength $ends] == 0 } { error "no $check paths at $corner" }
  foreach end $ends {
    puts $out [format "%s %s %s %.2f" $check $corner [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
}
close $out
