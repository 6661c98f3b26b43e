include = "signoff/spittal_osc.limits.toml"
name = "spittal_osc_eco"
design = "eco/design.json"
# Each gate-level start of the tall frame takes about 20 minutes on a loaded
# machine, which is the time-out at a patience of 3.
patience = 5

[files]
synth = "build/spittal_osc_eco/synth/synth.v"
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
sources.VDD = [["M9", 20.360, 8.720], ["M9", 20.360, 14.720], ["M9", 20.360, 20.720], ["M9", 9.560, 8.720], ["M9", 9.560, 14.720], ["M9", 9.560, 20.720], ["M9", 20.360, 58.720], ["M9", 20.360, 64.720], ["M9", 20.360, 70.720], ["M9", 9.560, 58.720], ["M9", 9.560, 64.720], ["M9", 9.560, 70.720], ["M9", 20.360, 108.720], ["M9", 20.360, 114.720], ["M9", 20.360, 120.720], ["M9", 9.560, 108.720], ["M9", 9.560, 114.720], ["M9", 9.560, 120.720], ["M9", 41.960, 33.720], ["M9", 41.960, 39.720], ["M9", 41.960, 45.720], ["M9", 41.960, 83.720], ["M9", 41.960, 89.720], ["M9", 41.960, 95.720], ["M9", 41.960, 133.720], ["M9", 41.960, 139.720], ["M9", 41.960, 145.720], ["M9", 63.560, 8.720], ["M9", 63.560, 14.720], ["M9", 63.560, 20.720], ["M9", 63.560, 58.720], ["M9", 63.560, 64.720], ["M9", 63.560, 70.720], ["M9", 63.560, 108.720], ["M9", 63.560, 114.720], ["M9", 63.560, 120.720], ["M9", 95.960, 33.720], ["M9", 95.960, 39.720], ["M9", 95.960, 45.720], ["M9", 85.160, 33.720], ["M9", 85.160, 39.720], ["M9", 85.160, 45.720], ["M9", 95.960, 83.720], ["M9", 95.960, 89.720], ["M9", 95.960, 95.720], ["M9", 85.160, 83.720], ["M9", 85.160, 89.720], ["M9", 85.160, 95.720], ["M9", 95.960, 133.720], ["M9", 95.960, 139.720], ["M9", 95.960, 145.720], ["M9", 85.160, 133.720], ["M9", 85.160, 139.720], ["M9", 85.160, 145.720], ["M9", 117.560, 8.720], ["M9", 117.560, 14.720], ["M9", 117.560, 20.720], ["M9", 117.560, 58.720], ["M9", 117.560, 64.720], ["M9", 117.560, 70.720], ["M9", 117.560, 108.720], ["M9", 117.560, 114.720], ["M9", 117.560, 120.720], ["M9", 139.160, 33.720], ["M9", 139.160, 39.720], ["M9", 139.160, 45.720], ["M9", 139.160, 83.720], ["M9", 139.160, 89.720], ["M9", 139.160, 95.720], ["M9", 139.160, 133.720], ["M9", 139.160, 139.720], ["M9", 139.160, 145.720], ["M9", 171.560, 8.720], ["M9", 171.560, 14.720], ["M9", 171.560, 20.720], ["M9", 160.760, 8.720], ["M9", 160.760, 14.720], ["M9", 160.760, 20.720], ["M9", 171.560, 58.720], ["M9", 171.560, 64.720], ["M9", 171.560, 70.720], ["M9", 160.760, 58.720], ["M9", 160.760, 64.720], ["M9", 160.760, 70.720], ["M9", 171.560, 108.720], ["M9", 171.560, 114.720], ["M9", 171.560, 120.720], ["M9", 160.760, 108.720], ["M9", 160.760, 114.720], ["M9", 160.760, 120.720], ["M9", 193.160, 33.720], ["M9", 193.160, 39.720], ["M9", 193.160, 45.720], ["M9", 182.360, 33.720], ["M9", 182.360, 39.720], ["M9", 182.360, 45.720], ["M9", 193.160, 83.720], ["M9", 193.160, 89.720], ["M9", 193.160, 95.720], ["M9", 182.360, 83.720], ["M9", 182.360, 89.720], ["M9", 182.360, 95.720], ["M9", 193.160, 133.720], ["M9", 193.160, 139.720], ["M9", 193.160, 145.720], ["M9", 182.360, 133.720], ["M9", 182.360, 139.720], ["M9", 182.360, 145.720], ["M9", 214.760, 8.720], ["M9", 214.760, 14.720], ["M9", 214.760, 20.720], ["M9", 214.760, 58.720], ["M9", 214.760, 64.720], ["M9", 214.760, 70.720], ["M9", 214.760, 108.720], ["M9", 214.760, 114.720], ["M9", 214.760, 120.720]]
sources.VSS = [["M9", 14.960, 33.720], ["M9", 14.960, 39.720], ["M9", 14.960, 45.720], ["M9", 14.960, 83.720], ["M9", 14.960, 89.720], ["M9", 14.960, 95.720], ["M9", 14.960, 133.720], ["M9", 14.960, 139.720], ["M9", 14.960, 145.720], ["M9", 47.360, 8.720], ["M9", 47.360, 14.720], ["M9", 47.360, 20.720], ["M9", 36.560, 8.720], ["M9", 36.560, 14.720], ["M9", 36.560, 20.720], ["M9", 47.360, 58.720], ["M9", 47.360, 64.720], ["M9", 47.360, 70.720], ["M9", 36.560, 58.720], ["M9", 36.560, 64.720], ["M9", 36.560, 70.720], ["M9", 47.360, 108.720], ["M9", 47.360, 114.720], ["M9", 47.360, 120.720], ["M9", 36.560, 108.720], ["M9", 36.560, 114.720], ["M9", 36.560, 120.720], ["M9", 68.960, 33.720], ["M9", 68.960, 39.720], ["M9", 68.960, 45.720], ["M9", 58.160, 33.720], ["M9", 58.160, 39.720], ["M9", 58.160, 45.720], ["M9", 68.960, 83.720], ["M9", 68.960, 89.720], ["M9", 68.960, 95.720], ["M9", 58.160, 83.720], ["M9", 58.160, 89.720], ["M9", 58.160, 95.720], ["M9", 68.960, 133.720], ["M9", 68.960, 139.720], ["M9", 68.960, 145.720], ["M9", 58.160, 133.720], ["M9", 58.160, 139.720], ["M9", 58.160, 145.720], ["M9", 90.560, 8.720], ["M9", 90.560, 14.720], ["M9", 90.560, 20.720], ["M9", 90.560, 58.720], ["M9", 90.560, 64.720], ["M9", 90.560, 70.720], ["M9", 90.560, 108.720], ["M9", 90.560, 114.720], ["M9", 90.560, 120.720], ["M9", 112.160, 33.720], ["M9", 112.160, 39.720], ["M9", 112.160, 45.720], ["M9", 112.160, 83.720], ["M9", 112.160, 89.720], ["M9", 112.160, 95.720], ["M9", 112.160, 133.720], ["M9", 112.160, 139.720], ["M9", 112.160, 145.720], ["M9", 144.560, 8.720], ["M9", 144.560, 14.720], ["M9", 144.560, 20.720], ["M9", 133.760, 8.720], ["M9", 133.760, 14.720], ["M9", 133.760, 20.720], ["M9", 144.560, 58.720], ["M9", 144.560, 64.720], ["M9", 144.560, 70.720], ["M9", 133.760, 58.720], ["M9", 133.760, 64.720], ["M9", 133.760, 70.720], ["M9", 144.560, 108.720], ["M9", 144.560, 114.720], ["M9", 144.560, 120.720], ["M9", 133.760, 108.720], ["M9", 133.760, 114.720], ["M9", 133.760, 120.720], ["M9", 166.160, 33.720], ["M9", 166.160, 39.720], ["M9", 166.160, 45.720], ["M9", 166.160, 83.720], ["M9", 166.160, 89.720], ["M9", 166.160, 95.720], ["M9", 166.160, 133.720], ["M9", 166.160, 139.720], ["M9", 166.160, 145.720], ["M9", 187.760, 8.720], ["M9", 187.760, 14.720], ["M9", 187.760, 20.720], ["M9", 187.760, 58.720], ["M9", 187.760, 64.720], ["M9", 187.760, 70.720], ["M9", 187.760, 108.720], ["M9", 187.760, 114.720], ["M9", 187.760, 120.720], ["M9", 220.160, 33.720], ["M9", 220.160, 39.720], ["M9", 220.160, 45.720], ["M9", 209.360, 33.720], ["M9", 209.360, 39.720], ["M9", 209.360, 45.720], ["M9", 220.160, 83.720], ["M9", 220.160, 89.720], ["M9", 220.160, 95.720], ["M9", 209.360, 83.720], ["M9", 209.360, 89.720], ["M9", 209.360, 95.720], ["M9", 220.160, 133.720], ["M9", 220.160, 139.720], ["M9", 220.160, 145.720], ["M9", 209.360, 133.720], ["M9", 209.360, 139.720], ["M9", 209.360, 145.720]]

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
# gate. The placement loses the 334 released gates that the netlist change
# leaves without a load:
# 279 in the cones of the stress update's new stress (u_upd.in_stress), whose
# adders the saturation flags now share, and 55 in the register file's read
# data (u_regs.ack_rdata). The list is the ECO stage's removed_cells.txt.
[frozen]
start = "build/spittal_osc/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "new flops and clock gates of the saturation count join the tree, and gates of the cones that the change rebuilds are removed"
except = [
  "u_enc.s0_sat*", "u_enc.u_sat_count.*", "u_upd.in_sat*",
  "_069198_", "_069199_", "_069202_", "_070225_", "_070226_", "_070228_", "_070229_", "_070233_",
  "_075688_", "_075747_", "_075757_", "_075821_", "_075822_", "_075823_", "_075824_", "_075825_",
  "_075826_", "_075827_", "_075828_", "_075829_", "_075830_", "_075831_", "_075832_", "_075834_",
  "_075835_", "_075836_", "_075837_", "_075838_", "_075839_", "_075841_", "_075843_", "_075845_",
  "_075846_", "_075847_", "_075848_", "_075849_", "_075850_", "_075851_", "_075852_", "_075853_",
  "_075854_", "_075856_", "_075857_", "_075858_", "_075859_", "_075860_", "_075861_", "_075862_",
  "_075868_", "_075869_", "_075870_", "_075871_", "_075872_", "_075873_", "_075874_", "_075875_",
  "_075877_", "_075878_", "_075879_", "_075880_", "_075883_", "_075884_", "_075885_", "_075886_",
  "_075887_", "_075889_", "_075890_", "_075891_", "_075892_", "_075897_", "_075898_", "_075900_",
  "_075901_", "_075908_", "_075910_", "_075911_", "_075916_", "_075917_", "_075918_", "_075919_",
  "_075921_", "_075922_", "_075923_", "_075924_", "_075925_", "_075926_", "_075927_", "_075928_",
  "_075929_", "_075930_", "_075931_", "_075932_", "_075933_", "_075934_", "_075935_", "_075938_",
  "_075939_", "_075940_", "_075941_", "_075942_", "_075943_", "_075944_", "_075945_", "_075946_",
  "_075947_", "_075948_", "_075949_", "_075951_", "_075953_", "_075954_", "_075955_", "_075956_",
  "_075957_", "_075958_", "_075959_", "_076134_", "_076139_", "_076140_", "_076141_", "_076142_",
  "_076143_", "_076146_", "_076147_", "_076148_", "_076149_", "_076150_", "_076151_", "_076153_",
  "_076154_", "_076155_", "_076156_", "_076157_", "_076158_", "_076162_", "_076163_", "_076165_",
  "_076166_", "_076167_", "_076170_", "_076171_", "_076172_", "_076173_", "_076174_", "_076175_",
  "_076183_", "_076185_", "_076186_", "_076187_", "_076189_", "_076190_", "_076191_", "_076192_",
  "_076195_", "_076196_", "_076197_", "_076203_", "_076204_", "_076206_", "_076208_", "_076210_",
  "_076211_", "_076212_", "_076213_", "_076215_", "_076216_", "_076217_", "_076218_", "_076219_",
  "_076220_", "_076221_", "_076222_", "_076223_", "_076224_", "_076225_", "_076226_", "_076228_",
  "_076229_", "_076230_", "_076231_", "_076241_", "_076242_", "_076244_", "_076245_", "_076246_",
  "_076247_", "_076248_", "_076249_", "_076250_", "_076251_", "_076252_", "_076253_", "_076259_",
  "_076262_", "_076263_", "_076264_", "_076265_", "_076267_", "_076268_", "_076269_", "_076270_",
  "_076271_", "_076272_", "_076276_", "_076277_", "_076278_", "_076279_", "_076280_", "_076281_",
  "_076286_", "_076287_", "_076288_", "_076291_", "_076295_", "_076296_", "_076297_", "_076299_",
  "_076304_", "_076305_", "_076306_", "_076307_", "_076309_", "_076310_", "_076313_", "_076314_",
  "_076317_", "_076318_", "_076319_", "_076320_", "_076321_", "_076322_", "_076324_", "_076325_",
  "_076326_", "_076327_", "_076328_", "_076336_", "_076337_", "_076338_", "_076339_", "_076340_",
  "_076341_", "_076342_", "_076343_", "_076344_", "_082796_", "_082870_", "_082871_", "_082903_",
  "_083007_", "_083008_", "_083026_", "_083027_", "_083028_", "_083029_", "_083030_", "_083031_",
  "_083032_", "_083034_", "_083050_", "_083051_", "_083052_", "_083054_", "_083158_", "_083190_",
  "_083223_", "_083225_", "_083226_", "_083227_", "_083228_", "_083229_", "_083230_", "_083231_",
  "_083232_", "_083233_", "_083234_", "_083235_", "_083236_", "_083237_", "_083238_", "_083239_",
  "_083240_", "_083241_", "_083256_", "_083257_", "_083306_", "_083321_", "_083322_", "_083323_",
  "_083372_", "_093577_", "_093578_", "_093579_", "_093584_", "_093587_", "_093590_", "_093776_",
  "_093777_", "_093778_", "_093779_", "_093780_", "_093781_", "_094196_", "_099713_", "_099715_",
  "_099716_", "_099717_", "_099718_", "_099719_", "_099720_", "_099721_", "_099722_", "_099723_",
  "_099735_", "_099736_", "_099739_", "_099774_", "_099780_", "_099781_", "_099783_", "_099795_",
  "_099834_", "_099889_", "_099890_", "_099891_", "_099892_", "_099893_", "_099894_", "_099928_",
  "_099929_", "_099930_", "_099931_", "_108239_", "_108276_", "rebuffer201",
]

# ECO TARGETS

# No released cell moves: new cells take free sites only, and repairs of
# released cells keep their footprint.
[[goal]]
figure = "cells_moved"
max = 0

# The netlist change brings 720 cells that no released cell computes, the
# size of the patch as synthesized. The released flow grew its synthesized
# netlist by 11% through repair and the clock tree, but an ECO repairs gates
# placed beside their loads on a finished layout, so repair is allowed as many
# cells again as the patch brings.
[[goal]]
figure = "cells_added"
max = 1440
