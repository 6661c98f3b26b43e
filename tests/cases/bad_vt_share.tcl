source checks/design.tcl

set block [load_design [required_env DESIGN_FILE]]
set db [ord::get_db]

# Every other logic cell goes to its SLVT twin, which puts about half the cells in SLVT
set count 0
foreach inst [$block getInsts] {
  if { ![is_logic_cell $inst] || [incr count] % 2 } { continue }
  set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if { $twin ne "NULL" } { $inst swapMaster $twin }
}

write_def $env(BAD_FILE)
