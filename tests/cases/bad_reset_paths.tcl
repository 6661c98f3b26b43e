source checks/design.tcl

set block [load_design [required_env DESIGN_FILE]]
set db [ord::get_db]

# The core reset synchronizer's last stage gets an asynchronous clear from the
# raw port, as a synchronizer with asynchronous assertion would have.
set stage ""
foreach inst [$block getInsts] {
  if { [string match {u_core_rst.u_sync.sync_q2*} [$inst getName]] } { set stage $inst }
}
if { $stage eq "" } { error "no second stage in u_core_rst" }

set nets {}
foreach pin {D CLK QN} {
  dict set nets $pin [[$stage findITerm $pin] getNet]
}
set name [$stage getName]
odb::dbInst_destroy $stage
set clear [odb::dbInst_create $block [$db findMaster DFFASRHQNx1_ASAP7_75t_L] $name]
foreach pin {D CLK QN} {
  [$clear findITerm $pin] connect [dict get $nets $pin]
}
[$clear findITerm RESETN] connect [$block findNet core_rst_n]

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] ${name}_set]
set high [odb::dbNet_create $block ${name}_set]
[$tie findITerm H] connect $high
[$clear findITerm SETN] connect $high

write_def $env(BAD_FILE)
