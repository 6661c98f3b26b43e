source checks/design.tcl

set block [load_design [required_env DESIGN_FILE]]
set clock [$block findNet core_clk]

# Every fifth flop takes the core clock straight from the port, past its gate
set count 0
foreach inst [$block getInsts] {
  if { ![is_flop $inst] || [incr count] % 5 } { continue }
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $clock
}

write_def $env(BAD_FILE)
