source flow/settings.tcl

# One corner and one mode a session: with several corners loaded, a timing
# model of the fast corner takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/final/views
file mkdir $views

read_libraries [list $corner]
read_db $build/final/final.odb
source $platform/setRC.tcl
# The kit has one set of extraction rules, so the typical corner reads the
# slow corner's file.
if { $corner eq "typ" } {
  read_spef $build/final/final.slow.spef
} else {
  read_spef $build/final/final.$corner.spef
}
set ::clock_tree_built 1

# CONSTRAINTS

# A mode other than the functional one gives only its constraints, as the
# layout resolves them.
if { $mode ne "func" } {
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $build/final/final.$mode.sdc
} else {
  # The driving cells of the ports would be counted into every arc of the
  # model, and the top gives its own drivers, so the model's constraints
  # leave them out.
  set source [open $func_sdc]
  set lines [split [read $source] \n]
  close $source
  set undriven [open $views/func.$corner.sdc w]
  foreach line $lines {
    if { ![string match set_driving_cell* [string trimleft $line]] } { puts $undriven $line }
  }
  close $undriven

  read_constraints $views/func.$corner.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name ${top}_$corner $build/final/final.$corner.lib
}
