source checks/design.tcl

set stage [expr { [info exists env(STAGE)] ? $env(STAGE) : "final" }]
if { $stage ni {final detail_place} } { error "STAGE must be final or detail_place" }
if { ![info exists env(CORE_PERIOD_NS)] || $env(CORE_PERIOD_NS) eq "" } {
  error "CORE_PERIOD_NS is not set, so the constraints would time release 1.0's period"
}
set routed [expr { $stage eq "final" }]

set lines {}
proc say {text} {
  puts $text
  lappend ::lines $text
}

proc ps {value} {
  return [expr { [string is double -strict $value] ? [format %+.1f $value] : "-" }]
}

# DESIGN

# The final database is timed with its own extraction at SS and FF and with
# propagated clocks. The placed database is timed at SS alone, with ideal
# clocks and wires estimated from placement, as its stage timed it.
set corners [expr { $routed ? {slow fast} : {slow} }]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
}
set block [load_design $build/$stage/$stage.def]
set_routing_layers -signal $signal_layers -clock $clock_layers
if { $routed } {
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner $build/final/final.$corner.spef
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# This tool runs the body of with_output_to_variable at global level, where
# the flow's read_constraints and clock_arrival lose their arguments, so the
# constraints are read plainly.
read_sdc $func_sdc
if { $routed } { set_propagated_clock [all_clocks] }

say "stage $stage period_ns $env(CORE_PERIOD_NS) corners $corners clocks [expr { $routed ? "propagated" : "ideal" }]"

# PATHS

proc path_ends {delay corner count args} {
  return [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
            -group_path_count $count -endpoint_path_count 1 {*}$args]
}

# Slack, endpoint and startpoint of the worst path, or dashes where none is timed
proc worst {delay corner args} {
  set ends [path_ends $delay $corner 1 {*}$args]
  if { $ends eq "" } { return {- - -} }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]]]
}

proc hold_buffer_names {names} {
  return [lsort -unique [lsearch -all -inline -regexp $names {^hold[0-9]+$}]]
}

proc hold_buffers_on {end} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { ![$pin is_top_level_port] } { lappend names [get_full_name [$pin instance]] }
  }
  return [llength [hold_buffer_names $names]]
}

proc hold_buffers_ahead {pin} {
  set cells [get_fanin -to $pin -flat -only_cells]
  return [llength [hold_buffer_names [lmap cell $cells { get_full_name $cell }]]]
}

# ENDPOINTS

set data_pins {}
foreach pin [all_registers -data_pins] {
  if { [get_property $pin lib_pin_name] eq "D" } { lappend data_pins $pin }
}

proc data_pins_of {pattern} {
  set found {}
  foreach pin $::data_pins {
    if { [regexp $pattern [get_full_name [$pin instance]]] } { lappend found $pin }
  }
  return $found
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}

proc macro_pins {pattern direction} {
  set found {}
  foreach inst $::macros {
    if { ![regexp $pattern [string map {\\ {}} [$inst getName]]] } { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if { [get_property $pin direction] eq $direction && [get_property $pin lib_pin_name] ne "clk" } {
        lappend found $pin
      }
    }
  }
  return $found
}

proc macro_clock_pins {pattern} {
  set found {}
  foreach inst $::macros {
    if { [regexp $pattern [string map {\\ {}} [$inst getName]]] } { lappend found [get_pins [$inst getName]/clk] }
  }
  return $found
}

set write_pins [macro_pins {^u_enc\.u_wrbuf\.} input]

# GROUPS

# The groups of the grade's first timing table, each by its endpoints, or by
# its launching macros where a group is a read.
set groups [list \
  "write buffer inputs"         -to   $write_pins \
  "zone luminance multiply"     -to   [data_pins_of {^u_zone\.luma1\[}] \
  "stage 3 aging gain"          -to   [data_pins_of {^u_aging\.aging_gain\[}] \
  "aging table reads"           -from [macro_clock_pins {^u_aging\.u_table}] \
  "stages 4 to 6 of the apply"  -to   [data_pins_of {^u_apply\.(gain_low4|gain_high4|offset4|gain5|offset5|part_low6|part_high6)\[}] \
  "stage 7 of the apply"        -to   [data_pins_of {^u_apply\.result7\[}] \
  "stage 8 of the apply"        -to   [data_pins_of {^u_apply\.out8\[}] \
  "stress update"               -to   [data_pins_of {^u_upd\.(base2|in_stress)\[}] \
  "plane interpolation"         -to   [data_pins_of {^u_planes\.plane_(gain|offset)\[}] \
  "node row reads"              -from [macro_clock_pins {^u_planes\.u_row}] \
  "encoder abort and clear"     -to   [data_pins_of {^u_enc\.(abort|clear)\$}] \
  "encoder, every register"     -to   [data_pins_of {^u_enc\.}] \
  "decoder loop"                -to   [data_pins_of {^u_dec\.g_core\[[0-9]\]\.u_core\.(b_bits|k_param)\[}] \
]

say ""
say [format "%-28s %6s %9s %9s  %s" group pins setup_ss hold_ff "worst setup endpoint <- startpoint"]
foreach {name side pins} $groups {
  if { $pins eq "" } { error "group $name has no pins" }
  lassign [worst max slow $side $pins] setup endpoint startpoint
  set hold -
  if { $routed } { set hold [lindex [worst min fast $side $pins] 0] }
  say [format "%-28s %6d %9s %9s  %s <- %s" $name [llength $pins] [ps $setup] [ps $hold] $endpoint $startpoint]
}
lassign [worst max slow] setup endpoint startpoint
set hold -
if { $routed } { set hold [lindex [worst min fast] 0] }
say [format "%-28s %6s %9s %9s  %s <- %s" "whole design" - [ps $setup] [ps $hold] $endpoint $startpoint]

set hold_cells 0
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } { incr hold_cells }
}
say "hold buffers in the design $hold_cells"

# WRITE BUFFER PINS

# Each input pin of the write buffer with its setup slack at SS, its hold
# slack at FF and the hold buffers in its fan-in and on those two paths. A
# path search frees the paths of the one before, so each is read at once.
proc slack_and_buffers {delay corner pins} {
  set found {}
  foreach end [path_ends $delay $corner 1000 -to $pins] {
    dict set found [get_full_name [get_property $end endpoint]] \
      [list [get_property $end slack] [hold_buffers_on $end]]
  }
  return $found
}

set setup_ends [slack_and_buffers max slow $write_pins]
set hold_ends [expr { $routed ? [slack_and_buffers min fast $write_pins] : {} }]

say ""
say [format "%-34s %9s %9s %10s %10s %10s" pin setup_ss hold_ff hold_fanin hold_setup hold_hold]
set kinds {}
foreach pin $write_pins {
  set name [get_full_name $pin]
  lassign {- -} setup on_setup
  if { [dict exists $setup_ends $name] } { lassign [dict get $setup_ends $name] setup on_setup }
  lassign {- -} hold on_hold
  if { [dict exists $hold_ends $name] } { lassign [dict get $hold_ends $name] hold on_hold }
  set ahead [hold_buffers_ahead $pin]
  say [format "%-34s %9s %9s %10d %10s %10s" $name [ps $setup] [ps $hold] $ahead $on_setup $on_hold]
  set kind [get_property $pin lib_pin_name]
  regsub {\[[0-9]+\]$} $kind {} kind
  dict lappend kinds $kind [list $setup $hold $ahead]
}

proc least {values} {
  set numbers [lsearch -all -inline -not $values -]
  return [expr { $numbers eq "" ? "-" : [tcl::mathfunc::min {*}$numbers] }]
}

say ""
say [format "%-10s %5s %9s %9s %14s %9s" pins count setup_ss hold_ff hold_buffers under_10ps]
dict for {kind rows} $kinds {
  set counts [lmap row $rows { lindex $row 2 }]
  set tight 0
  foreach row $rows {
    foreach slack [lrange $row 0 1] {
      if { [string is double -strict $slack] && $slack < 10.0 } { incr tight ; break }
    }
  }
  say [format "%-10s %5d %9s %9s %14s %9d" $kind [llength $rows] \
    [ps [least [lmap row $rows { lindex $row 0 }]]] [ps [least [lmap row $rows { lindex $row 1 }]]] \
    "[tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]" $tight]
}

if { !$routed } {
  set out [open $build/$stage/groups.txt w]
  puts $out [join $lines \n]
  close $out
  exit
}

# PORT BUDGET

set ready [get_ports str_wr_ready]
set drain_gates {}
foreach inst [$block getInsts] {
  if { [regexp {^u_enc\.(u_gate_out|g_queue\[[0-9]+\]\.u_gate_entry)\.} [string map {\\ {}} [$inst getName]]] \
       && [string match ICG* [[$inst getMaster] getName]] } {
    lappend drain_gates [get_pins [$inst getName]/ENA]
  }
}
if { [llength $drain_gates] != 33 } {
  error "found [llength $drain_gates] drain clock gates, not the port register's and the queue's 33"
}
lassign [worst max slow -from $ready] setup endpoint
say ""
say [format "str_wr_ready setup_ss %s to %s" [ps $setup] $endpoint]
lassign [worst max slow -from $ready -to $drain_gates] setup endpoint
say [format "str_wr_ready setup_ss %s to %s" [ps $setup] $endpoint]

# PATH REPORTS

# The worst write buffer paths at either corner and the enable path of the
# drain's gates go to the log only.
report_checks -path_delay max -scenes slow -to $write_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -to $write_pins -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -from $ready -to $drain_gates \
  -format full_clock_expanded -digits 1

# CLOCK GATES

# Arrivals are midway between early and late, taken as the constraints take
# the mean of the registers that the port budgets count from.
proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times core_clk $corner] } {
    error "no rising edge of core_clk at [get_full_name $pin] in corner $corner"
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

set mean [mean_clock_arrival core_clk slow]

# Flop clock pins below a clock gate, with the buffers and inverters between
proc gate_leaves {inst} {
  set leaves {}
  set nets [list [list [[$inst findITerm GCLK] getNet] 0]]
  while { $nets ne "" } {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if { [is_flop $sink] } {
        lappend leaves [list [get_pins [$sink getName]/CLK] $depth]
      } elseif { [is_buffer $master] || [is_inverter $master] } {
        lappend nets [list [[$sink findITerm Y] getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return $leaves
}

say ""
say [format "register mean at SS %.1f ps" $mean]
say [format "%-52s %9s %8s %7s %6s %8s %8s %8s  %s" gate enable_ss clk_ss offset leaves below_mean below_max buffers startpoint]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {^u_enc\.(u_gate_out|g_queue\[[0-9]+\]\.u_gate_entry)\.|\.u_gate_word0\.} $name]
       || ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [worst max slow -to [get_pins [$inst getName]/ENA]] setup endpoint startpoint
  set gate [arrival [get_pins [$inst getName]/CLK] slow]
  set leaves [gate_leaves $inst]
  set times [lmap leaf $leaves { arrival [lindex $leaf 0] slow }]
  set depth [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
  set below [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $gate }]
  set below_max [expr { [tcl::mathfunc::max {*}$times] - $gate }]
  say [format "%-52s %9s %8.1f %+7.1f %6d %8.1f %8.1f %8d  %s" $name [ps $setup] $gate [expr { $gate - $mean }] \
    [llength $leaves] $below $below_max $depth $startpoint]
}

# MACRO TAPS

say ""
say [format "%-36s %9s %8s %9s %8s" macro arrival_ss tap_ss arrival_ff tap_ff]
set fast_mean [mean_clock_arrival core_clk fast]
foreach inst $macros {
  set pin [get_pins [$inst getName]/clk]
  set slow_time [arrival $pin slow]
  set fast_time [arrival $pin fast]
  say [format "%-36s %9.1f %+8.1f %9.1f %+8.1f" [string map {\\ {}} [$inst getName]] \
    $slow_time [expr { $slow_time - $mean }] $fast_time [expr { $fast_time - $fast_mean }]]
}

set out [open $build/$stage/groups.txt w]
puts $out [join $lines \n]
close $out
