set top spittal_osc
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set run $::env(POWER_RUN)
set netlist $::env(POWER_NETLIST)
set sdc $::env(POWER_SDC)
set spef [expr { [info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "" }]
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)

# LIBRARIES

# Typical corner, TT 0.7 V, 25 C. The SRAMs have a single view, which also
# gives their power at 0.7 V.
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
# A level with memories of its own names their masters in LEVEL_MACROS.
if { [info exists ::env(LEVEL_MACROS)] } { lappend macro_masters {*}$::env(LEVEL_MACROS) }
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# NETLIST AND CONSTRAINTS

read_verilog $netlist
link_design $top
read_sdc $sdc
set_propagated_clock [all_clocks]

# Without extracted parasitics the wires are left out and only pin loads count.
if { $spef ne "" } {
  read_spef $spef
}

# ACTIVITY

read_saif -scope $scope $saif

# REPORTS

file mkdir $build/power
set base $build/power/$run

with_output_to_variable power { report_power -digits 4 }
set out [open $base.rpt w]
puts -nonewline $out $power
close $out
puts -nonewline $power

with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set out [open $base.activity.rpt w]
puts -nonewline $out $annotation
close $out

with_output_to_variable instances { report_power -instances [get_cells *] -digits 6 }
set out [open $base.instances.rpt w]
puts -nonewline $out $instances
close $out
