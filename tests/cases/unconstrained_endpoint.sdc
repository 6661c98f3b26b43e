# Deliberate bad input: one output port loses its budget and is left untimed.
source constraints/func.sdc
unset_output_delay -clock core_clk [get_ports pix_out_valid]
