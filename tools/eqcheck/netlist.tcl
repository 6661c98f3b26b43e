source flow/settings.tcl

read_libraries
read_db $::env(EQCHECK_DB)

# Tap cells have no Liberty view and no function, so they stay out.
set physical_cells {TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_cells $::env(EQCHECK_NETLIST)

# COPY WITHOUT SCAN OUTPUTS

# The reference ties scan_out to zero while the stitched chains drive it, so the
# copy that is compared loses those ports. Their nets stay as internal wires.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $::env(EQCHECK_COMPARED)
