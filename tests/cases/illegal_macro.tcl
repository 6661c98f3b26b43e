# Deliberate bad input: the write buffer is moved onto the read buffer.
source flow/settings.tcl
read_libraries
read_db $build/pdn/pdn.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match {u_dec?u_rdbuf*} [$inst getName]] } { set read_buffer $inst }
  if { [string match {u_enc?u_wrbuf*} [$inst getName]] } { set write_buffer $inst }
}
$write_buffer setPlacementStatus PLACED
$write_buffer setLocation {*}[$read_buffer getLocation]
$write_buffer setPlacementStatus FIRM
write_db $build/pdn/pdn.odb
