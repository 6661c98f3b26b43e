# Deliberate bad input: a budget on a port name that the design does not have.
source constraints/func.sdc
set_input_delay -clock core_clk -max 375 [get_ports pix_input_data*]
