source flow/settings.tcl
start_stage eco

# Detailed routing of the touched nets takes eight threads, as in routing.
set_thread_count 8

set ::clock_tree_built 1
open_stage route {slow fast}
set block [ord::get_db_block]

# PARASITICS

# The routed database is only read here: an extraction in this session would
# drop the router's patches before the edits. The parasitics come from the
# routing stage's extraction, or from the SPEF files that ECO_SPEF_SLOW and
# ECO_SPEF_FAST name, such as a sign-off run's.
proc read_parasitics {} {
  foreach corner {slow fast} {
    set spef $::build/route/route.spef
    set variable ECO_SPEF_[string toupper $corner]
    if { [info exists ::env($variable)] && $::env($variable) ne "" } { set spef $::env($variable) }
    read_spef -corner $corner $spef
  }
  read_constraints $::func_sdc
  set_propagated_clock [all_clocks]
}

# Ends under these margins, and pins over a slew, load or fanout limit, are
# the misses that an ECO round mends. The hold margin is the one of the
# earlier stages, and keeps a little in hand for sign-off's own extraction.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0 }]

proc misses {} {
  with_test_ports_free {
    with_output_to_variable limits {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  set found [dict create limits [regexp -all -line {VIOLATED} $limits]]
  foreach corner {slow fast} {
    dict set found setup_$corner [worst_slack -max -scene $corner]
    dict set found hold_$corner [worst_slack -min -scene $corner]
  }
  return $found
}

proc missed {found} {
  foreach corner {slow fast} {
    if { [dict get $found setup_$corner] < $::setup_margin || [dict get $found hold_$corner] < $::hold_margin } {
      return 1
    }
  }
  return [expr { [dict get $found limits] > 0 }]
}

read_parasitics
set before [misses]
puts "Before the ECO: $before"

# ECO ROUND

if { [missed $before] } {
  remove_fillers
  global_route -start_incremental

  # Pins and places of every net before the edits, so that the nets whose
  # pins changed or moved lose their wires. The incremental session takes the
  # wires off most of them already.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    dict set pins_before [$net getName] [net_pins $net]
  }

  with_test_ports_free { repair_design }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only

  # Cells that the repairs left as they were are held in place, so that only
  # new and resized cells move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  set changed 0
  set rewired 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    set name [$net getName]
    if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } { continue }
    incr changed
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "ECO: [expr { [llength [$block getInsts]] - [dict size $masters] }] cells more,\
    $changed nets new or changed, $rewired of them had wires"

  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement $fill_cells
  global_connect
  check_supply_pins
  check_placement -verbose -report_file_name $build/eco/placement_faults.txt
}

# The database and DEF are written before the extraction of the result.
save_stage eco
report_stage eco
set markers [expr { [missed $before] ? [detailed_route_num_drvs] : "unchanged" }]
set out [open $build/eco/report.txt a]
puts $out "misses_before $before"
puts $out "router_markers $markers"
close $out

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set after [misses]
puts "After the ECO: $after"
set out [open $build/eco/report.txt a]
puts $out "misses_after $after"
close $out
report_corners eco extracted
