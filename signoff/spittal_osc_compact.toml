include = "signoff/spittal_osc_compact.limits.toml"
name = "spittal_osc_compact"
design = "build/spittal_osc_compact/design.json"
# Each gate-level start of the tall frame takes about 20 minutes on a loaded
# machine, which is the time-out at a patience of 3.
patience = 5

[files]
synth = "build/spittal_osc_compact/synth/synth.v"
def = "build/spittal_osc_compact/final/final.def"
gds = "build/spittal_osc_compact/final/final.gds"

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
model = ["build/spittal_osc_compact/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/spittal_osc_compact/src/tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/spittal_osc_compact/src/tb/macros/fakeram7_128x64.sv"]

# The derivative's own memories, counted from their timing and power views.
[[macro]]
name = "fakeram_32x46"
model = ["build/spittal_osc_compact/src/tb/macros/fakeram_32x46.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and reordered by clock leaf after the clock tree"

# POWER

# Feed points under the 16 um bumps on M9, one rail's bumps 50 um apart, as
# written by flow/pdn.tcl into build/spittal_osc_compact/pdn/power_sources.toml for
# the current outline. Copy them again when the outline changes.
[power]
sources.VDD = [["M9", 20.360, 8.045], ["M9", 20.360, 14.045], ["M9", 20.360, 20.045], ["M9", 9.560, 8.045], ["M9", 9.560, 14.045], ["M9", 9.560, 20.045], ["M9", 20.360, 58.045], ["M9", 20.360, 64.045], ["M9", 20.360, 70.045], ["M9", 9.560, 58.045], ["M9", 9.560, 64.045], ["M9", 9.560, 70.045], ["M9", 20.360, 108.045], ["M9", 20.360, 114.045], ["M9", 20.360, 120.045], ["M9", 9.560, 108.045], ["M9", 9.560, 114.045], ["M9", 9.560, 120.045], ["M9", 41.960, 33.045], ["M9", 41.960, 39.045], ["M9", 41.960, 45.045], ["M9", 31.160, 33.045], ["M9", 31.160, 39.045], ["M9", 31.160, 45.045], ["M9", 41.960, 83.045], ["M9", 41.960, 89.045], ["M9", 41.960, 95.045], ["M9", 31.160, 83.045], ["M9", 31.160, 89.045], ["M9", 31.160, 95.045], ["M9", 41.960, 133.045], ["M9", 41.960, 139.045], ["M9", 41.960, 145.045], ["M9", 31.160, 133.045], ["M9", 31.160, 139.045], ["M9", 31.160, 145.045], ["M9", 63.560, 8.045], ["M9", 63.560, 14.045], ["M9", 63.560, 20.045], ["M9", 63.560, 58.045], ["M9", 63.560, 64.045], ["M9", 63.560, 70.045], ["M9", 63.560, 108.045], ["M9", 63.560, 114.045], ["M9", 63.560, 120.045], ["M9", 95.960, 33.045], ["M9", 95.960, 39.045], ["M9", 95.960, 45.045], ["M9", 85.160, 33.045], ["M9", 85.160, 39.045], ["M9", 85.160, 45.045], ["M9", 95.960, 83.045], ["M9", 95.960, 89.045], ["M9", 95.960, 95.045], ["M9", 85.160, 83.045], ["M9", 85.160, 89.045], ["M9", 85.160, 95.045], ["M9", 95.960, 133.045], ["M9", 95.960, 139.045], ["M9", 95.960, 145.045], ["M9", 85.160, 133.045], ["M9", 85.160, 139.045], ["M9", 85.160, 145.045], ["M9", 117.560, 8.045], ["M9", 117.560, 14.045], ["M9", 117.560, 20.045], ["M9", 106.760, 8.045], ["M9", 106.760, 14.045], ["M9", 106.760, 20.045], ["M9", 117.560, 58.045], ["M9", 117.560, 64.045], ["M9", 117.560, 70.045], ["M9", 106.760, 58.045], ["M9", 106.760, 64.045], ["M9", 106.760, 70.045], ["M9", 117.560, 108.045], ["M9", 117.560, 114.045], ["M9", 117.560, 120.045], ["M9", 106.760, 108.045], ["M9", 106.760, 114.045], ["M9", 106.760, 120.045], ["M9", 139.160, 33.045], ["M9", 139.160, 39.045], ["M9", 139.160, 45.045], ["M9", 139.160, 83.045], ["M9", 139.160, 89.045], ["M9", 139.160, 95.045], ["M9", 139.160, 133.045], ["M9", 139.160, 139.045], ["M9", 139.160, 145.045], ["M9", 171.560, 8.045], ["M9", 171.560, 14.045], ["M9", 171.560, 20.045], ["M9", 160.760, 8.045], ["M9", 160.760, 14.045], ["M9", 160.760, 20.045], ["M9", 171.560, 58.045], ["M9", 171.560, 64.045], ["M9", 171.560, 70.045], ["M9", 160.760, 58.045], ["M9", 160.760, 64.045], ["M9", 160.760, 70.045], ["M9", 171.560, 108.045], ["M9", 171.560, 114.045], ["M9", 171.560, 120.045], ["M9", 160.760, 108.045], ["M9", 160.760, 114.045], ["M9", 160.760, 120.045], ["M9", 193.160, 33.045], ["M9", 193.160, 39.045], ["M9", 193.160, 45.045], ["M9", 182.360, 33.045], ["M9", 182.360, 39.045], ["M9", 182.360, 45.045], ["M9", 193.160, 83.045], ["M9", 193.160, 89.045], ["M9", 193.160, 95.045], ["M9", 182.360, 83.045], ["M9", 182.360, 89.045], ["M9", 182.360, 95.045], ["M9", 193.160, 133.045], ["M9", 193.160, 139.045], ["M9", 193.160, 145.045], ["M9", 182.360, 133.045], ["M9", 182.360, 139.045], ["M9", 182.360, 145.045], ["M9", 214.760, 8.045], ["M9", 214.760, 14.045], ["M9", 214.760, 20.045], ["M9", 214.760, 58.045], ["M9", 214.760, 64.045], ["M9", 214.760, 70.045], ["M9", 214.760, 108.045], ["M9", 214.760, 114.045], ["M9", 214.760, 120.045]]
sources.VSS = [["M9", 14.960, 33.045], ["M9", 14.960, 39.045], ["M9", 14.960, 45.045], ["M9", 14.960, 83.045], ["M9", 14.960, 89.045], ["M9", 14.960, 95.045], ["M9", 14.960, 133.045], ["M9", 14.960, 139.045], ["M9", 14.960, 145.045], ["M9", 36.560, 8.045], ["M9", 36.560, 14.045], ["M9", 36.560, 20.045], ["M9", 36.560, 58.045], ["M9", 36.560, 64.045], ["M9", 36.560, 70.045], ["M9", 36.560, 108.045], ["M9", 36.560, 114.045], ["M9", 36.560, 120.045], ["M9", 68.960, 33.045], ["M9", 68.960, 39.045], ["M9", 68.960, 45.045], ["M9", 58.160, 33.045], ["M9", 58.160, 39.045], ["M9", 58.160, 45.045], ["M9", 68.960, 83.045], ["M9", 68.960, 89.045], ["M9", 68.960, 95.045], ["M9", 58.160, 83.045], ["M9", 58.160, 89.045], ["M9", 58.160, 95.045], ["M9", 68.960, 133.045], ["M9", 68.960, 139.045], ["M9", 68.960, 145.045], ["M9", 58.160, 133.045], ["M9", 58.160, 139.045], ["M9", 58.160, 145.045], ["M9", 90.560, 8.045], ["M9", 90.560, 14.045], ["M9", 90.560, 20.045], ["M9", 90.560, 58.045], ["M9", 90.560, 64.045], ["M9", 90.560, 70.045], ["M9", 90.560, 108.045], ["M9", 90.560, 114.045], ["M9", 90.560, 120.045], ["M9", 112.160, 33.045], ["M9", 112.160, 39.045], ["M9", 112.160, 45.045], ["M9", 112.160, 83.045], ["M9", 112.160, 89.045], ["M9", 112.160, 95.045], ["M9", 112.160, 133.045], ["M9", 112.160, 139.045], ["M9", 112.160, 145.045], ["M9", 144.560, 8.045], ["M9", 144.560, 14.045], ["M9", 144.560, 20.045], ["M9", 133.760, 8.045], ["M9", 133.760, 14.045], ["M9", 133.760, 20.045], ["M9", 144.560, 58.045], ["M9", 144.560, 64.045], ["M9", 144.560, 70.045], ["M9", 133.760, 58.045], ["M9", 133.760, 64.045], ["M9", 133.760, 70.045], ["M9", 144.560, 108.045], ["M9", 144.560, 114.045], ["M9", 144.560, 120.045], ["M9", 133.760, 108.045], ["M9", 133.760, 114.045], ["M9", 133.760, 120.045], ["M9", 166.160, 33.045], ["M9", 166.160, 39.045], ["M9", 166.160, 45.045], ["M9", 166.160, 83.045], ["M9", 166.160, 89.045], ["M9", 166.160, 95.045], ["M9", 166.160, 133.045], ["M9", 166.160, 139.045], ["M9", 166.160, 145.045], ["M9", 187.760, 8.045], ["M9", 187.760, 14.045], ["M9", 187.760, 20.045], ["M9", 187.760, 58.045], ["M9", 187.760, 64.045], ["M9", 187.760, 70.045], ["M9", 187.760, 108.045], ["M9", 187.760, 114.045], ["M9", 187.760, 120.045], ["M9", 220.160, 33.045], ["M9", 220.160, 39.045], ["M9", 220.160, 45.045], ["M9", 209.360, 33.045], ["M9", 209.360, 39.045], ["M9", 209.360, 45.045], ["M9", 220.160, 83.045], ["M9", 220.160, 89.045], ["M9", 220.160, 95.045], ["M9", 209.360, 83.045], ["M9", 209.360, 89.045], ["M9", 209.360, 95.045], ["M9", 220.160, 133.045], ["M9", 220.160, 139.045], ["M9", 220.160, 145.045], ["M9", 209.360, 133.045], ["M9", 209.360, 139.045], ["M9", 209.360, 145.045]]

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

# RELEASE 1.0 PORTS

# The derivative has an outline and pin places of its own, and keeps release
# 1.0's ports and the order of the pins along each edge, so that the chip's
# channels keep their order.
[frozen]
start = "build/spittal_osc/final/final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative takes the slice's channels in release 1.0's order on a smaller outline"

# GOALS

# The compact derivative's die: 10% below release 1.0's first outline of
# 35,452 um2, plus the outline that the write drain's queue needs at 53%
# (doc/spec.rst, compact derivative, area and outline).
[[goal]]
figure = "die_area_um2"
max = 34950
