# CLOCKS

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their own arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE

# Scan shift: every flop loads its scan input, the clock gates are held open and
# the resets come straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SCAN PORTS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 5000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 5000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set_input_delay {*}$fabric -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS

set core_in [get_ports {pix_in_* str_rd_valid str_rd_data[*] str_wr_ready node_rd_valid node_rd_data[*]}]
set core_out [get_ports {pix_out_* str_rd_ready str_wr_valid str_wr_data[*] node_rd_ready}]
set_input_delay {*}$outside -max 5000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 5000 $core_out
set_output_delay {*}$outside -min 0 $core_out

set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric -max 5000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 5000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# CROSSINGS

# One functional core period, from CORE_PERIOD_NS where a speed grade gives it
set core_bound 941
if { [info exists ::env(CORE_PERIOD_NS)] } {
  set core_bound [expr { int(floor(1000.0 * $::env(CORE_PERIOD_NS))) }]
}

# The functional paths between the two clock domains stay as in functional mode,
# where the bridge holds each crossing word stable for its handshake.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The two clock trees are not balanced against each other, and no chain crosses them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# RESETS

# The tester holds both resets inactive while it shifts, so the reset ports,
# which reach every flop past the bypassed synchronizers in this mode, are
# constant here. Reset assertion and release are timed in func mode.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]
