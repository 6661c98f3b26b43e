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
  "_068924_", "_068925_", "_069368_", "_069369_", "_069370_", "_069372_", "_069373_", "_069374_",
  "_069406_", "_069407_", "_070271_", "_070272_", "_070518_", "_070519_", "_070520_", "_070521_",
  "_070522_", "_070523_", "_070524_", "_070525_", "_070526_", "_070527_", "_070528_", "_070529_",
  "_070530_", "_070531_", "_070532_", "_070533_", "_070534_", "_070535_", "_070536_", "_076181_",
  "_076182_", "_076183_", "_076190_", "_076194_", "_076196_", "_076238_", "_076239_", "_076301_",
  "_076302_", "_076303_", "_076305_", "_076306_", "_076307_", "_076309_", "_076310_", "_076311_",
  "_076312_", "_076313_", "_076314_", "_076315_", "_076316_", "_076317_", "_076318_", "_076319_",
  "_076320_", "_076324_", "_076325_", "_076326_", "_076327_", "_076329_", "_076330_", "_076331_",
  "_076332_", "_076333_", "_076335_", "_076336_", "_076337_", "_076338_", "_076339_", "_076340_",
  "_076341_", "_076342_", "_076343_", "_076344_", "_076345_", "_076346_", "_076347_", "_076351_",
  "_076352_", "_076353_", "_076354_", "_076355_", "_076357_", "_076358_", "_076359_", "_076360_",
  "_076361_", "_076362_", "_076363_", "_076364_", "_076365_", "_076366_", "_076367_", "_076368_",
  "_076369_", "_076370_", "_076371_", "_076372_", "_076373_", "_076374_", "_076375_", "_076376_",
  "_076377_", "_076379_", "_076380_", "_076381_", "_076382_", "_076383_", "_076384_", "_076385_",
  "_076386_", "_076387_", "_076388_", "_076389_", "_076390_", "_076391_", "_076393_", "_076394_",
  "_076395_", "_076397_", "_076398_", "_076399_", "_076400_", "_076401_", "_076404_", "_076405_",
  "_076408_", "_076409_", "_076413_", "_076414_", "_076551_", "_076552_", "_076553_", "_076554_",
  "_076555_", "_076556_", "_076557_", "_076558_", "_076559_", "_076560_", "_076561_", "_076562_",
  "_076563_", "_076564_", "_076565_", "_076566_", "_076567_", "_076568_", "_076569_", "_076570_",
  "_076571_", "_076572_", "_076573_", "_076574_", "_076575_", "_076576_", "_076577_", "_076578_",
  "_076579_", "_076580_", "_076582_", "_076583_", "_076584_", "_076585_", "_076586_", "_076587_",
  "_076588_", "_076589_", "_076590_", "_076591_", "_076592_", "_076593_", "_076594_", "_076603_",
  "_076605_", "_076607_", "_076608_", "_076610_", "_076611_", "_076612_", "_076613_", "_076614_",
  "_076617_", "_076618_", "_076620_", "_076621_", "_076623_", "_076624_", "_076625_", "_076626_",
  "_076627_", "_076628_", "_076629_", "_076630_", "_076631_", "_076638_", "_076639_", "_076640_",
  "_076641_", "_076642_", "_076643_", "_076644_", "_076645_", "_076646_", "_076647_", "_076648_",
  "_076652_", "_076653_", "_076654_", "_076656_", "_076657_", "_076658_", "_076659_", "_076660_",
  "_076661_", "_076662_", "_076669_", "_076671_", "_076674_", "_076675_", "_076682_", "_076685_",
  "_076686_", "_076687_", "_076690_", "_076691_", "_076692_", "_076693_", "_076694_", "_076695_",
  "_076696_", "_076697_", "_076698_", "_076699_", "_076700_", "_076701_", "_076702_", "_076703_",
  "_076704_", "_076705_", "_076706_", "_076707_", "_076708_", "_076710_", "_076711_", "_076712_",
  "_076713_", "_076714_", "_076715_", "_076716_", "_076717_", "_076718_", "_076719_", "_082677_",
  "_083289_", "_083290_", "_093345_", "_093346_", "_093347_", "_093349_", "_093350_", "_093351_",
  "_093356_", "_093357_", "_093358_", "_093359_", "_093360_", "_093361_", "_093362_", "_093377_",
  "_093378_", "_093379_", "_093380_", "_093385_", "_093386_", "_093597_", "_093598_", "_093600_",
  "_093602_", "_093603_", "_093604_", "_093606_", "_093607_", "_093698_", "_097690_", "_097693_",
  "_097700_", "_097701_", "_097702_", "_097707_", "_097708_", "_097709_", "_097762_", "_097763_",
  "_097781_", "_097787_", "_097788_", "_097796_", "_097797_", "_097801_", "_097804_", "_097826_",
  "_097828_", "_097829_", "_097830_", "_097832_", "_097833_", "_097834_", "_097836_", "_097837_",
  "_097838_", "_097842_", "_097843_", "_097844_", "_097845_", "_099627_", "_099628_", "_099629_",
  "_099630_", "_099631_", "_099748_", "_100663_", "_100664_", "_100674_", "_102129_", "_102210_",
  "_102256_", "_102257_", "_104100_", "_104101_", "_104106_", "_104108_", "_104109_", "_104110_",
  "_104170_", "_106541_", "_106547_", "_106550_", "_106554_", "_106555_", "_106556_", "_106557_",
  "_106563_", "_106600_", "_108764_", "_108765_", "_108786_", "_108787_", "rebuffer2846",
  "remap10006", "remap10007", "remap7983",
]

# ECO TARGETS

# No released cell moves: new cells take free sites only, and repairs of
# released cells keep their footprint.
[[goal]]
figure = "cells_moved"
max = 0

# The netlist change brings about 720 cells that no released cell computes
# (745 on the layout of release 1.4), the size of the patch as synthesized. The released flow grew its synthesized
# netlist by 11% through repair and the clock tree, but an ECO repairs gates
# placed beside their loads on a finished layout, so repair is allowed as many
# cells again as the patch brings.
[[goal]]
figure = "cells_added"
max = 1440
