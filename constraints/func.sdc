# CLOCKS

# A speed grade gives its core period in ns through CORE_PERIOD_NS, and its
# setup uncertainty is then 3% of that period, rounded up to 0.01 ps.
set core_period 941.18
set core_setup_uncertainty 28.23
if { [info exists ::env(CORE_PERIOD_NS)] } {
  set core_period [expr { 1000.0 * $::env(CORE_PERIOD_NS) }]
  set core_setup_uncertainty [expr { ceil(3.0 * $core_period) / 100.0 }]
}
set core_bound [expr { int(floor($core_period)) }]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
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

# Functional mode: the chains do not shift, the clock gates follow their enables
# and the reset synchronizers drive the internal resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set pixels_in [get_ports pix_in_*]
set_input_delay {*}$outside -max 375 $pixels_in
set_input_delay {*}$outside -min 0 $pixels_in

set pixels_out [get_ports pix_out_*]
set_output_delay {*}$outside -max 375 $pixels_out
set_output_delay {*}$outside -min 0 $pixels_out

set north_in [get_ports {str_rd_valid str_rd_data[*] str_wr_ready node_rd_valid node_rd_data[*]}]
set_input_delay {*}$outside -max 470 $north_in
set_input_delay {*}$outside -min 0 $north_in

set north_out [get_ports {str_rd_ready str_wr_valid str_wr_data[*] node_rd_ready}]
set_output_delay {*}$outside -max 470 $north_out
set_output_delay {*}$outside -min 0 $north_out

# FABRIC CLOCK PORTS

set fabric [at_mean_arrival fab_clk]

set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1800 $bus_in
set_input_delay {*}$fabric -min 0 $bus_in

set bus_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_output_delay {*}$fabric -max 1800 $bus_out
set_output_delay {*}$fabric -min 0 $bus_out

# SCAN PORTS

# Chains 0 to 6 hold the core flops and chain 7 the fabric flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 470 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 470 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# CROSSINGS

# The bridge synchronizes req and ack and holds address, data and zone sums stable
# while they cross, so each crossing path only has to arrive within one core period.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# RESETS

set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]

# The resets are asserted asynchronously and released through the reset synchronizers,
# so the ports only need a bounded delay to the synchronizer flops.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# A reset release is resolved by the synchronizer, so no removal check applies at the port.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
