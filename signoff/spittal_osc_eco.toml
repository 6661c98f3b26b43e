include = "signoff/spittal_osc.limits.toml"
name = "spittal_osc_eco"
design = "eco/design.json"
# Each gate-level start of the tall frame takes about 20 minutes on a loaded
# machine, which is the time-out at a patience of 3.
patience = 5

# The ECO stage takes the patched netlist with 1.0's chains and the released
# cones in front of the stress update's registers (netlist/target.v), not
# synthesis' own netlist, whose cones there differ in structure. make
# eco-equivalence and make eco-cones prove target.v equal to the patched RTL.
[files]
synth = "build/spittal_osc_eco/netlist/target.v"
def = "build/spittal_osc_eco/final/final.def"
gds = "build/spittal_osc_eco/final/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS

# The specification gives no budget for the scan ports. Shift mode runs at
# 100 MHz and the tester's edges are taken at half a period. In func mode
# scan_en and test_mode are held by case analysis, and the other scan ports
# are held at least to the north edge's budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["build/spittal_osc_eco/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/spittal_osc_eco/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/spittal_osc_eco/src/tb/macros/fakeram7_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and reordered by clock leaf after the clock tree"

# POWER

# Feed points under the 16 um bumps on M9, one rail's bumps 50 um apart, as
# written by flow/pdn.tcl into build/spittal_osc/pdn/power_sources.toml for
# the current outline. Copy them again when the outline changes.
[power]
sources.VDD = [["M9", 20.360, 11.960], ["M9", 20.360, 17.960], ["M9", 20.360, 23.960], ["M9", 20.360, 61.960], ["M9", 20.360, 67.960], ["M9", 20.360, 73.960], ["M9", 20.360, 111.960], ["M9", 20.360, 117.960], ["M9", 20.360, 123.960], ["M9", 52.760, 36.960], ["M9", 52.760, 42.960], ["M9", 52.760, 48.960], ["M9", 41.960, 36.960], ["M9", 41.960, 42.960], ["M9", 41.960, 48.960], ["M9", 52.760, 86.960], ["M9", 52.760, 92.960], ["M9", 52.760, 98.960], ["M9", 41.960, 86.960], ["M9", 41.960, 92.960], ["M9", 41.960, 98.960], ["M9", 52.760, 136.960], ["M9", 52.760, 142.960], ["M9", 52.760, 148.960], ["M9", 41.960, 136.960], ["M9", 41.960, 142.960], ["M9", 41.960, 148.960], ["M9", 74.360, 11.960], ["M9", 74.360, 17.960], ["M9", 74.360, 23.960], ["M9", 63.560, 11.960], ["M9", 63.560, 17.960], ["M9", 63.560, 23.960], ["M9", 74.360, 61.960], ["M9", 74.360, 67.960], ["M9", 74.360, 73.960], ["M9", 63.560, 61.960], ["M9", 63.560, 67.960], ["M9", 63.560, 73.960], ["M9", 74.360, 111.960], ["M9", 74.360, 117.960], ["M9", 74.360, 123.960], ["M9", 63.560, 111.960], ["M9", 63.560, 117.960], ["M9", 63.560, 123.960], ["M9", 95.960, 36.960], ["M9", 95.960, 42.960], ["M9", 95.960, 48.960], ["M9", 95.960, 86.960], ["M9", 95.960, 92.960], ["M9", 95.960, 98.960], ["M9", 95.960, 136.960], ["M9", 95.960, 142.960], ["M9", 95.960, 148.960], ["M9", 117.560, 11.960], ["M9", 117.560, 17.960], ["M9", 117.560, 23.960], ["M9", 117.560, 61.960], ["M9", 117.560, 67.960], ["M9", 117.560, 73.960], ["M9", 117.560, 111.960], ["M9", 117.560, 117.960], ["M9", 117.560, 123.960], ["M9", 149.960, 36.960], ["M9", 149.960, 42.960], ["M9", 149.960, 48.960], ["M9", 139.160, 36.960], ["M9", 139.160, 42.960], ["M9", 139.160, 48.960], ["M9", 149.960, 86.960], ["M9", 149.960, 92.960], ["M9", 149.960, 98.960], ["M9", 139.160, 86.960], ["M9", 139.160, 92.960], ["M9", 139.160, 98.960], ["M9", 149.960, 136.960], ["M9", 149.960, 142.960], ["M9", 149.960, 148.960], ["M9", 139.160, 136.960], ["M9", 139.160, 142.960], ["M9", 139.160, 148.960], ["M9", 171.560, 11.960], ["M9", 171.560, 17.960], ["M9", 171.560, 23.960], ["M9", 171.560, 61.960], ["M9", 171.560, 67.960], ["M9", 171.560, 73.960], ["M9", 171.560, 111.960], ["M9", 171.560, 117.960], ["M9", 171.560, 123.960], ["M9", 193.160, 36.960], ["M9", 193.160, 42.960], ["M9", 193.160, 48.960], ["M9", 193.160, 86.960], ["M9", 193.160, 92.960], ["M9", 193.160, 98.960], ["M9", 193.160, 136.960], ["M9", 193.160, 142.960], ["M9", 193.160, 148.960], ["M9", 225.560, 11.960], ["M9", 225.560, 17.960], ["M9", 225.560, 23.960], ["M9", 214.760, 11.960], ["M9", 214.760, 17.960], ["M9", 214.760, 23.960], ["M9", 225.560, 61.960], ["M9", 225.560, 67.960], ["M9", 225.560, 73.960], ["M9", 214.760, 61.960], ["M9", 214.760, 67.960], ["M9", 214.760, 73.960], ["M9", 225.560, 111.960], ["M9", 225.560, 117.960], ["M9", 225.560, 123.960], ["M9", 214.760, 111.960], ["M9", 214.760, 117.960], ["M9", 214.760, 123.960]]
sources.VSS = [["M9", 25.760, 36.960], ["M9", 25.760, 42.960], ["M9", 25.760, 48.960], ["M9", 14.960, 36.960], ["M9", 14.960, 42.960], ["M9", 14.960, 48.960], ["M9", 25.760, 86.960], ["M9", 25.760, 92.960], ["M9", 25.760, 98.960], ["M9", 14.960, 86.960], ["M9", 14.960, 92.960], ["M9", 14.960, 98.960], ["M9", 25.760, 136.960], ["M9", 25.760, 142.960], ["M9", 25.760, 148.960], ["M9", 14.960, 136.960], ["M9", 14.960, 142.960], ["M9", 14.960, 148.960], ["M9", 47.360, 11.960], ["M9", 47.360, 17.960], ["M9", 47.360, 23.960], ["M9", 47.360, 61.960], ["M9", 47.360, 67.960], ["M9", 47.360, 73.960], ["M9", 47.360, 111.960], ["M9", 47.360, 117.960], ["M9", 47.360, 123.960], ["M9", 68.960, 36.960], ["M9", 68.960, 42.960], ["M9", 68.960, 48.960], ["M9", 68.960, 86.960], ["M9", 68.960, 92.960], ["M9", 68.960, 98.960], ["M9", 68.960, 136.960], ["M9", 68.960, 142.960], ["M9", 68.960, 148.960], ["M9", 101.360, 11.960], ["M9", 101.360, 17.960], ["M9", 101.360, 23.960], ["M9", 90.560, 11.960], ["M9", 90.560, 17.960], ["M9", 90.560, 23.960], ["M9", 101.360, 61.960], ["M9", 101.360, 67.960], ["M9", 101.360, 73.960], ["M9", 90.560, 61.960], ["M9", 90.560, 67.960], ["M9", 90.560, 73.960], ["M9", 101.360, 111.960], ["M9", 101.360, 117.960], ["M9", 101.360, 123.960], ["M9", 90.560, 111.960], ["M9", 90.560, 117.960], ["M9", 90.560, 123.960], ["M9", 122.960, 36.960], ["M9", 122.960, 42.960], ["M9", 122.960, 48.960], ["M9", 112.160, 36.960], ["M9", 112.160, 42.960], ["M9", 112.160, 48.960], ["M9", 122.960, 86.960], ["M9", 122.960, 92.960], ["M9", 122.960, 98.960], ["M9", 112.160, 86.960], ["M9", 112.160, 92.960], ["M9", 112.160, 98.960], ["M9", 122.960, 136.960], ["M9", 122.960, 142.960], ["M9", 122.960, 148.960], ["M9", 112.160, 136.960], ["M9", 112.160, 142.960], ["M9", 112.160, 148.960], ["M9", 144.560, 11.960], ["M9", 144.560, 17.960], ["M9", 144.560, 23.960], ["M9", 144.560, 61.960], ["M9", 144.560, 67.960], ["M9", 144.560, 73.960], ["M9", 144.560, 111.960], ["M9", 144.560, 117.960], ["M9", 144.560, 123.960], ["M9", 176.960, 36.960], ["M9", 176.960, 42.960], ["M9", 176.960, 48.960], ["M9", 166.160, 36.960], ["M9", 166.160, 42.960], ["M9", 166.160, 48.960], ["M9", 176.960, 86.960], ["M9", 176.960, 92.960], ["M9", 176.960, 98.960], ["M9", 166.160, 86.960], ["M9", 166.160, 92.960], ["M9", 166.160, 98.960], ["M9", 176.960, 136.960], ["M9", 176.960, 142.960], ["M9", 176.960, 148.960], ["M9", 166.160, 136.960], ["M9", 166.160, 142.960], ["M9", 166.160, 148.960], ["M9", 198.560, 11.960], ["M9", 198.560, 17.960], ["M9", 198.560, 23.960], ["M9", 187.760, 11.960], ["M9", 187.760, 17.960], ["M9", 187.760, 23.960], ["M9", 198.560, 61.960], ["M9", 198.560, 67.960], ["M9", 198.560, 73.960], ["M9", 187.760, 61.960], ["M9", 187.760, 67.960], ["M9", 187.760, 73.960], ["M9", 198.560, 111.960], ["M9", 198.560, 117.960], ["M9", 198.560, 123.960], ["M9", 187.760, 111.960], ["M9", 187.760, 117.960], ["M9", 187.760, 123.960], ["M9", 220.160, 36.960], ["M9", 220.160, 42.960], ["M9", 220.160, 48.960], ["M9", 220.160, 86.960], ["M9", 220.160, 92.960], ["M9", 220.160, 98.960], ["M9", 220.160, 136.960], ["M9", 220.160, 142.960], ["M9", 220.160, 148.960]]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite signals that this slave does not need: each beat stands alone, protection is not checked, and NONSEQ and SEQ are alike"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken on both edges by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_regs.ack_q", "u_regs.core_irq_q", "u_zone.zone_toggle", "u_core_rst.u_sync.sync_q2"]
reason = "bus request and acknowledge, interrupt, zone row toggle and the core reset state, each into an osc_sync of two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_seq_q"]
to = ["u_bridge.u_ack_seq_sync.sync_q1"]
reason = "the acknowledge's sequence bit, synchronized for the fabric side's sequence bit after a fabric reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr_q", "u_bridge.req_wdata_q", "u_bridge.req_write_q", "u_bridge.seq_q"]
reason = "request address, data, direction and sequence bit, held while the request is high and taken by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err_q", "u_regs.copy_seq_q"]
to = ["u_bridge.hrdata_q", "u_bridge.ack_err_q", "u_bridge.ack_seq_q"]
reason = "acknowledge data, error and sequence bit, held while the acknowledge is high and captured after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_zone.zone_sums", "u_zone.zone_row"]
reason = "zone sums and row index, held for at least 240 lines after the toggle and copied after the synchronized toggle changes"

# RELEASE 1.0 HELD

# The released layout is the start. Its ports, pins, outline, placement and
# clock tree stay, with two kinds of exception. The clock tree gains the 56
# new flops, the 2 new clock gates of the saturation count and a copy of each
# gate. The placement loses the 38 released gates that the netlist change
# leaves without a load: 37 in the register file's read data
# (u_regs.ack_rdata), which gains STRESS_SAT, and 1 in the bridge's address
# decode, which gains its offset. The list is the ECO stage's
# removed_cells.txt. The stress update's logic stays whole: the saturation
# flags load the released carry.
[frozen]
start = "build/spittal_osc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "new flops and clock gates of the saturation count join the tree, and gates of the read data and address decode that the change rebuilds are removed"
except = [
  "u_enc.s0_sat*", "u_enc.u_sat_count.*", "u_upd.in_sat*", "_074761_", "_075319_", "_075320_",
  "_075437_", "_075479_", "_075480_", "_075481_", "_075482_", "_075484_", "_075485_", "_075486_",
  "_075488_", "_075502_", "_075503_", "_075504_", "_075505_", "_075506_", "_075507_", "_075522_",
  "_075523_", "_075524_", "_075525_", "_075526_", "_075591_", "_075612_", "_087809_", "_087850_",
  "_087871_", "_101020_", "_101024_", "_101029_", "_101033_", "_101053_", "_101085_", "_107651_",
  "_107671_", "_107673_", "_111928_"
]

# ECO TARGETS

# No released cell moves: new cells take free sites only, and repairs of
# released cells keep their footprint.
[[goal]]
figure = "cells_moved"
max = 0

# The netlist change brought 720 cells that no released cell computes on
# release 1.0's first layout, the size of the patch as synthesized. The released flow grew its synthesized
# netlist by 11% through repair and the clock tree, but an ECO repairs gates
# placed beside their loads on a finished layout, so repair is allowed as many
# cells again as the patch brings.
[[goal]]
figure = "cells_added"
max = 1440
