source flow/settings.tcl
start_stage cts

open_stage detail_place {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]

estimate_parasitics -placement

# MACRO CLOCK PINS

# The tree builder puts the SRAMs on a tree of their own, clocked well ahead of
# the registers. Their clock pins leave the clock net while the tree is built
# and are hung on the register tree after it.
# SRAMs behind a clock gate of their own stay on the gate's net, which the
# tree builder treats as a branch like any other.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { [$net getName] ne "core_clk" } {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } { continue }
    error "[$inst getName] is clocked by [$net getName], neither core_clk nor a clock gate"
  }
  $pin disconnect
  lappend macro_pins $pin
}

# TREES

# SLVT buffers keep the core insertion delay well under 350 ps, and the skew
# bound keeps every register, port registers included, near the mean arrival.
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list $clock_buffers -max_skew 50 -max_slew 55
report_cts -out_file $build/cts/tree.txt

# Nets of a clock tree between its port and the first gate, each driven by a
# buffer of the tree.
proc ungated_nets {port} {
  set found {}
  set pending [list [[ord::get_db_block] findNet $port]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [$net getFirstOutput] ne "NULL" } { lappend found $net }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each SRAM gets a buffer of its own beside its clock pin, which keeps the
# 25 fF pin off the tree's registers. The net of the tree that feeds it is
# picked by the arrival at the SRAM pin, which should come near the registers'
# mean at the slow corner: the ungated nets are tried in order of an estimate
# (20 ps for the buffer, 0.5 ps/um of wire), and the first within 10 ps, or
# else the best of five, is kept.
proc macro_arrival {pin} {
  estimate_parasitics -placement
  return [clock_arrival [get_pins [[$pin getInst] getName]/clk] slow core_clk]
}

set ::clock_tree_built 1
set registers [dict get [::clock_arrival::sinks core_clk] slow]
set mean [expr { [tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers] }]
set taps {}
foreach net [ungated_nets core_clk] {
  set driver [[$net getFirstOutput] getInst]
  lappend taps [list $net {*}[$driver getLocation] [clock_arrival [get_pins [$driver getName]/Y] slow core_clk]]
}

set index 0
foreach pin $macro_pins {
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] macro_clock_buffer_$index]
  [$buffer findITerm Y] connect $net
  lassign [pin_center $pin] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y time
    set distance [microns [expr { abs($tap_x - $x) + abs($tap_y - $y) }]]
    lappend ranked [list [expr { abs($time + 20.0 + 0.5 * $distance - $mean) }] $tap_net $distance]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $candidate estimate tap_net distance
    [$buffer findITerm A] connect $tap_net
    set offset [expr { [macro_arrival $pin] - $mean }]
    if { $best eq "" || abs($offset) < abs([lindex $best 1]) } {
      set best [list $tap_net $offset $distance]
    }
    if { abs($offset) <= 10.0 } { break }
    [$buffer findITerm A] disconnect
  }
  lassign $best tap_net offset distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  puts [format "Macro clock: %s from %s, %.1f um away, %+.1f ps from the mean of %.1f ps" \
    [[$pin getInst] getName] [$tap_net getName] $distance $offset $mean]
  incr index
}

# SCAN ORDER

# A scan path runs from one flop's QN straight to the next SI, so its hold
# slack is little more than the skew between the two. Now that the tree
# stands, each chain is ordered again: the flops of one leaf net follow each
# other, and the leaves come in the order of their flops' mean place in the
# chain as stitched. Chains keep their flops, ports and ends.
proc next_scan_flop {net} {
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } { return $inst }
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set chains_file [open $build/cts/chains.txt w]
puts $chains_file "# chain position instance (SI from the QN before it: the data inverts at every stage)"
for { set chain 0 } { $chain < 8 } { incr chain } {
  set flops {}
  set inst [next_scan_flop [$block findNet "scan_in\[$chain\]"]]
  while { $inst ne "" } {
    lappend flops $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }

  set places {}
  set members {}
  set position 0
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend places $leaf $position
    dict lappend members $leaf $inst
    incr position
  }
  set ranked [lmap leaf [dict keys $places] {
    list [expr { [tcl::mathop::+ {*}[dict get $places $leaf]] / double([llength [dict get $places $leaf]]) }] $leaf
  }]
  set ordered {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend ordered {*}[dict get $members [lindex $entry 1]]
  }
  set last [expr { [llength $ordered] - 1 }]
  while { $last >= 0 && [string match {*sync_q1*} [[lindex $ordered $last] getName]] } {
    incr last -1
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block [$inst getName]_so]
      $qn connect $previous
    }
  }
  # The scan output follows the new last flop. The buffers that lead from the
  # old last QN to the port alone move over with their first input; where the
  # port's net serves other loads too, they keep it under a new name and a
  # buffer of its own drives the port. The walk stops at an inverter, because
  # an inverter pair split here left scan_out[4] inverted against the chain
  # list.
  set net [$block findNet "scan_out\[$chain\]"]
  set input ""
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } { break }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } { break }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if { $input eq "" } {
    set moved [odb::dbNet_create $block scan_out_${chain}_source]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $moved
    }
    if { $previous eq $net } { set previous $moved }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
  }
  $input disconnect
  $input connect $previous
  set buffer [$input getInst]
  $buffer setLocation {*}[center [lindex $ordered end]]
  $buffer setPlacementStatus PLACED

  set position 0
  foreach inst $ordered {
    puts $chains_file "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts "Chain $chain: [llength $ordered] flops on [dict size $places] leaves"
}
close $chains_file

# Buffers and inverters that the placement repairs put on the old scan paths
# now drive nothing.
set removed 0
while { 1 } {
  set idle {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } { continue }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]) } {
      lappend idle $inst
    }
  }
  if { ![llength $idle] } { break }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "Scan order: $removed buffers and inverters left without loads removed"

detailed_placement
global_connect

# TRUNK

# The core clock enters at the southwest corner, and its trunk is the chain of
# single-fanout nets from the port to the first branch of the tree. Like every
# clock net above the leaves it is routed on M6 and M7.
set trunk {}
set net [$block findNet core_clk]
while { 1 } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { lappend loads $iterm }
  }
  if { [llength $loads] != 1 } { break }
  set inst [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } { break }
  lappend trunk $net
  set net [[$inst findITerm Y] getNet]
}
lassign [[[$net getFirstOutput] getInst] getLocation] branch_x branch_y
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  lassign [center $inst] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set trunk_line [format "trunk %d nets, first branch at (%.1f, %.1f), centre of the flops at (%.1f, %.1f)" \
  [llength $trunk] [microns $branch_x] [microns $branch_y] [microns [expr { $sum_x / $count }]] \
  [microns [expr { $sum_y / $count }]]]
puts $trunk_line

# TIMING REPAIR

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is built.
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder sized the clock gates up, which loads the test_mode net at
# their SE pins. Routed wires read slower than these estimates, so the repair
# keeps a fifth of each slew limit in hand.
with_test_ports_free { repair_design -slew_margin 20 }
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement

# Sign-off's extraction read fast-corner hold up to 3.1 ps worse than this
# flow's own on the first routed layout, so the repair aims 5 ps above zero.
# Ends that meet it get no padding.
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
optimize_mirroring

# CHECKS

check_placement -verbose -report_file_name $build/cts/placement_faults.txt
global_connect
check_supply_pins

estimate_parasitics -placement
save_stage cts
report_stage cts
set out [open $build/cts/report.txt a]
puts $out $trunk_line
close $out
report_corners cts placement
report_clocks cts
report_paths cts
report_congestion cts
