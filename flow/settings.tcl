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
foreach macro $macro_masters {
  lappend slow_libs $lib_dir/$macro.lib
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
set dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ROUTING

set signal_layers M2-M7
set clock_layers M4-M7

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lib $::slow_libs { read_liberty $lib }
}

# An SDC line that matches nothing or does nothing is only a warning to the
# timer, so the run stops here instead. The constraints read without any.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set misses [regexp -all -line -inline {^.*WARNING.*$} $messages]
  if { [llength $misses] } {
    error "$sdc: [llength $misses] constraints match nothing or do nothing"
  }
}

# A stage starts from an empty folder of its own.
proc start_stage {stage} {
  file delete -force $::build/$stage
  file mkdir $::build/$stage
}

proc open_stage {stage} {
  read_libraries
  read_db $::build/$stage/$stage.odb
  read_constraints $::func_sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db $::build/$stage/$stage.odb
  write_def $::build/$stage/$stage.def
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
    if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } { continue }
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
