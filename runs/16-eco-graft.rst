Release 1.6: the ECO on release 1.5's layout
============================================

Release 1.5 laid release 1.0 out again for the write drain's queue, and the
ECO of release 1.1 on that layout missed setup by 84.6 ps at SS (run n5,
``runs/15-drain-queue.rst``). The change that the ECO brings needs no new
arithmetic in the stress update: ``eco/stress_sat.patch`` adds one register
per color, ``in_sat[c] <= total[24]``, the carry that the released netlist
already computes to select 16'hFFFF for ``in_stress``. This record follows
the ECO from that miss to its sign-off, and the single ``make signoff`` of
all four levels.

Runs
----

=====  ========  ======================================================
Run    Commit    What it was
=====  ========  ======================================================
n6     93470b1   the ECO stage as released in 1.5, on the working build
n7     (work)    the ECO stage with the graft of the stress update's
                 released logic
n8     (work)    n7 with the new clock gates on a released gate's net
                 and setup repair to 10 ps; the first gate rule
n9     a674e73   n8 with the gate rule that follows clock buffers alone;
                 the ECO of this release
q3     a674e73   ``signoff run --only slack,electrical`` on n9
c2     a674e73   the ECO's project checks (``make eco-checks``) and power
                 runs (``make eco-power``) on n9
v1     (work)    the equivalence check of n7's ECO database against the
                 patched RTL
v2     6fb406b   ``make eco-equivalence`` on n9's final netlist
v4     (work)    the equivalence check of the grafted netlist before the
                 layout
v5     986c862   ``make eco-equivalence``, ``eco-cones`` and their bad
                 cases on the working build
s22    61caa31   ``make -j3 signoff SIGNOFF_ARGS=--record`` on a clean
                 clone; the ECO failed the equiv check, and the run was
                 stopped in the grade's sign-off
q4     (work)    ``signoff run --only equiv,size`` on the ECO with the
                 grafted netlist as its synthesized netlist
i4     d2fb73c   ``.ci/run`` on a clean clone with an empty HOME, beside
                 s23: passed in 939 s
s23    d2fb73c   release run: ``make -j3 signoff SIGNOFF_ARGS=--record``
                 of all four levels on a clean clone
=====  ========  ======================================================

The miss again (n6)
-------------------

n6 ran the ECO stage of 93470b1 on a fresh build of 1.0 and gave n5's
figures to the tenth of a ps: setup -84.6 ps at SS, 542 cells added, 154
removed, 46 resized to SLVT, repair stalled from its third round. The
patched netlist is synthesized anew in front of ``u_upd.in_stress``, since
the new register is one more load on the carry, and the router's netlist
change keeps only the released cells that still serve. In that cone it kept
the adder tree but took a new partial product and its full adders, placed
on free sites and in series before the tree.

The graft (n7)
--------------

``flow/eco_graft.py`` now builds the ECO's netlist from two: the patched
netlist with 1.0's scan chains, and release 1.0's final netlist. For the 64
registers ``u_upd.in_stress`` it takes the released combinational cone in
front of their data inputs, 1,014 cells with the released names, masters,
repair buffers and nets, in place of the new netlist's own cone (963 cells
dropped). The cone starts at registers, macros and ports, which both
netlists name alike. The script simulates both cones on the same 4,096
random patterns at their starts and stops unless every ``in_stress`` bit
agrees. Each ``in_sat`` flag then takes the one released net of the cone
whose values equal those of its data input in the new netlist: ``_073144_``,
``_070893_``, ``_071547_`` and ``_071533_`` for colors 0 to 3, each as is.
The released netlist computes the carry of color 1 twice; the copy with
fewer loads takes the flag.

With the graft, the ECO stage removed 38 released cells instead of 154
(37 of the register file's read data, which gains ``STRESS_SAT``, and one of
the bridge's address decode, which gains its offset), added 384 and closed
at +2.1 ps setup at SS with the flow's extraction. The worst paths now ran
into the new count, from ``u_enc.in_x[4]`` through the frame's first entry,
the running sum and its saturation into ``u_enc.u_sat_count.count[15]``, with
the capture clock 64 ps ahead of the launch clock. The count's gate sat on a
net above the leaf level, and its flops took their clock 30 ps ahead of the
median released flop.

Clock gates and repair margin (n8, n9)
--------------------------------------

Each new clock gate now hangs on the clock net of the nearest released
clock gate, where the tree builder balanced the released gates, and setup
repair runs to 10 ps. The released layout's worst setup slack at SS is
24.2 ps, so no path that the change did not touch falls under that margin.

The first rule (n8) took the nearest released gate of the same clock root,
found by walking up through any cell's clock input. It hung the count's gate
on ``clknet_leaf_17__025922_``, the output tree of the released gate
``u_enc.g_length[1].u_length.u_gate_s0``, where it would have taken that
gate's enable too. n8 reached +11.7 ps, but its netlist was wrong; it was
seen in the stage's ``changes.txt`` before any check ran. The rule now
follows clock buffers alone, and a gate whose net no clock port drives
through buffers stops the stage.

n9, the ECO of this release:

====================================  ============  ============
Figure (flow's extraction)            n6            n9
====================================  ============  ============
Setup, SS (ps)                        -84.6         +11.6
TNS, SS (ps)                          -2,059        0
Hold, FF (ps)                         +5.1          +5.1
Cells added, removed                  542, 154      377, 38
Released cells resized, moved         46, 0         13, 0
Released nets buffered (loads)        43 (292)      11 (79)
Cells, SLVT share                     79,316        79,267, 7.6%
====================================  ============  ============

The count's gate hangs beside ``u_enc.u_gate_capture.u_icg`` on
``clknet_leaf_5_core_clk`` and the running count's beside
``u_regs.g_inc[9].u_gate.u_icg`` on ``clknet_leaf_11_core_clk``. The worst
path is still the count's (+11.6 ps). The count's flops are the earliest
core registers (252.6 ps at SS in the clock check), and the released flops
of ``u_regs.g_inc[9]``, whose net now also feeds the running count's gate,
the latest (320.6 ps): the skew grows from 49.4 ps in 1.0 (s21) to 68.0 ps,
within the limit of 80 ps.

q3, the sign-off command's slack and electrical checks on n9, read setup
+26.9 ps and hold +4.0 ps, and failed only because ``signoff/pending``
still listed the ECO's slack (36 of 37 items). The row was removed. c2 ran
every project check of the ECO on n9 and all passed: floorplan and scan
rules, gated flops 99.8%, SLVT 7.6%, reset X, reset paths, clock insertion
320.6 ps and skew 68.0 ps at SS, scan shift.

Equivalence of the ECO's netlist
--------------------------------

The equivalence check of 1.0's flow found no answer on the ECO's netlists
(exit 2): v1, on n7's ECO database with the stages of both syntheses as
hints, after 779 s; v2, on n9's final netlist with copies of clock gates
allowed, after 790 s; v4, on the grafted netlist before the layout with the
patched synthesis' stages alone, after its budget. Each time no relation was
found for 3,265 of the reference's registers. The grafted cone matches no
stage of the patched synthesis, and the released stages belong to another
reference.

The proof now takes two steps (v5, on 986c862's build):

- ``make eco-equivalence``: the patched netlist with 1.0's chains, before
  the graft (``netlist/chained.v``), against the patched RTL, with the
  patched synthesis' stages as hints: EQUIVALENT, exit 0, in 26 s.
- ``make eco-cones``: ``checks/cone_equal.py`` on the two cones that the
  graft exchanges, written by ``flow/eco_graft.py --cones`` with the same
  112 inputs (``weight2``, ``base2`` and ``stress2``) and 68 outputs. Each
  color's 17 outputs depend on 34 inputs, and all 2^34 values were applied
  to both cones: CONES EQUAL, in 82 s on 6 threads.

So the netlist that the ECO stage takes equals the patched RTL. The stage's
own edits (placement, repair, the clock gates and their copies, scan) are
in neither step; the sign-off command's gate-level runs simulate the final
netlist. The bad cases: ``make eco-cones-bad`` swaps the outputs of
``in_stress[0]`` and ``[1]`` in the released cone and gave CONES DIFFER with
an input value; ``make eco-equivalence-bad`` ties color 0's flag to the data
of color 1's flag and ended without an answer after 748 s (exit 2), which
does not pass but is no counterexample. A fault in the flags' wiring alone
would thus show as no answer, not as a difference.

Run s22
-------

s22 ran ``make -j3 signoff SIGNOFF_ARGS=--record`` on a clean clone of
61caa31 from 16:58. 1.0 gave SIGNOFF PASS (28 passed) with s21's figures:
setup +30.1 ps, hold +4.0 ps, insertion 311.5 ps, skew 49.4 ps, idle 6.0%,
60 Hz 53.7%. The ECO passed 28 checks and every project check, with setup
+26.9 ps at SS and hold +4.0 ps at FF, and failed one::

    ERROR equiv        5 of 6 items passed, 1409 s
            error registers: 17 of 25193 registers' next states are undecided: u_upd.in_sat[0], u_upd.in_stress[0], ...

The command proves the final netlist equal to the synthesized one, and
``[files] synth`` named synthesis' own netlist, whose cone of color 0 in
front of those registers has another structure than the released cone that
the layout holds. Colors 1 to 3 were decided, as in the cone check, where
they take 0.1 s in the solver and color 0 does not end within 900 s. The
ECO stage takes the grafted netlist, so d2fb73c gives that one
(``netlist/target.v``) as the ECO's synthesized netlist. q4 ran the equiv
and size checks on the working build, whose final and grafted netlists
equal s22's byte for byte, and both passed (equiv 6 of 6 in 61 s). s22 was
stopped during the grade's sign-off, and its figures of 1.0 and the ECO are
not the release's.

Release run s23
---------------

s23 ran ``make -j3 signoff SIGNOFF_ARGS=--record`` on a clean clone of
d2fb73c beside the lock, with ``build/`` a link to an empty cache folder,
from 19:12 to 22:39 (207 minutes), with the CI run i4 beside it for its first 16 minutes. It rebuilt
every level from the committed files; the final DEF and netlist of 1.0 and
of the ECO, and the ECO's grafted netlist, equal those of the working build
of n9 byte for byte. Each level gave SIGNOFF PASS, and every project check
passed::

    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's proof ran in the same make: ``eco chained: exit 0 after 24.88 s``
and ``CONES EQUAL: 68 outputs in 4 groups``.

===========================  ============  ============  ============  ============
Figure                       1.0           ECO           grade         derivative
===========================  ============  ============  ============  ============
Setup, SS (ps)               +30.1         +26.9         +17.3         +23.3
Hold, FF (ps)                +4.0          +4.0          +6.5          +2.2
Insertion, skew, SS (ps)     311.5, 49.4   320.6, 68.0   316.0, 59.4   290.1, 50.9
Port registers, SS (ps)      20.1          14.7          23.4          21.6
SLVT share                   7.6%          7.6%          12.5%         9.8%
Gated flops                  99.8%         99.8%         99.8%         99.7%
Static IR drop               1.63%         1.63%         1.83%         1.61%
Idle, 60 Hz shares           6.0%, 53.7%   6.1%, 53.8%   5.6%, 53.5%   5.7%, 53.6%
Cells as placed              78,928        79,267        81,342        69,492
===========================  ============  ============  ============  ============

``runs/signoff.csv`` holds the four levels' rows from s23. Not run on 1.6:
the release bars of any level and the ECO's DRC with other seeds.
