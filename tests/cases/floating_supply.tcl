# Deliberate bad input: one flop loses its VDD connection, as a cell added
# without global_connect would.
source flow/settings.tcl
read_libraries
read_db $build/pdn/pdn.odb
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    puts "Disconnected [$inst getName]/VDD"
    break
  }
}
write_db $build/pdn/pdn.odb
