source checks/design.tcl

set limit 0.32
run_check vt_share <=$limit {
  set block [load_design [required_env DESIGN_FILE]]

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if { ![is_logic_cell $inst] } { continue }
    incr cells
    if { [string match *_SL [[$inst getMaster] getName]] } { incr slvt }
  }
  if { $cells == 0 } { error "no standard cells found" }

  set share [expr { double($slvt) / $cells }]
  puts "SLVT cells: $slvt of $cells"
  finish vt_share [expr { $share <= $limit }] [format %.3f $share] <=$limit
}
