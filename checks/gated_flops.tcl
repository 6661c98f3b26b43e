source checks/design.tcl

set limit 0.90
run_check gated_flops >=$limit {
  set block [load_design [required_env DESIGN_FILE]]

  set flops 0
  set gated 0
  set free {}
  foreach inst [$block getInsts] {
    if { ![is_flop $inst] } { continue }
    incr flops
    lassign [clock_source [$inst findITerm CLK]] port behind_gate
    if { $port eq "" } { error "[$inst getName] is clocked by no port" }
    if { $behind_gate } {
      incr gated
    } else {
      lappend free [$inst getName]
    }
  }
  if { $flops == 0 } { error "no flops found" }

  set share [expr { double($gated) / $flops }]
  puts "Flops behind a clock gate: $gated of $flops"
  foreach name [lrange $free 0 9] { puts "  ungated: $name" }
  finish gated_flops [expr { $share >= $limit }] [format %.3f $share] >=$limit
}
