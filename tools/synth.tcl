lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top spittal_osc
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# LIBRARIES

# LVT comes first: it sets the units (ps, fF) and is the only flavour with flops,
# so every register and clock gate is LVT. RVT and SLVT add logic cells.
set libs {}
foreach flavour {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  if { $flavour eq "LVT" } { lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib }
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
if { [info exists ::env(LEVEL_MACROS)] } { lappend macros {*}$::env(LEVEL_MACROS) }
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS

# Every register must have a scan twin for the swap after the floorplan: DFFHQx4
# and the negative-edge flop with Q have none, and no latch is wanted. The scan
# flops and the fractional drive strengths stay out as in the platform.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# DESIGN

read_rtl -top $top {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that are always enabled would otherwise be swept away.
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset synchronizer outputs stay nets of their own, so that test_mode = 0
# cuts the reset ports off from the register logic.
set_dont_touch [get_nets {u_core_rst.rst_n_out u_fab_rst.rst_n_out}]

# A faster grade asks for more effort through SYNTH_EFFORT.
set effort [expr { [info exists ::env(SYNTH_EFFORT)] ? [list -effort $::env(SYNTH_EFFORT)] : {} }]
synthesize {*}$effort -stages $out_dir/stages

# REPORTS

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
report_memories > $out_dir/synth_memories.txt
write_register_record $out_dir/synth_registers.tsv

write_netlist $out_dir/synth.v
file copy -force $sdc_file $out_dir/synth.sdc
