Spittal-OSC integration
=======================

Spittal-OSC is delivered as one hard block, ``spittal_osc``, for a chip that
places four copies side by side. Each copy owns 1,920 of the panel's 7,680
columns and has its own pixel ports, memory and node streams and registers. No
signal passes from one slice to another. The block is flat, in ASAP7, with
nine SRAM macros. ``make handoff`` collects its views in
``build/spittal_osc/handoff``: the GDS, the LEF abstract, the routed netlist,
Liberty timing models at the slow, typical and fast corners, SPEF, the SDC of
the func and shift modes, and the power table at three loads. Ports and
registers are in ``doc/interface.rst`` and the budgets are derived in
``doc/spec.rst``. Each figure names the run that made it. The figures of
all four levels come from run s23, the release run of release 1.6, which
signed off each level from one ``make signoff``. The ``pix_out_valid`` arc
is that of run s20, 1.5's first layout, whose netlist differs from s23's
only in the names of the drain queue's registers.

Outline and pins
----------------

The die is 239.598 x 160.92 um (38,556 um2) and the core 235.278 x 156.6 um,
with a margin of 2.16 um on every side (run s23). The 548 signal pins lie on
M4 at the west and east edges and on M5 at the north and south edges:

=====  ======================================  =====  ============================
Edge   Ports                                   Pins   Span from the SW corner (um)
=====  ======================================  =====  ============================
West   ``pix_in_*``                            51     y 35.24 to 43.31
East   ``pix_out_*``                           51     y 18.06 to 52.81
North  ``str_rd_*``                            130    x 20.94 to 55.02
North  ``str_wr_*``                            130    x 133.74 to 155.44
North  ``node_rd_*``                           66     x 206.22 to 214.28
South  ``core_clk``                            1      x 5.15
South  ``core_rst_n``, ``scan_*``,             19     x 8.17 to 47.82
       ``test_mode``
South  ``fab_clk``, ``fab_rst_n``, ``ahb_*``   100    x 148.04 to 225.61
=====  ======================================  =====  ============================

The floorplan script gives each group a region of its edge, and within it the
pin placer orders the bits for wire length, not by index (``str_rd_data``
starts with bits 0, 100 and 101 from the west). A rebuild can move pins within
their regions, so the chip takes pin positions from the LEF of the release
run.

The abstract obstructs M1 to M9 over the whole outline. The block routes
signals on M1 to M7 and supply straps on M8 and M9, and leaves no layer free
above it, so every chip wire passes around a slice.

Placing four slices
~~~~~~~~~~~~~~~~~~~

We intend the four slices to stand in one row from west to east, all in R0,
in column order, for these reasons:

- One abstract and one set of timing models serve all four.
- The north edges face the side of the chip where the memory and node DMA
  of all four slices can sit along one line.
- The south edges form one row for clocks, resets, scan and the AHB, and a
  clock spine along it taps each slice at its southwest corner.
- The channel between two slices carries the pixel outputs of the western
  one and the pixel inputs of the eastern one.

The slices cannot abut, because the east pins of one slice would meet the
west pins of the next at the same height and the two groups carry unrelated
signals. We suggest a slice pitch of 250 um, which leaves a channel of about
10 um and is a multiple of the 50 um period of one rail's bumps (see Supply).

Mirrored copies (MY) would let two input or two output groups share a
channel, but the clock would enter at the southeast corner, the pin orders
would run backwards and the M9 straps would change places against the bump
lattice. A quarter turn would lay the block's rows, gates and M4 pins across
the chip's layer directions, and MX or R180 would put the DMA edge on the
south.

Clocks
------

The core clock enters at the southwest corner on M5 and runs on an M6 and M7
trunk to the first branch of the tree at (123.6, 93.7) um, near the centre of
the flops at (114.2, 84.8) um (run s23). The fabric clock enters on the south
edge among the bus pins. The two clocks are asynchronous, and the only
crossing is the bus bridge inside the block, so the chip needs no relation
between them.

===========  ====================  ========  ====================  ========
Corner       ``core_clk`` (ps)     Mean      ``fab_clk`` (ps)      Mean
===========  ====================  ========  ====================  ========
Slow (SS)    235.7 to 290.7        270.2     96.7 to 105.5         101.3
Typ (TT)     194.6 to 230.9        215.5     74.8 to 82.9          79.1
Fast (FF)    169.5 to 201.2        186.8     63.4 to 71.3          67.5
===========  ====================  ========  ====================  ========

We read the insertion delay from the clock pins of each Liberty view (run s23).
Their ``min_clock_tree_path`` and ``max_clock_tree_path`` groups give, against
the transition at the pin, the earliest and the latest arrival at a register.
The table gives them for an ideal rising edge, and a 20 ps transition adds 3
to 5 ps. The mean over all registers of the clock is timed from the pin of the
routed netlist with the constraints and parasitics of the views (run s23).
The flow's report of clocks (``logs/final.log``) reads 290.2 ps at slow and
196.0 ps at fast, and the sign-off run 293.1, 231.4 and 198.6 ps at SS, TT
and FF (run s23), because both count the BUFx2 that ``constraints/func.sdc``
puts in front of the port. The clock-to-output, setup and hold arcs count
from the pin and already hold the insertion delay (``pix_out_valid`` leaves
366.7 to 385.8 ps after an ideal edge into the smallest load at slow, run
s20), so the chip's timer must not add it again.

The port budgets count from the mean arrival at the slice's registers, and
the block keeps its port registers within 30 ps of that mean (20.3 ps at
worst at slow, run s23). The chip's tree must deliver ``core_clk`` to each
slice pin ahead by the slice's mean, so that the mean falls at the clock
arrival of the chip registers that exchange data with the slice. Any offset
from that point comes out of the budget on one side. The slices share no
path, but one arrival for all four keeps a shared pixel source simple.
``fab_clk`` is balanced against the AHB in the same way, with more room.

Port timing
-----------

The block was closed to these budgets (``constraints/func.sdc``). Each is the
time left to the chip, counted from the mean clock arrival at the slice's
registers:

===========================================  ========  ========  ========
Ports                                        Clock     Max (ps)  Min (ps)
===========================================  ========  ========  ========
``pix_in_*``, ``pix_out_*``                  core_clk  375       0
``str_rd_*``, ``str_wr_*``, ``node_rd_*``    core_clk  470       0
``ahb_*``                                    fab_clk   1,800     0
``scan_in[6:0]``, ``scan_out[6:0]``          core_clk  470       0
``scan_in[7]``, ``scan_out[7]``              fab_clk   2,000     0
===========================================  ========  ========  ========

For an input, the chip's launching register and its path to the pin, with
the chip's skew against the slice's mean, must deliver the data within the
maximum. For an output, the chip's path from the pin to its capturing
register, with that register's setup and skew, must fit within the maximum
before the next edge. With a minimum of zero the block was closed for hold
as if the chip's paths had no delay, so the chip must never change an input
before the slice's mean, and a capturing register clocked after the mean
needs hold delay of its own.

Every core-clock port is registered at its edge. The block was closed with a
BUFx2 driving each input and 4 fF on each output, which the timing models
leave out. Each reset port reaches the first flop of its synchronizer within
one core period (941 ps) and carries no hold check.

Memory streams, resets and firmware
-----------------------------------

The chip's DMA engines must keep the rules of ``doc/interface.rst``, most of
them under Memory DMA requirements. We name them here without their figures:

- The read stream has a line's first words taken a set number of cycles
  before the line's first pixel, and on raw lines offers a word in nearly
  every cycle that ``str_rd_ready`` is high, from the previous line's last
  pixel on.
- The timing generator gives each line a blanking of at least 90 cycles with
  the decoder on and 23 with it off (``doc/spec.rst``, geometry and rates,
  and encoder). Shorter blanking abandons the update frame's write stream.
- ``str_wr_ready`` is held to the credit derived in ``doc/spec.rst`` (stress
  codec, encoder, write stall tolerance). A limit on consecutive stall
  cycles alone does not keep it, so the chip's write DMA must count the
  credit. Within the credit the write buffer does not overflow on any legal
  stream, including update frames whose lines run seven or eight substreams
  raw.
- Both memory streams restart at a frame's first word after a core reset
  (Resets, core reset alone), and the read stream after ``DEC_RESTART``.
- The node stream runs in row order. Firmware restarts the node DMA at row 0
  while ``CTRL.plane_en`` is 0, also after a core reset, and then sets
  ``plane_en`` in vertical blanking, so the node DMA must be restartable by
  firmware alone.
- A word offered on ``str_wr`` stays offered until taken, also after the
  stream is abandoned, but not into a core reset (Ports). ``str_rd_ready``,
  ``node_rd_ready`` and ``str_wr_valid`` pass a gate with the slice's
  synchronized core reset after their flops, so they fall on the edge that
  asserts it and no transfer happens while the core is in reset.

Each reset port passes a two-flop synchronizer of its own domain, for
assertion as well as release. The width, the running clocks and the edges on
which a reset takes effect are in Resets, with what a core reset alone and a
fabric reset alone leave behind. The rule that matters most to the chip is
that the slice's ports mean nothing until the first reset has taken effect.
Its valid and ready outputs can be high at power-up, and the blocks around
it must ignore them until then.

From the rules of the interface we derive this bring-up order:

#. Both resets are held low with both clocks running, then released.
#. Firmware waits until ``BRIDGE_STATUS[0]`` reads 0.
#. It writes ``FRAME_LINES``, ``LUMA_WEIGHTS``, ``IRQ_EN``, the increment
   tables, the zone weights and the aging tables. These may also change
   during video (Where requests meet), but written first they hold from the
   first frame.
#. In vertical blanking the memory DMA starts the read stream at a frame's
   first word and the node DMA starts at row 0. Firmware then sets
   ``comp_en``, ``dec_en`` and ``plane_en`` in ``CTRL``, early enough for
   node rows 0 and 1 and the first words of line 0 to load before the first
   pixel, and later ``upd_all`` or ``upd_once`` for update frames.
#. After a header error, firmware writes ``DEC_RESTART`` in vertical blanking
   with the read stream restarted at a frame's first word.

After a core reset alone the aging tables keep their contents, and steps 2
to 4 are repeated without them.

Scan
----

The block has eight scan chains. Chains 0 to 6 hold the core flops in seven
strips of equal count from west to east and shift on ``core_clk``. Chain 7
holds the fabric flops and shifts on ``fab_clk``, so the fabric chain is one
of the eight, not a ninth.

=======  ==========  =====  =======  ==========  =====
Chain    Clock       Flops  Chain    Clock       Flops
=======  ==========  =====  =======  ==========  =====
0        core_clk    3,538  4        core_clk    3,538
1        core_clk    3,538  5        core_clk    3,538
2        core_clk    3,538  6        core_clk    3,539
3        core_clk    3,538  7        fab_clk     370
=======  ==========  =====  =======  ==========  =====

The lengths are those of run s23, 25,137 flops in all. Each SI takes the QN
of the flop before it, so the data inverts at every stage and a chain of odd
length inverts from ``scan_in`` to ``scan_out``. The flow orders the chains
again after the clock tree, and the pattern generator takes the order from
``build/spittal_osc/cts/chains.txt`` of the release run.

``scan_en`` drives a single buffer, the root of its own tree, which reaches
nothing but the SE pins of the 25,137 flops. Scan stitching builds it with 4
trunk, 20 branch and 220 leaf buffers, and the repairs after the clock tree
add buffers and inverter pairs, so the final layout holds 1,586 buffers and
inverters below the port (run s23). ``test_mode`` opens every clock gate and
makes each reset synchronizer pass its port straight through. In function
both are 0, so the chip ties them low or drives them from its test
controller.

Shift mode (``constraints/shift.sdc``) runs both clocks at 10 ns with 300 ps
of setup uncertainty, holds ``scan_en``, ``test_mode`` and both resets at 1,
and gives every port a budget of 5 ns from the mean arrival of its clock, with
a minimum of zero. The worst shift setup slack was +133.4 ps at SS (run
s23). Capture, with ``test_mode`` high and ``scan_en`` low, is not a timed
mode, and neither is the change of ``scan_en``, so we claim nothing for
capture at speed.

Supply
------

The block has one supply pair, VDD and VSS, on this grid (``flow/pdn.tcl``,
sizes in um):

=======  ==========  =====  =======  =====  ==============================
Layer    Direction   Width  Spacing  Pitch  Use
=======  ==========  =====  =======  =====  ==============================
M1, M2   horizontal  0.018  -        row    rails along the rows
M5       vertical    0.12   0.072    5.4    mesh over the core
M6       horizontal  0.288  0.096    5.4    mesh over the core
M7       vertical    0.544  4.856    10.8   mesh over the core
M8       horizontal  1.6    3.8      10.8   straps
M9       vertical    1.6    3.8      10.8   straps and supply pins
M5       vertical    0.12   0.072    2.7    over each SRAM, to its M4 bars
=======  ==========  =====  =======  =====  ==============================

The LEF gives 22 VDD and 22 VSS straps on M9 as the supply pins, and the chip
feeds them from above (run l1, which rebuilt the layout of s23). The drop
figure rests on the package model of ``doc/spec.rst``, IR drop budget, which
on this outline has 117 feed points on VDD and 126 on VSS (run s23). The
sign-off run adds the macro estimates given there, 12.4 mW in all, to the
power that the SRAM views give for its workload at TT, which makes 39.4 mW of
macros in 62.0 mW. It gave a static drop of 1.63% (11.4 mV) on VDD and 1.59%
(11.1 mV) on VSS, against the limit of 2%, worst at the node rows in the
northeast corner (run s23).
The model centres a 25 um lattice on the die. A slice pitch that is a
multiple of 50 um puts every slice at the same offset to a common lattice,
and where that offset is the model's the figure holds for all four.
Otherwise the chip runs its own drop analysis with the block's grid under its
bumps.

Release 1.1
-----------

Release 1.1 adds ``STRESS_SAT`` at 0x0028 (``doc/interface.rst``) and is
built as an ECO on the layout of release 1.0. ``make`` builds its views in
``build/spittal_osc_eco/handoff``, beside those of 1.0, with the same file
names. For the chip:

- Ports, pin shapes, pin order, outline and the LEF abstract are those of
  1.0, and the two LEF files are equal byte for byte. The sign-off command's
  frozen check holds them, with the placement and the clock tree, to 1.0's
  final layout (run s23).
- Firmware sees one more register. An access to 0x0028, which ended with
  ERROR in 1.0, now reads the count and ignores writes. The ID register is
  unchanged, so firmware that must tell the releases apart reads 0x0028
  after a core reset: 1.0 answers ERROR and 1.1 OKAY with 0.
- Chain 3 holds 56 more flops, 3,594 in all, so the tester's shift takes 56
  more cycles on it (run s23). The other chains and the order of the
  released flops are unchanged. The order is in
  ``build/spittal_osc_eco/eco/chains.txt``.
- The GDS, netlist, SPEF and Liberty views are new. The port budgets are
  those of 1.0, and the mean clock arrival at the core registers moves from
  290.2 to 290.6 ps at slow in the flow's report. The count's two new clock
  gates hang on released clock nets beside released gates, and the released
  registers below those nets now arrive later. Three port registers lie
  below them: those of ``pix_in_valid``, ``pix_in_sol`` and ``str_wr_valid``
  move 18.5, 8.6 and 8.6 ps later against the mean at slow and 14.7, 7.8 and
  7.8 ps at fast. The other port registers move by 3 ps at most. No port
  register lies further than 14.8 ps from the mean at slow or 14.9 ps at
  fast, against 20.3 and 10.1 ps in 1.0 (run s23).
- The latest core register arrival in the Liberty views grows by 9 to 13 ps,
  to 299.6 ps at SS, 242.6 ps at TT and 214.4 ps at FF, at released
  registers of ``u_regs.g_inc[9]``, whose clock net also feeds the running
  count's gate. The earliest arrivals, at the count's own flops, move by
  2.3 ps at most (run s23). The project's clock check reads an insertion of
  320.6 ps and a skew of 68.0 ps at SS, against 311.5 and 49.4 ps for 1.0.
- Hold inside the slice keeps +4.0 ps at FF in the sign-off run (run s23),
  as in 1.0.
- The power table is that of the 1.1 database: 26.88 mW at 120 Hz with
  updates, 14.45 mW at 60 Hz and 1.64 mW idle for the standard cells, against
  26.81, 14.40 and 1.60 mW in 1.0 (run s23). The shares of the limits are
  53.8% at 60 Hz and 6.1% idle.

1,200 MHz grade
---------------

The grade ``spittal_osc_1200`` runs the function of release 1.1 at a core
clock of 1.2 GHz. ``make`` builds its views in
``build/spittal_osc_1200/handoff`` with the same file names as 1.0's, and
either grade can take the slice's place in the chip. The figures below are
those of release run s23, and so are the figures of 1.0 that they are set
against. For the chip:

- The footprint is that of 1.0, so the grade takes 1.0's outline. The
  outline, ports, pin shapes and pin order are copied from 1.0's floorplan,
  the sign-off command's frozen check holds them to 1.0's final layout, and
  the LEF abstract equals 1.0's byte for byte. The supply grid and its M9
  pins are 1.0's.
- ``core_clk`` runs at 833.33 ps, and the slice must be timed with the
  grade's own Liberty views and SDC files. The port budgets of Port timing
  hold in absolute time, so the chip keeps the same time on its side of each
  port and the slice has 108 ps less on its own. The reset ports reach their
  synchronizers within 833 ps. ``fab_clk`` and the shift mode are
  unchanged.
- The Liberty views give the earliest and latest ``core_clk`` arrival at a
  register as 238.0 to 297.0 ps at SS, 187.4 to 232.3 ps at TT and 160.0 to
  199.2 ps at FF (1.0: 235.7 to 290.7, 194.6 to 230.9 and 169.5 to
  201.2 ps). The flow's report puts the mean at 290.3 ps at slow against
  290.2 ps for 1.0, so the chip's tree delivers the clock to either grade by
  the same mean. The project's clock check puts the port registers within
  23.4 ps of the mean at SS, against 20.1 ps for 1.0 and a sign-off bar of
  41.7 ps (5% of the period).
- Hold inside the slice keeps +6.5 ps at FF in the sign-off run, against
  +4.0 ps for 1.0.
- The power table is that of the grade at its clock: 31.39 mW at 120 Hz with
  updates, 16.78 mW at 60 Hz and 1.75 mW idle for the standard cells at TT,
  against 26.81, 14.40 and 1.60 mW in 1.0, with shares of 53.5% at 60 Hz and
  5.6% idle. The sign-off IR check reads a static drop of 1.83% on the worst
  rail against 1.63% for 1.0, with the same grid and package model. A chip
  that sized its supply for 1.0 must allow for the grade's higher power.

Compact derivative
------------------

The derivative ``spittal_osc_compact`` (release 1.3) runs the function of
release 1.1 at 1.0625 GHz on a smaller outline, with the segment delay and
the stress FIFO in six ``fakeram_32x46`` macros. ``make`` builds its views in
``build/spittal_osc_compact/handoff`` with the same file names as 1.0's. It
takes a slice's place in the chip with its own abstract, views and package
model. Its outline is set in ``compact/settings.mk``. The figures below and
those of 1.0 and 1.1 that they are set against are those of release run
s23. For the chip:

- The die is 227.34 x 153.09 um (34,804 um2) and the core 223.02 x
  148.77 um, with the same 2.16 um margin, against 239.598 x 160.92 um for
  1.0. The ports, pin layers, pin edges and the order of the pins along each
  edge are 1.0's, so the chip's channels keep their order. Each pin moves
  along its edge in proportion to the edge's length, and the sign-off
  command's frozen check holds the ports, pin order and edges to 1.0's final
  layout. The pins lie as below, and the chip takes their positions from the
  derivative's LEF:

  =====  ======================================  =====  ============================
  Edge   Ports                                   Pins   Span from the SW corner (um)
  =====  ======================================  =====  ============================
  West   ``pix_in_*``                            51     y 33.56 to 41.34
  East   ``pix_out_*``                           51     y 17.20 to 50.32
  North  ``str_rd_*``                            130    x 19.88 to 52.24
  North  ``str_wr_*``                            130    x 126.92 to 148.04
  North  ``node_rd_*``                           66     x 195.71 to 203.53
  South  ``core_clk``                            1      x 4.91
  South  ``core_rst_n``, ``scan_*``,             19     x 7.79 to 45.42
         ``test_mode``
  South  ``fab_clk``, ``fab_rst_n``, ``ahb_*``   100    x 140.51 to 214.09
  =====  ======================================  =====  ============================

  With four derivatives in a row a slice pitch of 250 um leaves a channel
  of about 23 um and stays a multiple of the bumps' 50 um.
- The block holds fifteen macros: the nine of 1.0 and six 32x46 macros in two
  columns, at 36% of the core's width west of the emitters and at half the
  width above the aging tables. The GDS has them as empty cells, like the
  nine, so the chip's DRC and LVS must merge their layouts or carry them as
  black boxes.
- ``core_clk`` enters at the southwest corner, as in 1.0. The Liberty views
  give the earliest and latest ``core_clk`` arrival at a register as 222.5 to
  275.0 ps at SS, 171.3 to 215.8 ps at TT and 144.4 to 184.8 ps at FF (1.0:
  235.7 to 290.7, 194.6 to 230.9 and 169.5 to 201.2 ps), because the core is
  smaller and 19,273 core registers hang on the tree against 1.0's 24,767.
  The project's clock check on the final SPEF reads an insertion of 290.1 ps
  and a skew of 50.9 ps at SS, against 311.5 and 49.4 ps for 1.0. The flow's report
  puts the mean at 269.5 ps at slow against 290.2 ps for 1.0, so the chip's
  tree must deliver the clock to the derivative about 21 ps later than to
  1.0, and the project's clock check puts the port registers within 21.6 ps
  of that mean at SS, against 20.1 ps. The port budgets of Port timing hold in
  absolute time, so the chip must time the derivative with its own views and
  deliver the clock by its own mean.
- Hold inside the slice keeps +2.2 ps at FF in the sign-off run, against
  +4.0 ps for 1.0, so the chip's flat timing must still check hold inside
  the slices.
- Scan keeps its eight chains on the same ports. Chains 0 to 6 hold 2,753
  or 2,754 core flops each (19,273 in all, against 3,538 or 3,539 in 1.0)
  and chain 7 the 370 fabric flops, so the tester's core shift is 785 cycles
  shorter. The macros are not scanned. The order is in
  ``build/spittal_osc_compact/cts/chains.txt``.
- The standard cells draw 26.10 mW at 120 Hz with updates, 13.98 mW at 60 Hz
  and 1.48 mW idle at TT, against 26.88, 14.45 and 1.64 mW in 1.1, with shares
  of 53.6% at 60 Hz and 5.7% idle. The macros draw more: 43.86, 35.82 and
  27.66 mW at the three loads by their views, against 26.9 mW at every load
  for the nine of 1.0, because each of the six new macros costs 2.69 pJ in
  every cycle in which it is clocked.
- The grid keeps its layers, widths and pitches on the derivative's outline.
  The LEF gives 20 VDD and 21 VSS straps on M9 as supply pins (run l1),
  against 1.0's in Supply, and the package model, which centres the 25 um
  lattice on the die, leaves 135 VDD and 108 VSS feed points against 117 and
  126 on 1.0. The sign-off IR check reads a static drop of 1.61% against the
  limit of 2%, against 1.63% for 1.0.

What rests on estimates
-----------------------

- The SRAMs have a typical view only, which serves every corner with 10%
  derates on their arcs. Paths through the macros, the macro power and the
  IR drop are estimates. The hand-off power table gives the macros 26.9 mW
  at full load from these views alone (run s23).
- The kit has one set of extraction rules, so the slow and fast SPEF come
  from one extraction, the typical model reads the slow file, and no RC
  corner is represented.
- The SRAMs are empty cells in the GDS. The chip's DRC and LVS must merge
  the memory layouts or carry them as black boxes.
- The Liberty views model the func mode only, without the port drivers and
  loads with which the block was closed. Shift mode comes as an SDC.
- The views stand for SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF
  at 0.77 V and 0 C, as the kit's Liberty files state.
- The block was not timed flat inside a chip. Flat timing can read hold
  inside a block a few ps worse than the block alone. The flow repairs hold
  to a 5 ps margin, but the sign-off run reads the worst hold slack at FF as
  +4.0 ps (run s23), so the chip's flat timing must be checked for hold
  inside the slices.
- Pin positions and the scan order hold for the release run only.
