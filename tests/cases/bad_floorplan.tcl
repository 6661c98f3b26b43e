source checks/design.tcl

set block [load_design [required_env DESIGN_FILE]]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "$name not found" }
  return $inst
}

# Moves a port's pin to an edge, at a position along that edge
proc move_pin {name layer side position} {
  set die [[ord::get_db_block] getDieArea]
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  switch $side {
    east  { set x [expr { [$die xMax] - $width }] ; set y [expr { $position - $height / 2 }] }
    north { set x [expr { $position - $width / 2 }] ; set y [expr { [$die yMax] - $height }] }
    south { set x [expr { $position - $width / 2 }] ; set y [$die yMin] }
  }
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x $y [expr { $x + $width }] [expr { $y + $height }]
}

# OUTLINE

# Rows in the top 5.4 um go, which shortens the core past 3:2, raises the
# utilization and leaves the north macros outside it.
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > [$die yMax] - 2160 - 5400 } { odb::dbRow_destroy $row }
}

# MACROS

foreach {name orientation shift} {
  {u_dec.u_rdbuf.u_mem}                 R180  0
  {u_aging.u_table\[1\].u_ram.u_mem}     R0    0
  {u_planes.u_row\[1\].u_ram.u_mem}      R0    10
} {
  set macro [find $name]
  $macro setPlacementStatus PLACED
  $macro setOrient $orientation
  lassign [$macro getLocation] x y
  $macro setLocation $x [expr { $y + $shift }]
  $macro setPlacementStatus FIRM
}

# The write buffer loses its pin channel
set write_x [[[find {u_enc.u_wrbuf.u_mem}] getBBox] xMin]
foreach blockage [$block getBlockages] {
  if { [[$blockage getBBox] xMax] == $write_x } { odb::dbBlockage_destroy $blockage }
}

# PINS

move_pin pix_in_valid M4 east 60000
move_pin core_clk M5 north 200000
move_pin str_rd_ready M5 north 225000
move_pin ahb_irq M8 south 150000

# SCAN

# One SE moves to test_mode, and one SI to scan_en, which breaks its chain.
proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
set flops [lmap inst [$block getInsts] { expr { [string match SDF* [[$inst getMaster] getName]] ? $inst : [continue] } }]
rewire [[lindex $flops 0] findITerm SE] [$block findNet test_mode]
rewire [[lindex $flops 100] findITerm SI] [$block findNet scan_en]

# A core synchronizer first stage moves to the end of the fabric chain.
set first_stage ""
foreach inst [$block getInsts] {
  if { [string match u_regs*sync_q1* [$inst getName]] } { set first_stage $inst ; break }
}
if { $first_stage eq "" } { error "no core synchronizer found" }
set before [[$first_stage findITerm SI] getNet]
set after [[$first_stage findITerm QN] getNet]
set next_si ""
foreach iterm [$after getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } { set next_si $iterm }
}
if { $next_si eq "" } { error "[$first_stage getName] has no SI after it" }
rewire $next_si $before
set out_buffer [[[[$block findBTerm {scan_out[7]}] getNet] getFirstOutput] getInst]
rewire [$first_stage findITerm SI] [[$out_buffer findITerm A] getNet]
rewire [$out_buffer findITerm A] $after

write_def $env(BAD_FILE)
