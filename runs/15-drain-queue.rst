Release 1.5: the write drain's queue
====================================

A write DMA that keeps the credit of ``doc/interface.rst`` overflowed the
write buffer on update frames whose lines run seven or eight substreams raw
(``doc/design_review.rst``, F1). The drain read the single-port buffer only
while the port register and its two-word queue had room, so a cycle with
``str_wr_ready`` low lost the port's free cycle for good, and on raw lines
the port has none to spare. The drain now reads into 32 words behind the
port register in every free port cycle. The outlines of 1.0 and of the
derivative were frozen again for the queue, and all four levels were laid
out again on them.

Runs
----

=====  ========  ======================================================
Run    Commit    What it was
=====  ========  ======================================================
q1     8e6e507   the locked testbench and the fault runs on the RTL with
                 the queue
q2     (work)    the credit runs with the queue's places cut to 2 to 31
                 words, on frames of 2 lines and then of 16
d4     b9068f4   ``blank_escapes`` with in-step substreams on the
                 sources of 1.0, 1.1 and the derivative
n4     f26c8b6   the four levels' flows to GDS on the working build
s20    3ddd335   ``make -j3 signoff`` of all four levels on a clean
                 clone, stopped after 1.0 failed the rtl check
i3     3ddd335   ``.ci/run`` on a clean clone with an empty HOME
n5     c03e454   the four levels' flows to GDS on the working build,
                 with the queue's entries in registers of their own
s21    c03e454   release run: the sign-off command and every project
                 check of 1.0, the grade and the derivative, in
                 ``make signoff``'s recipes, on a clean clone
=====  ========  ======================================================

The drain
---------

The drain issues a read of the buffer in a cycle that no write or header
takes, while the head slot is filled and the port register, the queue and
the read in flight leave a place for its word. A word that arrives while the
port register is free goes straight into it, and any other word into the
next entry of the queue, whose 32 entries each have a clock gate of their
own. ``str_wr_ready`` only decides when the port register takes the head of
the queue. ``doc/spec.rst`` (write stall tolerance) derives the credit for
these 33 places.

On the RTL of 1.4 both credit runs failed (``runs/14-port-faults.rst``).
With the queue (q1) every run of the locked testbench passes, and so do
``credit_seven`` and ``credit_raw``. ``write_stall``'s sink of the old rule
(68 cycles low, 100 high and 68 low from the worst word), which the locked
testbench now lets either overflow or not, sends the stream whole, with the
credit at 752.

The credit runs now also start the 64 + 224 cycle stall pattern at 16
phases of the raw writers' 16-cycle clusters, since the pattern is 18
clusters long and a line moves it by 10 cycles, so it met only even phases
before. They also run two frames of 16 lines, because on frames of 2 lines
the blanking and the buffer's margin absorb a few refused reads. q2 cut the
places with the read condition's bound on a copy of the RTL:

==============  ================  ================  ================
Queue (words)   2-line frames     16-line frames    Outcome
==============  ================  ================  ================
2 (1.4)         raw and seven     -                 ``wr_abort``
8, 12           raw               -                 ``wr_abort``
16, 24          pass              raw               ``wr_abort``
28, 31          pass              pass              whole
32 (design)     pass              pass              whole
==============  ================  ================  ================

The design's 32 words hold a margin of about 8 words over what the runs
need, and the derivation's 33 places are exact only at a writers' share of
one half. The bad case ``bad_fault_drain_queue`` keeps the old bound of 2
and fails ``credit_raw`` in the first frame (``wr_abort`` after 727 of line
0's 977 words).

Area and outline
----------------

Synthesis of 1.0's netlist with the queue gave 69,957 cells and 25,137
registers, 3,854 more than 1.4's, and the floorplan stage read:

==============  ============  ============  ============  ============
Netlist         Cells um2     Scan swap     Macros        Start um2
==============  ============  ============  ============  ============
1.0, 1.4        11,028        1,552         5,297         17,877
1.0, 1.5        12,400        1,832         5,297         19,529
compact, 1.4    9,107         1,151         5,705         15,963
compact, 1.5    10,445        1,432         5,705         17,582
==============  ============  ============  ============  ============

At 53% the new start needs a core of 36,847 um2, which in whole sites and
rows of a 3:2 outline is 235.278 x 156.6 um, and the die is
239.598 x 160.92 um (38,556 um2, limit 39,500). The derivative's die goal
rises by 1,619 / 0.53 = 3,055 um2 to 34,950 um2, and its core is
223.02 x 148.77 um in a die of 34,804 um2. Each level's power feed points
were copied again from its power grid stage.

Least blanking with the decoder off
-----------------------------------

The specification gave 21 cycles, the most that sampled content needed.
``doc/spec.rst`` (encoder) now derives 23 from the flush sequence: the
flush ends at most 22 cycles after the last read of a line, reached when
all eight substreams complete a word with their last sample and the round
robin starts at context 1, 2 or 3. ``blank_escapes`` (d4) runs 16 frames of
a random line, the in-step line and another random line, at 23 cycles of
blanking after the in-step line and at 22. At 23 every frame is written
whole. At 22 four of the 16 are abandoned with ``wr_abort``, each after 492
of line 1's 505 words, and no word is sent wrong. With its figure set to 22
the run fails on those four frames. The escape-ended lines after a reset
keep their own pair, whole at 21 and abandoned at 20. The same outcomes
came on the sources of 1.1 and the derivative.

The sign-off command's rtl check
--------------------------------

Run s20 gave 1.0 27 passed checks and one failure::

    ERROR rtl          0 of 1 items passed, 137 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The queue was written as an array of 32 words with an index, which the
check's reader took as a memory cell. Synthesis had built it of flops, and
equivalence and the gate-level runs passed. Each entry is now a register in
its own generate block, as in the segment delay. Synthesis gives the same
69,957 cells, 25,137 registers and 17,560 um2 under new register names, and
``signoff run --only rtl`` on n5's netlist passed (7 of 7 items). s20 was
stopped there, and its project checks of 1.0 and of the ECO, which all
passed, are not counted.

Layouts
-------

The flows of n5, timed by the flow's own extraction at SS (setup) and FF
(hold):

===========  ========  ======  ===========  ======
Level        Setup     Hold    Utilization  Cells
===========  ========  ======  ===========  ======
1.0          +24.2     +5.1    56%          78,928
ECO          -84.6     +5.1    56%          79,316
grade        +13.3     +10.1   57%          81,342
derivative   +22.0     +6.0    56%          69,492
===========  ========  ======  ===========  ======

The ECO misses setup at the stress update's new stress. Its worst path runs
from ``u_upd.weight2[2]`` through the netlist change's new partial product
(``eco_095644_``, two full adders and a gate, about 140 ps) and the load
buffer that the stage puts between a released driver and its new loads
(31.7 ps) into the released adder tree, to ``u_upd.in_stress[14]``
(-84.6 ps). The launch clock arrives 48.7 ps after the capture clock. Six
repair rounds swapped 46 released cells to SLVT and stalled from the third
on, since released cells keep their places and footprints. On the first
layout of this release, before the queue's registers were renamed, the same
stage closed at +0.1 ps, so the outcome rests on where the new layout leaves
free sites and leaves near that cone. The ECO was not signed off in this
release, and the cause is recorded without a further attempt.


Release run s21
---------------

s21 ran, on a fresh clone of c03e454 with ``build/`` a link to an empty
cache folder, ``make views`` and the recipes of ``make signoff`` for 1.0,
the grade and the derivative with ``SIGNOFF_ARGS=--record``, from 09:35 to
11:50. It left out the ECO, whose flow misses setup. Each level gave SIGNOFF
PASS, and every project check passed::

    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  ============  ============  ============
Figure                       1.0           grade         derivative
===========================  ============  ============  ============
Setup, SS (ps)               +30.1         +17.3         +23.3
Hold, FF (ps)                +4.0          +6.5          +2.2
Insertion, skew, SS (ps)     311.5, 49.4   316.0, 59.4   290.1, 50.9
Port registers, SS (ps)      20.1          23.4          21.6
SLVT share                   7.6%          12.5%         9.8%
Gated flops                  99.8%         99.8%         99.7%
Static IR drop               1.63%         1.83%         1.61%
Idle, 60 Hz shares           6.0%, 53.7%   5.6%, 53.5%   5.7%, 53.6%
Die (um2)                    38,556        38,556        34,804
Cells as placed              78,928        81,342        69,492
===========================  ============  ============  ============

``runs/signoff.csv`` holds the three levels' rows from s21. The ECO's rows of
release 1.4 were taken out, since they describe a layout that no longer
exists. Not run on 1.5: the ECO's sign-off and project checks, the release
bars of any level, and a single ``make signoff`` of all four levels.
