# The released synthesis script, run on the patched RTL. Where LIKE names the
# choices of the released run, operators are built as they were then, so that
# the netlist change stays near the RTL change. Each run writes its own choices.
rename synthesize synthesize_released
proc synthesize {args} {
  if { [info exists ::env(LIKE)] } {
    synthesize_released {*}$args -like $::env(LIKE)
  } else {
    synthesize_released {*}$args
  }
  report_choices > [lindex $::argv 0]/choices.txt
}

source tools/synth.tcl
