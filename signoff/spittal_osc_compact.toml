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
sources.VDD = [["M9", 9.560, 4.535], ["M9", 9.560, 10.535], ["M9", 9.560, 16.535], ["M9", 9.560, 54.535], ["M9", 9.560, 60.535], ["M9", 9.560, 66.535], ["M9", 9.560, 104.535], ["M9", 9.560, 110.535], ["M9", 9.560, 116.535], ["M9", 31.160, 29.535], ["M9", 31.160, 35.535], ["M9", 31.160, 41.535], ["M9", 31.160, 79.535], ["M9", 31.160, 85.535], ["M9", 31.160, 91.535], ["M9", 31.160, 129.535], ["M9", 31.160, 135.535], ["M9", 31.160, 141.535], ["M9", 63.560, 4.535], ["M9", 63.560, 10.535], ["M9", 63.560, 16.535], ["M9", 52.760, 4.535], ["M9", 52.760, 10.535], ["M9", 52.760, 16.535], ["M9", 63.560, 54.535], ["M9", 63.560, 60.535], ["M9", 63.560, 66.535], ["M9", 52.760, 54.535], ["M9", 52.760, 60.535], ["M9", 52.760, 66.535], ["M9", 63.560, 104.535], ["M9", 63.560, 110.535], ["M9", 63.560, 116.535], ["M9", 52.760, 104.535], ["M9", 52.760, 110.535], ["M9", 52.760, 116.535], ["M9", 85.160, 29.535], ["M9", 85.160, 35.535], ["M9", 85.160, 41.535], ["M9", 85.160, 79.535], ["M9", 85.160, 85.535], ["M9", 85.160, 91.535], ["M9", 85.160, 129.535], ["M9", 85.160, 135.535], ["M9", 85.160, 141.535], ["M9", 106.760, 4.535], ["M9", 106.760, 10.535], ["M9", 106.760, 16.535], ["M9", 106.760, 54.535], ["M9", 106.760, 60.535], ["M9", 106.760, 66.535], ["M9", 106.760, 104.535], ["M9", 106.760, 110.535], ["M9", 106.760, 116.535], ["M9", 139.160, 29.535], ["M9", 139.160, 35.535], ["M9", 139.160, 41.535], ["M9", 128.360, 29.535], ["M9", 128.360, 35.535], ["M9", 128.360, 41.535], ["M9", 139.160, 79.535], ["M9", 139.160, 85.535], ["M9", 139.160, 91.535], ["M9", 128.360, 79.535], ["M9", 128.360, 85.535], ["M9", 128.360, 91.535], ["M9", 139.160, 129.535], ["M9", 139.160, 135.535], ["M9", 139.160, 141.535], ["M9", 128.360, 129.535], ["M9", 128.360, 135.535], ["M9", 128.360, 141.535], ["M9", 160.760, 4.535], ["M9", 160.760, 10.535], ["M9", 160.760, 16.535], ["M9", 160.760, 54.535], ["M9", 160.760, 60.535], ["M9", 160.760, 66.535], ["M9", 160.760, 104.535], ["M9", 160.760, 110.535], ["M9", 160.760, 116.535], ["M9", 182.360, 29.535], ["M9", 182.360, 35.535], ["M9", 182.360, 41.535], ["M9", 182.360, 79.535], ["M9", 182.360, 85.535], ["M9", 182.360, 91.535], ["M9", 182.360, 129.535], ["M9", 182.360, 135.535], ["M9", 182.360, 141.535], ["M9", 214.760, 4.535], ["M9", 214.760, 10.535], ["M9", 214.760, 16.535], ["M9", 203.960, 4.535], ["M9", 203.960, 10.535], ["M9", 203.960, 16.535], ["M9", 214.760, 54.535], ["M9", 214.760, 60.535], ["M9", 214.760, 66.535], ["M9", 203.960, 54.535], ["M9", 203.960, 60.535], ["M9", 203.960, 66.535], ["M9", 214.760, 104.535], ["M9", 214.760, 110.535], ["M9", 214.760, 116.535], ["M9", 203.960, 104.535], ["M9", 203.960, 110.535], ["M9", 203.960, 116.535]]
sources.VSS = [["M9", 14.960, 29.535], ["M9", 14.960, 35.535], ["M9", 14.960, 41.535], ["M9", 4.160, 29.535], ["M9", 4.160, 35.535], ["M9", 4.160, 41.535], ["M9", 14.960, 79.535], ["M9", 14.960, 85.535], ["M9", 14.960, 91.535], ["M9", 4.160, 79.535], ["M9", 4.160, 85.535], ["M9", 4.160, 91.535], ["M9", 14.960, 129.535], ["M9", 14.960, 135.535], ["M9", 14.960, 141.535], ["M9", 4.160, 129.535], ["M9", 4.160, 135.535], ["M9", 4.160, 141.535], ["M9", 36.560, 4.535], ["M9", 36.560, 10.535], ["M9", 36.560, 16.535], ["M9", 25.760, 4.535], ["M9", 25.760, 10.535], ["M9", 25.760, 16.535], ["M9", 36.560, 54.535], ["M9", 36.560, 60.535], ["M9", 36.560, 66.535], ["M9", 25.760, 54.535], ["M9", 25.760, 60.535], ["M9", 25.760, 66.535], ["M9", 36.560, 104.535], ["M9", 36.560, 110.535], ["M9", 36.560, 116.535], ["M9", 25.760, 104.535], ["M9", 25.760, 110.535], ["M9", 25.760, 116.535], ["M9", 58.160, 29.535], ["M9", 58.160, 35.535], ["M9", 58.160, 41.535], ["M9", 58.160, 79.535], ["M9", 58.160, 85.535], ["M9", 58.160, 91.535], ["M9", 58.160, 129.535], ["M9", 58.160, 135.535], ["M9", 58.160, 141.535], ["M9", 90.560, 4.535], ["M9", 90.560, 10.535], ["M9", 90.560, 16.535], ["M9", 79.760, 4.535], ["M9", 79.760, 10.535], ["M9", 79.760, 16.535], ["M9", 90.560, 54.535], ["M9", 90.560, 60.535], ["M9", 90.560, 66.535], ["M9", 79.760, 54.535], ["M9", 79.760, 60.535], ["M9", 79.760, 66.535], ["M9", 90.560, 104.535], ["M9", 90.560, 110.535], ["M9", 90.560, 116.535], ["M9", 79.760, 104.535], ["M9", 79.760, 110.535], ["M9", 79.760, 116.535], ["M9", 112.160, 29.535], ["M9", 112.160, 35.535], ["M9", 112.160, 41.535], ["M9", 101.360, 29.535], ["M9", 101.360, 35.535], ["M9", 101.360, 41.535], ["M9", 112.160, 79.535], ["M9", 112.160, 85.535], ["M9", 112.160, 91.535], ["M9", 101.360, 79.535], ["M9", 101.360, 85.535], ["M9", 101.360, 91.535], ["M9", 112.160, 129.535], ["M9", 112.160, 135.535], ["M9", 112.160, 141.535], ["M9", 101.360, 129.535], ["M9", 101.360, 135.535], ["M9", 101.360, 141.535], ["M9", 133.760, 4.535], ["M9", 133.760, 10.535], ["M9", 133.760, 16.535], ["M9", 133.760, 54.535], ["M9", 133.760, 60.535], ["M9", 133.760, 66.535], ["M9", 133.760, 104.535], ["M9", 133.760, 110.535], ["M9", 133.760, 116.535], ["M9", 166.160, 29.535], ["M9", 166.160, 35.535], ["M9", 166.160, 41.535], ["M9", 155.360, 29.535], ["M9", 155.360, 35.535], ["M9", 155.360, 41.535], ["M9", 166.160, 79.535], ["M9", 166.160, 85.535], ["M9", 166.160, 91.535], ["M9", 155.360, 79.535], ["M9", 155.360, 85.535], ["M9", 155.360, 91.535], ["M9", 166.160, 129.535], ["M9", 166.160, 135.535], ["M9", 166.160, 141.535], ["M9", 155.360, 129.535], ["M9", 155.360, 135.535], ["M9", 155.360, 141.535], ["M9", 187.760, 4.535], ["M9", 187.760, 10.535], ["M9", 187.760, 16.535], ["M9", 176.960, 4.535], ["M9", 176.960, 10.535], ["M9", 176.960, 16.535], ["M9", 187.760, 54.535], ["M9", 187.760, 60.535], ["M9", 187.760, 66.535], ["M9", 176.960, 54.535], ["M9", 176.960, 60.535], ["M9", 176.960, 66.535], ["M9", 187.760, 104.535], ["M9", 187.760, 110.535], ["M9", 187.760, 116.535], ["M9", 176.960, 104.535], ["M9", 176.960, 110.535], ["M9", 176.960, 116.535], ["M9", 209.360, 29.535], ["M9", 209.360, 35.535], ["M9", 209.360, 41.535], ["M9", 209.360, 79.535], ["M9", 209.360, 85.535], ["M9", 209.360, 91.535], ["M9", 209.360, 129.535], ["M9", 209.360, 135.535], ["M9", 209.360, 141.535]]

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

# The compact derivative's die, 10% below release 1.0's 35,452 um2.
[[goal]]
figure = "die_area_um2"
max = 31900
