Release 1.2: the 1,200 MHz grade
================================

The grade ``spittal_osc_1200`` is the function of release 1.1 built afresh
at 833.33 ps from the release 1.1 sources, with release 1.0's outline, ports,
pins and pin order (``doc/spec.rst``, 1,200 MHz grade). The flow's scripts
are those of 1.0. Three settings of the grade's make include differ: the core
period, synthesis at high effort and, from run g3 on, a hold margin of 10 ps
in the last repair of the routed database. From run g2 on the floorplan
copies 1.0's signal pins.

Runs
----

=====  ========  ======================================================
Run    Commit    What it was
=====  ========  ======================================================
p2     (work)    synthesis probes of the 1.1 RTL at 833.33 ps, default
                 and high effort
g1     7e04180   flow to GDS, pins placed by the flow
s14    7e04180   sign-off of g1 with every project check
v1     7e04180   clean clone: 1.0 and the ECO rebuilt, compared by
                 SHA-256 with the release run s12
g2     94aa01d   flow to GDS with 1.0's pins, hold margin 5 ps
g3     8c400df   as g2 with a hold margin of 10 ps in the last repair
t3     8c400df   sign-off's slack check on g3
t4     8c400df   sign-off's power and IR checks on g3
s15    8c400df   release run: ``make signoff`` of all three levels on a
                 clean clone
s16    8c400df   the sign-off command's release bars on the grade, on
                 the build of s15
s17    3e0b24a   the grade's project checks again on the build of s15,
                 with the floorplan check of c6ec141
=====  ========  ======================================================

Synthesis
---------

At the default effort the 1.1 RTL synthesized at 833.33 ps with a worst
estimated slack of -131.5 ps (TNS -15,286 ps), on the core reset's fan-out
into ``u_regs`` and the plane interpolation into ``u_planes.plane_gain``. At
high effort the worst was -109.6 ps and the TNS -9,120 ps, for 65,993 cells
against 66,582, in 2.1 to 3.9 minutes against 0.7. The grade keeps high
effort. Release 1.0's synthesis at 941.18 ps estimated -65.1 ps, and its
first placement then met timing after repair.

Stages
------

Setup at SS and hold at FF in ps, from the flow's own reports (ideal clocks
up to detailed placement, placement estimates at the clock tree, extracted
wires after routing). SLVT is the share of cells.

==============  ============  ============  ============  ======  ======
Stage           1.0 (r3)      g1            g3            Cells   SLVT
==============  ============  ============  ============  ======  ======
global place    -47.4         -39.1         -141.0        68,392  8.7%
detail place    +33.1         +27.6         +29.9         70,282  8.0%
clock tree      +14.5, +4.4   +15.1, +3.2   +3.0, +3.8    73,626  9.9%
route           +7.0, -3.5    +15.0, -3.5   +21.6, -2.7   73,839  10.3%
eco (final)     +7.0, +5.1    +15.0, +5.1   +21.6, +10.0  74,104  10.2%
==============  ============  ============  ============  ======  ======

Cells and SLVT are those of g3. The worst setup paths of g3 were:

- global place, -141.0 ps: ``u_pix_in.s0_data[47]`` to ``u_zone.luma1[11]``.
  The flop drove 29.5 fF across the die with a 380 ps slew, which the
  repair of detailed placement buffers.
- detail place, +29.9 ps: ``u_regs.luma_q[26]`` to ``u_zone.luma1[7]``, the
  zone luminance multiply.
- clock tree, +3.0 ps: an emitter's ``pending_valid[1]`` through the
  round-robin pick into ``u_enc.u_wrbuf.u_mem``.
- route and final, +21.6 ps: ``u_planes.gain_node[0][0][0]`` to
  ``u_planes.plane_gain[10]``, the plane interpolation, then the write
  buffer's select path at +24.4 ps.

With 1.0's pins the global placement read 102 ps worse than g1, on a
pixel input flop that drove the zone luminance multiply across the die. The
repairs of detailed placement closed the gap, and g3 ends 6.6 ps better than
g1 at routing.

What failed, and the fixes
--------------------------

Run s14 on g1 failed two checks of the sign-off command:

- ``frozen``: 512 pin shapes and the order of 501 pins differ from 1.0's
  final layout. The floorplan had placed the grade's pins by its own
  constraints, on the right edges but not at 1.0's places::

      fail pins: 512 changes: ahb_haddr[0] (was M5 146.4 0.0 146.424 0.084, is M5 145.248 0.0 145.272 0.084), ...

  The floorplan now copies each signal pin's layer, shape and status from
  1.0's floorplan DEF when ``PIN_SOURCE_DEF`` names it (commits c4d28d0
  and 94aa01d). In g2 the PINS section of the grade's floorplan equals 1.0's
  line for line.
- ``slack``: hold at FF missed by 0.8 ps at three data pins of the write
  buffer, in both modes::

      fail hold/func/FF: -0.000781 ns (at least 0), u_enc.g_emit[3].u_emit.g_partial[0].pending_value[100]$_DFF_P_/QN to u_enc.u_wrbuf.u_mem/wd_in[100]; 3 of 43625 endpoints miss

  The flow's own extraction read those pins at +5.1 ps, 5.9 ps better than
  sign-off's; in 1.0 the two differed by 1.9 ps. The last repair of the
  routed database now keeps 10 ps of hold at FF for the grade (commit
  8c400df). On the routed layout of g2, which is also g3's, it added 265
  hold buffers against the 14 of g2's last repair, for 19 um2 more cell
  area, and left setup unchanged at +21.6 ps. Sign-off's slack check on g3 (run t3) then read
  +21.1 ps of setup at SS and +7.5 ps of hold at FF, and passed every item.

Sign-off's power and IR checks on g3 (run t4) passed, with 68.96 mW in
all and a static drop of 1.74% (12.2 mV) on the worst rail, against 1.74% on
g1 and 1.54% for 1.0. The flow's own estimate after detailed placement,
with an activity of 0.2 on every net and the clock gates still driving
whole branches, read 3.61% on g3 against 2.80% on g1, at 8 pins of 74,584;
sign-off's figure, from the workload's activity after the tree, is the one
held to the limit.

Every other check of s14 passed, as did every project check: floorplan
rules at three stages, gated flops 0.997, SLVT share 0.119, reset X on RTL
and netlist, reset paths, the scan shift through all eight chains, the
clock tree at SS (insertion 290.7 ps, skew 55.5 ps, port registers 24.1 ps)
and the power ratios (idle 4.8%, 60 Hz 53.1%).

SLVT and hold repair
--------------------

====================================  ==========  ==========  ==========
Figure                                1.0 (s7)    g1          g3
====================================  ==========  ==========  ==========
SLVT share at the final stage         6.9%        11.9%       10.2%
Hold buffers in the final layout      2,020       1,553       2,619
Setup, sign-off, SS                   +22.0 ps    +21.9 ps    +21.1 ps
Hold, sign-off, FF                    +3.2 ps     -0.8 ps     +7.5 ps
====================================  ==========  ==========  ==========

Of g3's hold buffers, 2,354 come from the repairs of the clock tree and
routing stages and 265 from the last repair with its 10 ps margin. The SLVT
share stays at a third of its limit.

Release 1.0 and the ECO unchanged
---------------------------------

Run v1 rebuilt 1.0 and the ECO from a clean clone of 7e04180, whose
constraints, synthesis script and make include had changed for the grade.
The synthesized netlists, final DEF, GDS, Verilog, SPEF, LEF, both SDC files
and the Liberty views at the three corners equal those of s12 by SHA-256,
for example::

    fc8a8f657279ea06...  spittal_osc/synth/synth.v
    bb15218a418c9566...  spittal_osc/final/final.def
    acf8c507a07756bb...  spittal_osc/final/final.gds
    a962bf9b46478bd4...  spittal_osc_eco/final/final.def
    a6d5006d568e64df...  spittal_osc_eco/final/final.gds

Picture
-------

``make grade-picture`` cut down the final stage's picture of g3. Release
1.4's layout has since taken its place in ``runs/layout_1200.png``.

Release run s15
---------------

``make -j3 signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 8c400df
in ``/work`` beside the lock, with ``build/`` a link to an empty cache folder,
from 04:43 to 08:16 (213 minutes, ``wall 12793.30 s``). It rebuilt 1.0 and
the ECO, whose synthesized netlists, final DEF, GDS, Verilog, SPEF, LEF, SDC
files and Liberty views at three corners equal those of s12 by SHA-256 (22
of 22 files), and then the grade, whose final DEF and GDS equal g3's. The
verdicts::

    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's figures, with 1.0's of the same run:

====================================  ==========  ==========
Figure                                1.0         Grade
====================================  ==========  ==========
Setup slack, SS                       +22.0 ps    +21.1 ps
Hold slack, FF                        +3.2 ps     +7.5 ps
Mean core clock arrival, SS           269.6 ps    281.7 ps
Port registers from the mean, SS      25.5 ps     32.7 ps
Static IR drop, worst rail            1.54%       1.74%
Power in the IR check                 60.9 mW     69.0 mW
Cell area                             13,417 um2  13,667 um2
====================================  ==========  ==========

The project checks on the grade, from the same run::

    CHECK floorplan_rules PASS 0 0           (global placement)
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK floorplan_rules FAIL 1 0           (detailed placement)
    CHECK reset_x PASS 0 0
    CHECK vt_share PASS 0.102 <=0.32
    CHECK floorplan_rules PASS 0 0           (final)
    CHECK reset_paths PASS outside=0 outside=0
    CHECK scan_shift PASS 0 0
    CHECK reset_x PASS 0 0
    CHECK clock_tree_slow PASS insertion=318.2,skew=69.4,port=31.5 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=26.5 report
    CHECK power_ratios PASS idle=5.6%,rate60=53.5% idle<=15%,rate60<=58%

The failing line was the check's own fault::

    scan_chains          miss 2              0
        chain 0 forks or stops after u_pix_in.s0_data\[47\]$_DFF_P_ (0 loads)
        2267 flops are on no chain, u_dec.g_core\[0\].u_core.g_window\[0\].value0\[101\]$_DFF_P_ first

The check follows a flop's output through buffers and inverters to the next
scan input, and stopped after eight levels. On the grade's placed layout the
repair of the flop's long functional net had put eight inverters between
its QN and the next SI, which sat on the ninth net. The chain was whole,
with even inversion, the clock tree stage followed it to the end when it
ordered the chains again, and the check on the final layout and the scan
shift through all eight chains passed. The check now follows 64 levels
(c6ec141), and the bad floorplan case still breaks all eleven rules. Run s17
ran ``make grade-checks`` with it on the build of s15: every check passed::

    CHECK floorplan_rules PASS 0 0           (global placement)
    CHECK floorplan_rules PASS 0 0           (detailed placement)
    CHECK floorplan_rules PASS 0 0           (final)
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK vt_share PASS 0.102 <=0.32
    CHECK reset_x PASS 0 0
    CHECK reset_x PASS 0 0
    CHECK reset_paths PASS outside=0 outside=0
    CHECK clock_tree_slow PASS insertion=318.2,skew=69.4,port=31.5 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=26.5 report
    CHECK scan_shift PASS 0 0

The power ratios passed in s15 and were not run again.

The power table of the grade at TT (mW, standard cells)::

    Load                                Total  Internal  Switching  Leakage  Clock tree   Share   Limit
    8K 120 Hz, update frame            30.430    18.074     12.182    0.174       7.184  100.0%       -
    8K 60 Hz, updates                  16.277     9.608      6.488    0.181       4.368   53.5%     58%
    Idle, clock running, no pixels      1.693     0.763      0.704    0.226       1.463    5.6%     15%

Release bars s16
----------------

``make grade-signoff-release`` ran on the build of s15, with the checkout
holding the ``runs/signoff.csv`` that s15 recorded, from 08:17 to 09:10::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spittal_osc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

