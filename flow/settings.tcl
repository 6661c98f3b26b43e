set top spittal_osc
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set func_sdc [expr { [info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc" }]

set_thread_count 4

# LIBRARIES

# Slow corner only: placement and its repairs are timed at SS 0.63 V, 100 C.
# Flops and clock gates come in LVT alone, as from synthesis.
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
# A level with memories of its own names their masters in LEVEL_MACROS.
if { [info exists ::env(LEVEL_MACROS)] } { lappend macro_masters {*}$::env(LEVEL_MACROS) }
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
}

# Fast corner for hold from the clock tree on: FF 0.77 V, 0 C. The macros have a
# single view, which serves both corners.
set fast_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz
}
lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
foreach macro $macro_masters {
  lappend fast_libs $lib_dir/$macro.lib
}

# Typical corner for the hand-off timing model only: TT 0.7 V, 25 C.
set typ_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend typ_libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  lappend typ_libs $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  lappend typ_libs $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  lappend typ_libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
}
lappend typ_libs $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
foreach macro $macro_masters {
  lappend typ_libs $lib_dir/$macro.lib
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $platform/lef/$macro.lef
}

# CELLS

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
# Plain fillers of each flavour, since each fills beside its own cells. Decap
# cells placed after routing can break spacing to the wires.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ROUTING

# Clock nets above the leaves go on M6 and M7, whose wires have about two
# thirds of M5's resistance: that takes some 35 ps off the core insertion delay.
set signal_layers M2-M7
set clock_layers M6-M7

# With a list of corners each corner gets its own libraries, which must come
# before any other library is read.
proc read_libraries {{corners {}}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  if { ![llength $corners] } {
    foreach lib $::slow_libs { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
  }
}

# An SDC line that matches nothing or does nothing is only a warning to the
# timer, so the run stops here instead. The constraints read without any.
# The fast corner's RVT simple cells come from a later release whose XOR and
# XNOR arcs the slow cells lack. The timer warns of that when it first builds
# its graph, which after the tree happens while the constraints are read, so
# those warnings are no misses.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set misses [regexp -all -line -inline {^.*WARNING.*$} $messages]
  set misses [lsearch -all -inline -not $misses {*STA-1122*}]
  if { [llength $misses] } {
    error "$sdc: [llength $misses] constraints match nothing or do nothing"
  }
}

# A stage starts from an empty folder of its own.
proc start_stage {stage} {
  file delete -force $::build/$stage
  file mkdir $::build/$stage
}

# Behind the clock tree the port budgets count from the mean clock arrival, so
# the wires are estimated before the constraints are read.
proc open_stage {stage {corners {}}} {
  read_libraries $corners
  read_db $::build/$stage/$stage.odb
  source $::platform/setRC.tcl
  # The platform prices clock wires at 51 ohm/um, far above any layer that
  # the tree is routed on, so clock estimates take M5's values instead.
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set clocked [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
  if { $clocked } { estimate_parasitics -placement }
  read_constraints $::func_sdc
  if { $clocked } { set_propagated_clock [all_clocks] }
}

proc save_stage {stage} {
  write_db $::build/$stage/$stage.odb
  write_def $::build/$stage/$stage.def
}

# The test ports are held by case analysis in either mode, so the timer gives
# their nets no edge and no repair minds their slews, though their values
# change between the modes. Their nets are repaired, and their limits read,
# with the ports free.
set test_ports {scan_en test_mode}

proc with_test_ports_free {body} {
  unset_case_analysis [get_ports $::test_ports]
  set status [catch { uplevel 1 $body } result]
  set_case_analysis 0 [get_ports $::test_ports]
  return -code $status $result
}

# Scan twin of a plain flop master, same edge and drive; empty if it has none.
proc scan_twin {master} {
  if { [regexp {^DFF([HL])QN?x([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour] } {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc microns {dbu_value} {
  return [expr { $dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } { continue }
    incr cells
    if { [string match *_SL [$master getName]] } { incr slvt }
    set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  with_output_to_variable area { report_design_area }
  with_output_to_variable setup { report_worst_slack -max }
  with_output_to_variable total { report_tns }
  with_output_to_variable hold { report_worst_slack -min }
  set text "cells $cells\nslvt_share [format %.3f [expr { double($slvt) / $cells }]]\ncell_area_um2 [format %.1f $cell_area]\n$area$setup$total$hold"
  puts -nonewline $text
  set out [open $::build/$stage/report.txt w]
  puts -nonewline $out $text
  close $out
}

# Global routing on the placed cells gives the overflow estimate of a stage; its
# routes are not kept, since the stage was saved before.
proc report_congestion {stage} {
  with_output_to_variable messages {
    global_route -verbose -allow_congestion -congestion_report_file $::build/$stage/congestion.rpt
  }
  set out [open $::build/$stage/report.txt a]
  puts $out [string trimright $messages]
  close $out
  puts -nonewline $messages
}

# Worst setup and hold slack and their TNS at each corner, once a stage times
# more than one, under a label for the parasitics they rest on.
proc report_corners {stage label} {
  set lines {}
  foreach scene [get_scenes] {
    set corner [get_name $scene]
    lappend lines [format "corner %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner $label \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  set text [join $lines \n]
  puts $text
  set out [open $::build/$stage/report.txt a]
  puts $out $text
  close $out
}

# CLOCK REPORTS

# Latency of the rising edge at a pin in one corner, midway between early and
# late, as the port budgets count it.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "no rising edge of $clock at [get_full_name $pin] in corner $corner"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Registers that take data from, or give data to, the ports of the interfaces.
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports {pix_in_* pix_out_* str_* node_rd_* ahb_*}] {
    if { [get_property $port direction] eq "input" } { lappend inputs $port } else { lappend outputs $port }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set name [get_full_name $pin]
    if { [string first / $name] >= 0 } { dict set registers [string range $name 0 [string last / $name]-1] 1 }
  }
  return $registers
}

# Mean, spread and skew of each clock at each corner over the registers that
# the port budgets count, every port register against that mean, and each
# SRAM's clock pin against it.
proc report_clocks {stage} {
  set ::clock_tree_built 1
  set registers [port_registers]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } { lappend macros $inst }
  }
  set lines {}
  set ports [open $::build/$stage/ports.txt w]
  puts $ports "# clock corner register arrival_ps offset_from_mean_ps"
  foreach clock {core_clk fab_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      foreach inst $macros {
        dict unset pins [get_pins [$inst getName]/clk]
      }
      set times [dict values $pins]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      lappend lines [format "clock %s %s registers %d mean %.1f min %.1f max %.1f skew %.1f" \
        $clock $corner [llength $times] $mean $early $late [expr { $late - $early }]]
      set count 0
      set beyond 0
      set worst 0.0
      set worst_name ""
      dict for {pin time} $pins {
        set name [get_full_name $pin]
        if { ![dict exists $registers [string range $name 0 [string last / $name]-1]] } { continue }
        set offset [expr { $time - $mean }]
        puts $ports [format "%s %s %s %.1f %+.1f" $clock $corner $name $time $offset]
        incr count
        if { abs($offset) > 30.0 } { incr beyond }
        if { abs($offset) > abs($worst) } {
          set worst $offset
          set worst_name $name
        }
      }
      if { $count } {
        lappend lines [format "ports %s %s registers %d beyond_30ps %d worst %+.1f %s" \
          $clock $corner $count $beyond $worst $worst_name]
      }
      if { $clock eq "core_clk" } {
        foreach inst $macros {
          set pin [get_pins [$inst getName]/clk]
          lappend lines [format "macro %s %s arrival %.1f offset %+.1f" [$inst getName] $corner \
            [clock_arrival $pin $corner $clock] [expr { [clock_arrival $pin $corner $clock] - $mean }]]
        }
      }
    }
  }
  close $ports
  set text [join $lines \n]
  puts $text
  set out [open $::build/$stage/report.txt a]
  puts $out $text
  close $out
}

proc report_paths {stage} {
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
  }
  set out [open $::build/$stage/paths.txt w]
  puts -nonewline $out $paths
  close $out
}

# CHECKS

proc check_constraints {} {
  with_output_to_variable messages { check_setup -verbose }
  puts -nonewline $messages
  if { [regexp {Warning} $messages] } {
    error "check_setup found untimed ports or endpoints"
  }
}

# Macros lie inside the core, are never turned and stay clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      error "macro [$inst getName] is not placed and fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      error "macro [$inst getName] lies outside the core"
    }
    if { [$inst getOrient] ni {R0 MY} } {
      error "macro [$inst getName] is turned to [$inst getOrient]"
    }
    foreach other $macros {
      if { $other eq $inst } { continue }
      set next [$other getBBox]
      if { [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
           && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax] } {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  puts "Macros: [llength $macros] placed legally"
}

# Every supply pin of every instance is on its supply net.
proc check_supply_pins {} {
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr pins
    }
  }
  puts "Supply pins: $pins connected"
}
