source flow/settings.tcl
start_stage scan_swap

open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS

# Every plain flop becomes its scan twin of the same drive, under the same name.
# ASAP7 has only QN-output scan flops: a plain flop with QN swaps pin for pin,
# while a flop with Q keeps its logic through an inverter after the new QN.
# SI waits on scan_en, which holds it in functional mode, until the chains are
# stitched after the first global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "" } { continue }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  foreach pin {D CLK QN} {
    if { [dict exists $nets $pin] } { [$scan findITerm $pin] connect [dict get $nets $pin] }
  }
  if { [dict exists $nets Q] } {
    set between [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $between
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] ${name}_q]
    [$inverter findITerm A] connect $between
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops, $inverted of them with an inverter on Q"

# Every flop has a scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] } {
    error "[$inst getName] ($name) has no scan twin"
  }
}

save_stage scan_swap
report_stage scan_swap
