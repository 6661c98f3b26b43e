Release 1.3: the compact derivative
===================================

The derivative ``spittal_osc_compact`` is the function of release 1.1 at
941.18 ps, with the encoder's segment delay and the decoder's stress FIFO in
three ``fakeram_32x46`` macros each instead of flop arrays, on an outline of
its own (``doc/spec.rst``, Compact derivative). Its RTL is release 1.1's with
``compact/derivative.patch``, frozen at 656376b. The flow's scripts are those
of 1.0, and the settings that differ are in ``compact/settings.mk``:
the memories of the level, the core size, the pins scaled from 1.0's
floorplan and, from run k2 on, a hold margin of 6 ps in the last repair.

Runs
----

=====  ========  ======================================================
Run    Commit    What it was
=====  ========  ======================================================
p3     (work)    synthesis probe of the patched RTL with 1.0's script
u1     656376b   unit tests of both buffers against the 1.1 flop
                 arrays, their bad cases, and the locked testbench
k1     9444097   flow to GDS with the patch of 656376b, hold margin
                 5 ps, then the sign-off command's layout checks and
                 every project check
c1     2d60b0b   correlation of the flow's extraction with sign-off's
                 on the final database of k1
k2     8925c01   ``make compact-signoff SIGNOFF_ARGS=--record``: flow
                 to GDS with a hold margin of 6 ps, full sign-off
k3     6d380e4   the derivative's flow, project checks, power runs
                 and hand-off folder on the working build
v2     8925c01   clean clone: 1.0, the ECO and the grade rebuilt,
                 compared by SHA-256 with the release run s15
i1     6d380e4   ``.ci/run`` on a clean clone with an empty HOME
b1     (work)    the sign-off command's release bars on the derivative
                 on the build of k3, beside s18
c2     (work)    correlation as c1 on k3's final database, with b1's
                 extraction
s18    6d380e4   release run: ``make -j3 signoff`` of all four levels
                 on a clean clone
=====  ========  ======================================================

Synthesis
---------

Release 1.0's synthesis script on the patched sources (p3) gave 57,525
cells against 65,399 for release 1.1, 15,782 flops against 21,332 and
9,143 um2 of cells against 11,116. The segment delay and the FIFO had 6,144
flops and 96 clock gates. The derivative adds 594 flops and 12 gates around
the macros. With 1,151 um2 of scan swap and 5,706 um2 of macros the start is
15,999 um2, and the core of ``doc/spec.rst`` (Area and outline) follows
from it at 53.0%.

Function
--------

Run u1 is ``make compact-unit compact-unit-bad`` with the locked testbench
on the patched RTL:

- ``osc_seg_delay_tb`` drives the new segment delay and the 1.1 flop array
  with the same random gaps, segment ends, clears and resets and compares
  every output each cycle: 8 million cycles passed. Its five bad cases in
  ``tests/cases/bad_seg_delay_*.patch`` (a lost write, a pending word taken
  from the wrong stage, a segment end without its wait, a stale first read,
  a clear that keeps the read-ahead) each fail it.
- ``osc_stress_fifo_tb`` does the same for the FIFO against
  ``osc_stress_fifo_ref`` (the 1.1 array), with random stalls, restarts,
  underflows, overflows and resets of either side, full and empty: 20 seeds
  and one run of 5 million cycles passed. Its two bad cases
  (``bad_stress_fifo_no_staging_bypass``, ``bad_stress_fifo_write_dropped``)
  each fail it.
- The locked testbench passed its twelve runs on the patched RTL with the
  figures of 1.1 (``write_slots_peak`` 226, a 1,920-cycle line, a latency of
  12 cycles), and the reset X check found no unknown control output.
- A bounded proof of the FIFO with a 4-bit datapath, about 23 cycles after
  reset, was run once outside the repository and is not kept: nothing in
  ``make`` rests on it.

In CI the unit tests and their bad cases take about a minute with ``-j4``.

Layout run k1
-------------

Setup at SS and hold at FF in ps, from the flow's own reports (ideal clocks
through detailed placement, placement estimates at the clock tree, extracted
wires after routing). Global placement reads hold at SS.

==============  ==============  ========  ======  ===========================
Stage           Setup, hold     Cells     SLVT    Overflow (first, last)
==============  ==============  ========  ======  ===========================
global place    +18.6, -7.4     59,505    9.4%    4,172, 1 track
detail place    +29.7, +17.5    60,882    6.5%    4,296, 2 tracks
clock tree      +22.1, +4.3     63,505    6.9%    -
route           +22.8, +1.9     63,638    7.1%    2,498 first, 0 DRC markers
final (k1)      +22.85, +5.22   -         7.1%    -
final (k2, k3)  +22.85, +6.09   63,682    7.1%    -
==============  ==============  ========  ======  ===========================

The worst paths of each stage, by the flow's ``paths.txt``:

- global place: setup ``u_apply.gain_low4[0][9]`` to ``u_apply.gain5[0][33]``
  (+18.6), the gain multiply of the apply stage, as in 1.0; hold at the
  input ports ``ahb_hwdata[22]`` and ``str_rd_data[94]`` (-7.4, -7.3) with
  ideal clocks, which the clock tree stage repairs.
- detail place: ``u_planes.plane_gain[39]`` to ``u_apply.gain_low4[2][24]``
  (+29.7).
- clock tree and route: ``u_regs.luma_q[27]`` to ``u_zone.luma1[6]``
  (+22.8), the zone luma sum, a register-to-register path in the west half.
  Hold at route: ``u_regs.copy_wdata_q[17]`` into the aging table
  ``u_aging.u_table[3]`` (+1.9 at FF), repaired in the last stage.
- final: hold ``u_enc.g_length[1].u_length.g_ctx[0].sum[1]`` to
  ``s2_length[1]`` and ``u_planes.plane_offset[34]`` to
  ``u_apply.offset4[2][6]`` (+6.1).

No path of the worst list starts or ends at a new macro. In k1's first
global routes after the clock tree the tightest gcell, at (82, 96), lay at
the segment delay's pins, with 118% of its tracks asked for. The router
spread it like the rest, and detailed routing left 0 markers and 0 antenna
violations.

Clock tree. The tree drives 15,412 core registers. Their mean
arrival 261.5 ps at SS after the clock tree stage and 246.7 ps after
routing, skew 33.6 and 34.5 ps by the flow, 267.7 ps insertion and 51.0 ps
skew by the project's clock check at SS on the final SPEF. The six new
macro clock pins arrive 10.6 to 22.2 ps before the register mean, since
each column hangs behind its clock gate, and the plan counts that in
(``doc/spec.rst``, Paths at the macros).

Hold margin
-----------

Run c1 (``make compact-correlation``) read the final database of k1 with the
flow's extraction and with that of the sign-off run on it, over the worst
300 hold endpoints at FF and the worst 300 setup endpoints at SS. Sign-off's
hold slack less the flow's, over the 300 hold endpoints:

=======  =======  ======  =======  ======  ======
min      p5       median  p95      max     worse
=======  =======  ======  =======  ======  ======
-1.77    -0.10    +0.62   +2.17    +3.04   279
=======  =======  ======  =======  ======  ======

(ps; positive means sign-off reads less slack; "worse" counts endpoints).
The worst, +3.04 ps, is ``u_enc.u_wrbuf.u_mem/wd_in[82]``, the write buffer
again. Setup slack by sign-off differs by a median of -6.46 ps and at most
+4.40 ps. ``flow/correlation.py`` sets the margin to the ceiling of the
largest loss plus 2 ps for endpoints outside the sample, at least 5: 6 ps,
which ``compact/settings.mk`` holds from k2 on. Run c2 repeated the
comparison on the final database of k3, built with that margin, against the
extraction of the sign-off run b1 on it (its parasitics check had passed):

=====  =======  =======  ======  =======  ======  ======
Run    min      p5       median  p95      max     worse
=====  =======  =======  ======  =======  ======  ======
c1     -1.77    -0.10    +0.62   +2.17    +3.04   279
c2     -0.88    -0.10    +0.65   +2.30    +3.04   275
=====  =======  =======  ======  =======  ======  ======

The flow's hold slack of those endpoints runs from 6.09 to 9.78 ps in k3,
the worst is the same write buffer pin, and the margin it gives is again
6 ps. Setup by sign-off differs by a median of -6.46 ps and at most +4.40 ps
(``u_aging.aging_gain[42]``). The same comparison on the
grade's final database of s15 gives +3.42 ps at most and so 6 ps too; the
grade keeps its 10 ps. The script was seen to fail on a slack file with an
unparsed line.

Sign-off
--------

k1's partial run of the sign-off command on the layout checks (slack,
clocks, electrical, parasitics, frozen, goals, macros, placement, grid)
passed all but ``goals``, whose bench figures a partial run does not have:
setup +27.0 ps, hold +3.6 ps at FF. Its early run on the placed DEF had
failed ``sdc`` in shift mode, because ``constraints/shift.sdc`` derated
only 1.0's macro views and so left the six 32x46 macros underated. Commit
8925c01 derates every SRAM view in shift mode, as the func mode does; the
early check passes since, and 1.0, the ECO and the grade rebuild byte for
byte (v2).

k2, ``make compact-signoff SIGNOFF_ARGS=--record`` on 8925c01, gave::

    SIGNOFF PASS spittal_osc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +27.0 ps at SS, hold +3.97 ps at FF, 74.23 mW in the IR check,
a static drop of 1.69% (11.8 mV) on VDD and 1.32% on VSS, a die of
31,716.8 um2 against the goal of 31,900, 10,917 um2 of cells and 66,029
timed endpoints. The sign-off mutants of the changed units were caught
but the known survivor of 1.1, mutant 14 on the saturation count's clock
gate enable, which the proof of ``make eco-mutant-proof`` covers. The RTL
check left 1,158 of 48,559 compare points to random cycles, and the DRC
deck drew 66 of the die's 330 windows. The project checks of k2 were cut
short by a restart of the machine, and k3 ran them on the same design
files.

k3 gave every project check on the derivative's final files::

    CHECK floorplan_rules PASS 0 0           (global placement)
    CHECK floorplan_rules PASS 0 0           (detailed placement)
    CHECK floorplan_rules PASS 0 0           (final)
    CHECK gated_flops PASS 0.996 >=0.90
    CHECK vt_share PASS 0.071 <=0.32
    CHECK reset_x PASS 0 0                   (RTL)
    CHECK reset_x PASS 0 0                   (final netlist)
    CHECK reset_paths PASS outside=0 outside=0
    CHECK clock_tree_slow PASS insertion=267.7,skew=51.0,port=20.8 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=13.6 report
    CHECK scan_shift PASS 0 0
    CHECK power_ratios PASS idle=5.4%,rate60=53.5% idle<=15%,rate60<=58%

and its power table (hand-off, power runs at TT on the final netlist and
SPEF)::

    Load                                Total  Internal  Switching  Leakage  Clock tree   Share   Limit
    8K 120 Hz, update frame            25.369    14.902     10.352    0.115       5.797  100.0%       -
    8K 60 Hz, updates                  13.567     7.912      5.535    0.120       3.542   53.5%     58%
    Idle, clock running, no pixels      1.378     0.588      0.641    0.150       1.210    5.4%     15%

    8K 120 Hz, update frame            43.860 mW macros (estimate)
    8K 60 Hz, updates                  35.820 mW macros (estimate)
    Idle, clock running, no pixels     27.657 mW macros (estimate)

The macros come to 43.86, 35.82 and 27.66 mW against the plan's 44.1, 35.9
and 27.7 mW (``doc/spec.rst``, Power and drop), so the six new macros draw
16.96, 8.92 and 0.76 mW over the nine's 26.9 mW. k3 took 76 minutes with the
release run s18 and CI beside it, most of it the netlist simulations of the
power runs.

Rebuild of the released levels
-------------------------------

Run v2 ran ``make views eco-views grade-views`` on a clean clone of 8925c01
with an empty build folder in 30 minutes. Its 36 files (the synthesized
netlist and the final netlist, DEF, GDS, LEF, slow and fast SPEF, both SDC
files and the three Liberty views of 1.0, the ECO and the grade) equal those
of the release run s15 by SHA-256, 36 of 36.

CI
--

Run i1 ran ``.ci/run`` on a clean clone of 6d380e4 with an empty HOME, with
the release run s18 and k3 loading the machine: it passed in 1,321 s (22.0
minutes), against 1,061 s for 8c400df beside s15. The derivative's part,
``ci-compact``, runs beside the others under ``-j4``: the function checks
(lock, design, bench), the two unit tests and their seven bad cases, the
flow through global placement, the equivalence proof of that netlist and
the sign-off command's early checks. Nothing moved out of CI.

Release run
-----------

Run s18 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of
6d380e4 in ``/work`` beside the lock, with ``build/`` a link to an empty
cache folder, from 12:09 to 16:58 UTC (288 minutes, ``wall 17290.13 s``,
exit 0), with CI (i1), k3, c2 and the release bars b1 beside it for parts of
that time. It rebuilt 1.0 and the ECO, whose final DEF and GDS and 1.0's
synthesized netlist equal the hashes that ``12-grade-1200.rst`` gives for
s15, then the grade, with the figures of s15, and last the derivative,
whose synthesized netlist and final DEF, GDS, Verilog, LEF, SPEF, SDC and
Liberty files equal those of k3 by SHA-256 (12 of 12). The verdicts::

    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 46 project checks of the four levels passed, and the
``runs/signoff.csv`` that the run wrote equals the committed one, so every
recorded figure, the derivative's from k2 included, came out the same. The
derivative's project checks in s18 gave the lines of k3 above, word for
word. Its figures from the sign-off command's report:

====================================  ============  ============
Figure                                1.0 (s18)     Derivative
====================================  ============  ============
Setup slack, SS                       +22.0 ps      +27.0 ps
Hold slack, FF                        +3.2 ps       +3.97 ps
Mean core clock arrival, SS           269.6 ps      248.9 ps
Port registers from the mean, SS      25.5 ps       20.4 ps
Static IR drop, worst rail            1.54%         1.69%
Power in the IR check                 60.9 mW       74.2 mW
Macro power in the IR check           39.4 mW       53.3 mW
Cell area                             13,417 um2    10,917 um2
Cells as placed                       72,218        63,682
Wire length                           519,066 um    431,210 um
Line and branch coverage              98.5, 96.9%   98.4, 96.5%
Mutants caught (all, control)         100, 100%     96.7, 100%
====================================  ============  ============

The one mutant of the derivative's draw that the bench leaves alive,
number 16, sets bit 1 of the saturation count's running clock-gate enable
in ``osc_sat_count``: it is the release 1.1 change's mutant 14 again, which
``make eco-mutant-proof`` proves changes no output. The draw of 30 put four
mutants in the new modules (one in ``osc_seg_delay``, two in
``osc_stress_fifo``, one in ``osc_sram_32x46``), and the bench caught all
four. Coverage shows one weakness of the locked bench on the new RTL: it
never makes a segment delay write wait behind a read
(``osc_seg_delay.sv`` lines 72, 86 and 87, the pending register, are not
covered). The unit test drives that case, and its bad cases
``bad_seg_delay_write_lost`` and ``bad_seg_delay_pending_from_s2`` fail it,
but the locked bench would not catch a fault there.

Release bars b1
---------------

The fifth start of b1, ``signoff run signoff/spittal_osc_compact.toml
--release`` on the build of k3, whose files equal those of s18 by SHA-256,
with the checkout holding the ``runs/signoff.csv`` whose derivative rows k2
recorded and s18 rewrote unchanged, ran from 16:59 (``wall 2780.29 s``)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spittal_osc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

SHA-256 of the main files of s18, so that later runs can be compared::

    fc8a8f657279ea06...  spittal_osc/synth/synth.v
    bb15218a418c9566...  spittal_osc/final/final.def
    acf8c507a07756bb...  spittal_osc/final/final.gds
    58ba58b65f2cc965...  spittal_osc/final/final.slow.lib
    0974d071b9ada808...  spittal_osc_eco/synth/synth.v
    a962bf9b46478bd4...  spittal_osc_eco/final/final.def
    a6d5006d568e64df...  spittal_osc_eco/final/final.gds
    c3f022b7e0118b28...  spittal_osc_eco/final/final.slow.lib
    c9c1b8048bfaa0a3...  spittal_osc_1200/synth/synth.v
    6b5e657c0684e3f8...  spittal_osc_1200/final/final.def
    71965e2c6c72432e...  spittal_osc_1200/final/final.gds
    49d48bab829d2c12...  spittal_osc_1200/final/final.slow.lib
    f237c91d9f31cbf8...  spittal_osc_compact/synth/synth.v
    de21d049c9f736c1...  spittal_osc_compact/final/final.def
    6b01538bbb0d2622...  spittal_osc_compact/final/final.gds
    8c0e6f2184983496...  spittal_osc_compact/final/final.slow.lib

Before and after
----------------

Release 1.1's figures are those of its release run s12 (cells as placed,
area, slacks, clock, SLVT, drop) and of its power run; the derivative's are
those of the release run s18, which equal k2's and k3's.

=====================================  ==============  ==============
Figure                                 1.1 (s12)       Derivative
=====================================  ==============  ==============
Cells as placed                        72,945          63,682
Flops (synthesis)                      21,332          15,782
Standard-cell area                     13,499 um2      10,917 um2
Macro area                             5,297 um2 (9)   5,706 um2 (15)
Die area                               35,452 um2      31,717 um2
Setup slack, SS                        +13.7 ps        +27.0 ps
Hold slack, FF                         +3.2 ps         +4.0 ps
Core insertion delay, SS               295.6 ps        267.7 ps
Core skew, SS                          63.0 ps         51.0 ps
SLVT share                             7.5%            7.1%
Flops behind clock gates               99.7%           99.6%
Cells, 120 Hz with updates, TT         26.32 mW        25.37 mW
Cells, 60 Hz with updates, TT          14.07 mW        13.57 mW
Cells, idle, TT                        1.42 mW         1.38 mW
Macros, 120 Hz / 60 Hz / idle          26.9 mW each    43.86 / 35.82 /
                                                       27.66 mW
Power in the IR check                  61.0 mW         74.23 mW
Static IR drop, worst rail             1.54%           1.69%
=====================================  ==============  ==============

The die is 10.5% smaller and the cells 19.1% fewer in area, but the
block draws more: the six macros cost 1.345 pJ on each clock edge whatever
their size, which outweighs the 0.95 mW that the cells save at full load.
The drop rises with the power and the smaller die, and stays under 2%.

What failed and why
-------------------

- The early run of k1 failed ``sdc`` in shift mode, as above: the shift
  constraints derated 1.0's three macro views by name and not the new one.
  Fixed in 8925c01.
- k1's sign-off read hold at FF 1.4 ps under the flow's 5 ps margin
  (+3.6 ps), at the write buffer's pins; no endpoint failed. The margin of
  6 ps from c1 gave +3.97 ps in k2.
- The interrupted project checks of k2 (a restart of the machine) were run
  again as k3.
- The release bars b1 on the build of k3 did not finish. In the first
  start the frozen check failed to run, because its start, 1.0's final DEF,
  was not in that build: the derivative's sign-off targets did not name it,
  and e4af354 has them build 1.0's final stage first. The kernel stopped
  that start and the two after it for want of memory beside the release run
  s18, after 10, 3 and 14 checks had passed and no other had failed, as the
  Makefile warns of two sign-off runs at once. The release run was not
  touched. A fourth start with three cores (``-j 3``) ran from 15:59 beside
  the last part of s18 and was stopped at 16:59 with 16 checks passed, too
  slow to end in time. A fifth start with every core, alone on the machine,
  ran from 16:59 and passed (below).

Picture
-------

``make compact-picture`` cut down the final stage's picture of k3, whose
place in ``runs/layout_compact.png`` release 1.4's layout has since taken:
the two new columns of three macros stand at 36% of the width (the segment delay, pins east) and at half the width above the
aging tables (the FIFO, pins west).
