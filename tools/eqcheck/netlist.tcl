source flow/settings.tcl

read_libraries
read_db $::env(EQCHECK_DB)

# Tap cells have no Liberty view and no function, so they stay out.
set physical_cells {TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_cells $::env(EQCHECK_NETLIST)

# COPIES OF CLOCK GATES

# Where EQCHECK_MERGE_COPIES is set (the ECO), each copy NAME_east of a new
# clock gate goes, and its flops take the gate NAME's output. The copy must
# have the gate's master and the very nets on CLK, ENA and SE, so that both
# outputs are one function of the same nets; otherwise the step stops.
if { [info exists ::env(EQCHECK_MERGE_COPIES)] && $::env(EQCHECK_MERGE_COPIES) ne "" } {
  set block [ord::get_db_block]
  set merged 0
  foreach copy [$block getInsts] {
    set name [$copy getName]
    if { ![string match ICG* [[$copy getMaster] getName]] || ![string match *_east $name] } { continue }
    set gate [$block findInst [string range $name 0 end-5]]
    if { $gate eq "NULL" } { error "$name has no gate [string range $name 0 end-5]" }
    if { [[$gate getMaster] getName] ne [[$copy getMaster] getName] } { error "$name is not of its gate's master" }
    foreach pin {CLK ENA SE} {
      set mine [[$copy findITerm $pin] getNet]
      set theirs [[$gate findITerm $pin] getNet]
      if { $mine eq "NULL" || $mine ne $theirs } { error "$name has another net on $pin than [$gate getName]" }
    }
    set out [[$gate findITerm GCLK] getNet]
    set copy_net [[$copy findITerm GCLK] getNet]
    foreach iterm [$copy_net getITerms] {
      if { [$iterm getInst] eq $copy } { continue }
      $iterm disconnect
      $iterm connect $out
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    incr merged
  }
  if { $merged == 0 } { error "EQCHECK_MERGE_COPIES is set, but no copy of a clock gate was found" }
  puts "merged $merged copies of clock gates into their gates for the compared netlist"
}

# COPY WITHOUT SCAN OUTPUTS

# The reference ties scan_out to zero while the stitched chains drive it, so the
# copy that is compared loses those ports. Their nets stay as internal wires.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $::env(EQCHECK_COMPARED)
