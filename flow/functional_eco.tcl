source flow/settings.tcl
source tools/eco_hooks.tcl
start_stage eco

# Detailed routing of the touched nets takes eight threads, as in routing.
set_thread_count 8

set ::clock_tree_built 1
set released $::env(RELEASED_BUILD)
set report [open $build/eco/changes.txt w]

# RELEASED DATABASE

# The released layout is timed from its final extraction before the change,
# so that the record compares like with like.
read_libraries {slow fast}
read_db $released/final/final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  read_spef -corner $corner $released/final/final.$corner.spef
}
read_constraints $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

proc slacks {label} {
  foreach corner {slow fast} {
    set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $line
    puts $::report $line
  }
}

slacks released

# Masters and places of the released cells, to hold them and to count changes.
# Fillers are left out, since they give way to new cells.
set start {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { continue }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Each input port's released buffer, to restore one that the change removes.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} } { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      dict set port_buffers [$bterm getName] [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
      break
    }
  }
}

# NETLIST CHANGE

# Registers, clock gates and ports take the signals of the patched netlist,
# which holds the released logic in front of the stress update's registers
# cell for cell (flow/eco_graft.py). Logic that still serves stays, and the
# new gates are put near their loads.
open_edits
set changed_nets [take_netlist $build/netlist/target.v]
puts $report "netlist_change nets_changed $changed_nets"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc distance {a b} {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# PORT BUFFERS

# The change may tie new gates to an input port's own net. Every input port
# has a buffer in the released layout, so new loads move behind it. Where the
# change removed the buffer with the last of its released loads (two address
# bits of the bus decode), the buffer is put back as it was, on its own site.
set moved_loads 0
set restored 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} } { continue }
  set net [$bterm getNet]
  if { [dict exists $port_buffers [$bterm getName]] } {
    lassign [dict get $port_buffers [$bterm getName]] name master location orient
    if { [$block findInst $name] eq "NULL" && [llength [$net getITerms]] } {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect [odb::dbNet_create $block "${name}_restored"]
      incr restored
    }
  }
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [string match BUF* [$master getName]] && $buffer eq "" } {
      set buffer [$iterm getInst]
    } elseif { ![dict exists $start [[$iterm getInst] getName]] } {
      lappend others $iterm
    }
  }
  if { $buffer eq "" || ![llength $others] } { continue }
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_loads
  }
}
puts $report "port_buffers_restored $restored"
puts $report "port_loads_moved_behind_buffers $moved_loads"

# RELEASED DRIVERS

# The change ties new gates to nets of released registers and repair
# buffers, whose released paths no repair can speed up again, since released
# cells keep their size. Where a released driver gains four or more new
# loads, they move behind a new buffer at their centre, so the released net
# keeps its released load.
set isolated_nets 0
set isolated_loads 0
set load_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set driver_inst [$driver getInst]
  if { ![dict exists $start [$driver_inst getName]] } { continue }
  if { [string match ICG* [[$driver_inst getMaster] getName]] } { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    if { ![dict exists $start [[$iterm getInst] getName]] } { lappend loads $iterm }
  }
  if { [llength $loads] < 4 } { continue }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name "eco_load_buffer_$isolated_nets"
  set buffer [odb::dbInst_create $block $load_buffer $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  incr isolated_nets
  incr isolated_loads [llength $loads]
}
puts $report "released_nets_buffered $isolated_nets loads $isolated_loads"


# NEW CLOCK GATES

# The netlist change hangs a new clock gate on some net of the released tree
# near its flops, and the nets of the tree lie at unlike depths, so the new
# flops could take their clock far ahead of or behind the released flops
# that feed them. Each new gate hangs instead on the clock net of the nearest
# released clock gate that takes the same clock port through buffers alone,
# where the tree builder balanced the released gates, and takes the largest
# drive, for its 24 flops.
# The clock port at the root of a net, through clock buffers alone. A net
# below another clock gate has no such root, since a gate hung there would
# take that gate's enable too.
proc clock_root {net} {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return ""
    }
    if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } { return "" }
  }
  error "clock net [$net getName] is deeper than 64 levels"
}
set released_gates {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend released_gates $inst
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]] } { continue }
  $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
  set clock_pin [$inst findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  if { $root eq "" } { error "[$inst getName] hangs on [[$clock_pin getNet] getName], which no clock port drives through buffers" }
  set nearest ""
  set best ""
  foreach gate $released_gates {
    set net [[$gate findITerm CLK] getNet]
    if { $net eq "NULL" || [clock_root $net] ne $root } { continue }
    set d [distance [center $gate] [center $inst]]
    if { $best eq "" || $d < $best } { set best $d ; set nearest $gate }
  }
  if { $nearest eq "" } { error "no released clock gate on the clock of [$inst getName] ($root)" }
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm CLK] getNet]
  puts $report "clock_gate [$inst getName] ICGx8DC_ASAP7_75t_L on [[$clock_pin getNet] getName], beside [$nearest getName]"

  # The new flops lie spread along their loads, and one gate gives them a
  # clock edge of 69 ps at TT (limit 60 ps). The eastern half of each group
  # takes a copy of the gate, with the same clock, enable and test enable.
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } { lappend sinks [list $iterm {*}[center [$iterm getInst]]] }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set half [expr { [llength $sinks] / 2 }]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_east]
  set copy_net [odb::dbNet_create $block [$gated getName]_east]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink [lrange $sinks $half end] {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr { [llength $sinks] - $half }]
  $copy setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  $copy setPlacementStatus PLACED
  puts $report "clock_gate [$copy getName] for $count of [llength $sinks] flops"
}

# SCAN FLOPS

# The new flops become scan flops under their own names, as in the scan swap
# of the released flow.
set new_flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "" } { continue }
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if { [dict exists $nets Q] } { error "$name uses Q, which its scan twin lacks" }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  foreach pin {D CLK QN} {
    if { [dict exists $nets $pin] } { [$scan findITerm $pin] connect [dict get $nets $pin] }
  }
  lappend new_flops $scan
}
puts "ECO: [llength $new_flops] new scan flops"

# SCAN STITCH

# The new flops join the released core chain whose flop lies nearest to their
# centre, as one stretch behind that flop, in the order of a nearest-neighbour
# walk. Each takes scan enable from the net of the released flop nearest to
# it, so that no leaf of the scan enable tree takes them all.
set chains {}
set chain_file [open $released/cts/chains.txt]
while { [gets $chain_file line] >= 0 } {
  if { [string match #* $line] || [string trim $line] eq "" } { continue }
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $chain_file

set new_chains {}
if { [llength $new_flops] } {
  set sum_x 0
  set sum_y 0
  foreach flop $new_flops {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr { $sum_x / [llength $new_flops] }] [expr { $sum_y / [llength $new_flops] }]]

  # Chain 7 holds the fabric flops; the new flops are all on the core clock.
  set anchor ""
  set best ""
  set released_flops {}
  dict for {chain names} $chains {
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } { error "chained flop $name is missing after the change" }
      lappend released_flops [list $inst [center $inst]]
      if { $chain == 7 } { continue }
      set d [distance [center $inst] $middle]
      if { $best eq "" || $d < $best } {
        set best $d
        set anchor [list $chain $name]
      }
    }
  }
  lassign $anchor anchor_chain anchor_name

  set order {}
  set here [center [$block findInst $anchor_name]]
  set left $new_flops
  while { [llength $left] } {
    set best ""
    set index 0
    for { set i 0 } { $i < [llength $left] } { incr i } {
      set d [distance [center [lindex $left $i]] $here]
      if { $best eq "" || $d < $best } { set best $d ; set index $i }
    }
    set next [lindex $left $index]
    lappend order $next
    set here [center $next]
    set left [lreplace $left $index $index]
  }

  # The released scan input of the anchor's successor (or the scan output)
  # goes to the first new flop, and the last new flop feeds the successor.
  set names [dict get $chains $anchor_chain]
  set position [lsearch -exact $names $anchor_name]
  set anchor_qn [[[$block findInst $anchor_name] findITerm QN] getNet]
  if { $position + 1 < [llength $names] } {
    set successor [[$block findInst [lindex $names [expr { $position + 1 }]]] findITerm SI]
    set link [$successor getNet]
    $successor disconnect
  } else {
    set link $anchor_qn
    set successor ""
  }
  set previous $link
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]

    set best ""
    foreach entry $released_flops {
      lassign $entry inst place
      set d [distance [center $flop] $place]
      if { $best eq "" || $d < $best } { set best $d ; set nearest $inst }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  }
  if { $successor ne "" } {
    $successor connect $previous
  } else {
    # The chain ended at the anchor: the scan output follows the last new flop.
    set port [$block findBTerm "scan_out\[$anchor_chain\]"]
    error "chain $anchor_chain ends at its anchor; move scan_out\[$anchor_chain\] by hand"
  }

  set stitched [linsert $names [expr { $position + 1 }] {*}[lmap flop $order { $flop getName }]]
  dict set chains $anchor_chain $stitched
  puts $report "scan_chain $anchor_chain anchor $anchor_name length [llength $names] -> [llength $stitched]"
}

set chain_out [open $build/eco/chains.txt w]
puts $chain_out "# chain position instance (SI from the QN before it: the data inverts at every stage)"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    regsub -all {\\([][])} $name {\1} name
    puts $chain_out "$chain $position $name"
    incr position
  }
}
close $chain_out

# PLACEMENT AND ROUTING OF THE CHANGE

# Every released cell is held, so that only new cells find places, and
# fillers give way where they need room.
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set result [route_edits $route_args]
puts "After placement and routing: $result"
puts $report "routed_first $result"

# LOCAL REPAIR

# Slew, load and fanout first, then setup and hold at both corners. Each round
# routes and extracts its repairs, so the next one works from the routed
# wires. Setup is repaired to a margin of 10 ps, below the released layout's
# worst slack at SS (24.2 ps on release 1.5), so that paths which the change
# did not touch keep their released cells and wires. The hold margin is that
# of the released stages. Released cells stay where they are.
set setup_margin 10
set hold_margin 5
# Released cells on a path that still misses change to the SLVT cell of the
# same function and drive. The flavours share their footprint and pins, so the
# cell keeps its place and its wires. Flops and clock gates stay LVT, as
# everywhere in the block: only cells with a timing view of their SLVT twin
# change.
proc swap_to_slvt {} {
  set swapped 0
  set db [ord::get_db]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if { $cell eq "" } { continue }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if { ![dict exists $::start [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] } { continue }
      set twin [$db findMaster ${stem}SL]
      if { $twin eq "NULL" || [get_lib_cells -quiet */${stem}SL] eq "" } { continue }
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

for { set round 1 } { $round <= 6 } { incr round } {
  with_test_ports_free { repair_design }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set swapped [swap_to_slvt]
  puts $report "round $round slvt_swaps $swapped"
  set result [route_edits $route_args]
  puts "After repair round $round: $result"
  puts $report "routed_repair_$round $result"
  if { [dict get $result setup] >= $setup_margin && [dict get $result hold] >= 0.0 && [dict get $result violations] == 0 } {
    break
  }
}

# Scan shift mode times the new links of the chain, which the functional
# constraints hold still. Hold misses there get delay cells as well.
proc read_mode {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  set misses [regexp -all -line -inline {^.*WARNING.*$} $messages]
  set misses [lsearch -all -inline -not $misses {*STA-1122*}]
  set misses [lsearch -all -inline -not $misses {*STA-9735*}]
  if { [llength $misses] } { error "$sdc: [join $misses \n]" }
  set_propagated_clock [all_clocks]
}

# The clocks are defined again by each mode's constraints, which the timer
# notes for each one.
read_mode constraints/shift.sdc
set shift_hold [worst_slack -min]
puts $report "shift_hold_before [format %.1f $shift_hold]"
if { $shift_hold < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set result [route_edits $route_args]
  puts $report "routed_shift $result"
}
puts $report "shift_hold_after [format %.1f [worst_slack -min]]"
read_mode $func_sdc
global_route -end_incremental

foreach inst $held { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/eco/placement_faults.txt

# CHANGES

set added 0
set resized 0
set moved 0
set removed 0
set present {}
set added_out [open $build/eco/added_cells.txt w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } { continue }
  set name [$inst getName]
  dict set present $name 1
  if { ![dict exists $start $name] } {
    incr added
    puts $added_out "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start $name] master location orient
  if { [[$inst getMaster] getName] ne $master } { incr resized }
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } { incr moved }
}
close $added_out
set removed_out [open $build/eco/removed_cells.txt w]
dict for {name entry} $start {
  if { ![dict exists $present $name] } {
    incr removed
    puts $removed_out "$name [lindex $entry 0]"
  }
}
close $removed_out
puts $report "cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved"
puts "ECO: cells added $added, removed $removed, resized $resized, moved $moved"

save_stage eco
report_stage eco

# The result is timed on its own extraction, as the final stage will time it.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints $func_sdc
set_propagated_clock [all_clocks]
slacks extracted
close $report
