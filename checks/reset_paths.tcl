source checks/design.tcl

# A reset port may reach only the first stage of its own synchronizer in
# functional mode. Timing through asynchronous set and clear pins is switched
# on, so a reset that reaches synchronous logic past a flop's clear pin shows
# up as a path from the port.
run_check reset_paths outside=0 {
  foreach lib $slow_libs { read_liberty $lib }
  set block [load_design [required_env DESIGN_FILE]]
  read_sdc $func_sdc
  set sta_preset_clear_arcs_enabled 1

  set limit 100000
  set outside {}
  foreach {port sync} {core_rst_n u_core_rst fab_rst_n u_fab_rst} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                 -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if { [llength $paths] >= $limit } { error "$port: the path search stopped at $limit endpoints" }
    set first_stages 0
    foreach path $paths {
      set pin [get_full_name [$path pin]]
      # The scan bypass ends the path, because test_mode holds its output at 0
      if { $pin eq "$sync.u_bypass/B" } { continue }
      if { [string match "$sync.u_sync.sync_q1*/D" $pin] } {
        incr first_stages
      } else {
        lappend outside "$port -> $pin"
      }
    }
    puts "$port: [llength $paths] endpoints, $first_stages of them the first stage of $sync"
    if { [llength $paths] == 0 } { error "no path from $port" }
    if { $first_stages == 0 } { lappend outside "$port reaches no first stage of $sync" }
  }

  foreach line [lrange $outside 0 9] { puts "  past the synchronizer: $line" }
  finish reset_paths [expr { [llength $outside] == 0 }] outside=[llength $outside] outside=0
}
