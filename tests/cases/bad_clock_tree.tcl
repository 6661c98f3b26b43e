source checks/design.tcl

set block [load_design [required_env DESIGN_FILE]]
set db [ord::get_db]

# The register behind pix_out_valid, through the port buffers
set net [[$block findBTerm pix_out_valid] getNet]
for { set depth 0 } { $depth < 8 } { incr depth } {
  set register [[$net getFirstOutput] getInst]
  if { [is_flop $register] } { break }
  set net [[$register findITerm A] getNet]
}
if { ![is_flop $register] } { error "no register found behind pix_out_valid" }

# Twelve buffers in its clock pin hold it well over 100 ps behind the rest of the tree
set pin [$register findITerm CLK]
set previous [$pin getNet]
lassign [$register getLocation] x y
for { set index 0 } { $index < 12 } { incr index } {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] skew_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block skew_net_$index]
  [$buffer findITerm Y] connect $previous
}
$pin disconnect
$pin connect $previous

write_def $env(BAD_FILE)
