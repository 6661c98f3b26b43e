Unknown codec outputs after reset on the netlist
================================================

The four-state reset check (``checks/reset_x_tb.sv``) passed on the RTL but
failed on the synthesized netlist of 23:12, with 851 unknown samples of the
nine control outputs. ``str_wr_valid`` was unknown from reset on and
``str_rd_ready`` became unknown after the release.

Cause. The unit clock gates of the encoder and decoder were closed during
reset, because their activity flags were themselves reset to 0, so the
registers behind them never saw their synchronous reset. In RTL simulation a
0-to-X clock edge counts as a rising edge, which hid the fault.

Fix. The activity flags hold each unit gate open while the reset is
asserted. The check then passed on both the RTL and the netlist, with no
unknown control output in 447 samples.

The netlist half of the check stays in CI, since the RTL half alone cannot
see this kind of fault.
