source flow/settings.tcl
start_stage scan_stitch

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input ne "NULL" } { set next $input ; break }
    }
    if { $next eq "" } { return "" }
    set net [$next getNet]
  }
  return ""
}

# CHAINS

# Chains 0 to 6 take the core flops in seven strips of equal count from west to
# east, chain 7 the fabric flops. Within a strip a chain runs up the western half
# and down the eastern one in 2 um bands, each band in turn eastward and
# westward, so that both ends lie at the south edge, the side of the scan ports.
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    core_clk { lappend core_flops [list $inst {*}[center $inst]] }
    fab_clk { lappend fabric_flops [list $inst {*}[center $inst]] }
    default { error "[$inst getName] is clocked by no clock port" }
  }
}

set band [expr { round(2.0 * [$block getDbUnitsPerMicron]) }]
proc serpentine {flops upward} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { $y / $::band }]
    set key_x [expr { $row % 2 == ($upward ? 0 : 1) ? $x : -$x }]
    lappend ordered [list [expr { $upward ? $row : -$row }] $key_x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
}

set core_flops [lsort -integer -index 1 $core_flops]
set core_chains 7
set count [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set strip [lrange $core_flops [expr { $chain * $count / $core_chains }] \
    [expr { ($chain + 1) * $count / $core_chains - 1 }]]
  set half [expr { [llength $strip] / 2 }]
  set chains($chain) [concat [serpentine [lrange $strip 0 [expr { $half - 1 }]] 1] \
    [serpentine [lrange $strip $half end] 0]]
}
set chains(7) [serpentine [lsort -integer -index 1 $fabric_flops] 1]

# A chain must not end on the first stage of a synchronizer, whose output would
# then reach a port: the last other flop moves to the end instead.
foreach chain [array names chains] {
  set flops $chains($chain)
  set last [expr { [llength $flops] - 1 }]
  while { $last >= 0 && [string match {*sync_q1*} [[lindex $flops $last] getName]] } {
    incr last -1
  }
  if { $last < 0 } { error "chain $chain holds only synchronizer first stages" }
  set chains($chain) [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# STITCHING

unset_dont_touch [get_nets scan_en]

# Each SI takes the QN of the flop before it, so the shifted data inverts at
# every stage. The last QN drives the scan output through a buffer, in place of
# the tie cell that synthesis left on the port.
foreach chain [lsort -integer [array names chains]] {
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $chains($chain) {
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
  set out_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if { [string match TIE* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[center [lindex $chains($chain) end]]
  $buffer setPlacementStatus PLACED
}

set stitched 0
foreach chain [array names chains] { incr stitched [llength $chains($chain)] }
if { $stitched != [llength $core_flops] + [llength $fabric_flops] } {
  error "$stitched of [expr { [llength $core_flops] + [llength $fabric_flops] }] scan flops are on a chain"
}

set out [open $build/scan_stitch/chains.txt w]
puts $out "# chain position instance (SI from the QN before it: the data inverts at every stage)"
foreach chain [lsort -integer [array names chains]] {
  set position 0
  foreach inst $chains($chain) {
    puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts "Chain $chain: [llength $chains($chain)] flops"
}
close $out

# SCAN ENABLE TREE

# scan_en reaches every SE pin through its own buffer tree: a leaf buffer for
# each 12 um square of flops, a branch buffer for every 4 x 4 leaves, a trunk
# buffer for each quarter of the branches and one root, so that the port drives
# a single input and no net spans the die.
set scan_enable [$block findNet scan_en]
set leaf_size [expr { round(12.0 * [$block getDbUnitsPerMicron]) }]
array unset leaves
foreach iterm [$scan_enable getITerms] {
  lassign [center [$iterm getInst]] x y
  lappend leaves([expr { $x / $leaf_size }],[expr { $y / $leaf_size }]) $iterm
}

proc buffer_at {name master sinks} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

array unset branches
foreach key [lsort [array names leaves]] {
  lassign [split $key ,] column row
  set input [buffer_at scan_enable_leaf_${column}_$row BUFx4_ASAP7_75t_L $leaves($key)]
  lappend branches([expr { $column / 4 }],[expr { $row / 4 }]) $input
}
set branch_columns [expr { 1 + [tcl::mathfunc::max {*}[lmap key [array names branches] { lindex [split $key ,] 0 }]] }]
set branch_rows [expr { 1 + [tcl::mathfunc::max {*}[lmap key [array names branches] { lindex [split $key ,] 1 }]] }]
array unset trunks
foreach key [lsort [array names branches]] {
  lassign [split $key ,] column row
  set input [buffer_at scan_enable_branch_${column}_$row BUFx12f_ASAP7_75t_L $branches($key)]
  lappend trunks([expr { 2 * $column / $branch_columns }],[expr { 2 * $row / $branch_rows }]) $input
}
set roots {}
foreach key [lsort [array names trunks]] {
  lassign [split $key ,] column row
  lappend roots [buffer_at scan_enable_trunk_${column}_$row BUFx12f_ASAP7_75t_L $trunks($key)]
}
[buffer_at scan_enable_root BUFx16f_ASAP7_75t_L $roots] connect $scan_enable
foreach iterm [$scan_enable getITerms] {
  if { [[$iterm getInst] getName] ne "scan_enable_root" } {
    error "[[$iterm getInst] getName] is still on scan_en itself"
  }
}
set_dont_touch [get_nets scan_en]
puts "Scan enable tree: [array size leaves] leaves, [array size branches] branches, [array size trunks] trunks"

global_connect
check_supply_pins

estimate_parasitics -placement
save_stage scan_stitch
report_stage scan_stitch
