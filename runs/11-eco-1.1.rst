Release 1.1: the saturated-stress count as an ECO on the released layout
========================================================================

Release 1.1 adds one read-only register, ``STRESS_SAT`` at 0x0028, the count
of the last update frame's subpixel updates that were held at 0xFFFF. The
released design stays as it was: ``make`` still builds release 1.0, and the
change is ``eco/stress_sat.patch`` plus one scripted stage,
``flow/functional_eco.tcl``, on 1.0's final database (``doc/spec.rst``,
Release 1.1 ECO).

The patch
---------

``eco/stress_sat.patch`` touches 9 files in 550 added or removed lines. The
RTL part is 1 new module (``osc_sat_count``, 53 lines) and 39 changed lines
in five others: a saturation flag per subpixel at stage 3 of the stress update, its
capture beside the stress in the encoder, the count, the read-data entry and
the bridge's address decode, which now maps word 10. The rest is the
reference model and the testbench.

Synthesized with the released script and the released run's operator
choices, the patched RTL gives 65,399 cells and 21,332 registers against
65,124 and 21,276 for 1.0: 56 new flops, 2 new clock gates, 275 cells in
all. 144 of its 153 operators were built as in 1.0. The synthesis of the
released RTL that gives those choices is checked to equal 1.0's netlist byte
for byte.

The ECO stage
-------------

The stage reads 1.0's final database with its final extraction, then:

1. has the database take the patched netlist, with 1.0's scan chains written
   into it (``flow/eco_netlist.py``). The router's netlist update proved 8,567
   nets of the two netlists equal; 132 inputs of registers, clock gates and
   ports took another signal, 720 cells came and 334 went::

       Of 87169 inputs of registers, blocks and output ports 132 get another signal.
       477 gates of the new netlist come, 15 signals are mended by a few gates,
       279 inputs of gates move. The solver proved 8567 nets equal and gave up on 0.
       Of 578801 cells 334 go and 720 come; 219 pins of cells that stay change nets;
       1258 nets have other pins.

2. moves 5 new loads of ``ahb_haddr`` ports behind the ports' buffers;
3. moves the 2 new clock gates one level up the released tree, gives them
   the largest drive, as the released gates have, and a copy of each for the
   eastern half of its 24 flops;
4. swaps the 56 new flops for scan flops and stitches them into chain 4
   behind ``u_pix_in.s0_data[26]``, the released core flop nearest to them,
   which takes chain 4 from 2,986 to 3,042 flops;
5. holds every released cell, places the new ones on free sites, routes the
   touched nets and extracts them;
6. repairs slew, load, setup and hold in rounds, each routed and extracted.
   Released cells on a path that still misses go to the SLVT cell of the same
   footprint. Shift-mode hold is read on its own and repaired where it falls
   under 5 ps.

The 334 removed cells lay in the cones of the stress update's new stress (279)
and the register file's read data (55).

After the first routing of the change, setup missed by 205 ps at SS, on the
stress adders whose new gates had places near their loads but no repair yet.
Three repair rounds closed it; the last needed no more swaps:

=====  ==========  ===========  ===========  =============
Round  SLVT swaps  Setup WNS    Setup TNS    Hold WNS (FF)
=====  ==========  ===========  ===========  =============
-      -           -204.9 ps    -5,832 ps    -19.5 ps
1      86          -60.8 ps     -1,272 ps    +5.1 ps
2      15          -33.4 ps     -513 ps      +5.1 ps
3      0           +1.0 ps      0            +5.1 ps
=====  ==========  ===========  ===========  =============

====================================  ==========  ==========
Figure (flow's extraction)            1.0         1.1
====================================  ==========  ==========
Cells (taps and fillers aside)        72,218      72,945
Cell area                             13,417 um2  13,499 um2
Cells added / removed                 -           1,061 / 334
Released cells resized (SLVT swaps)   -           101
Released cells moved                  -           0
Nets rerouted                         -           1,904
SLVT share                            6.9%        7.5%
Scan chain 4                          2,986       3,042
Setup WNS, SS                         +7.0 ps     +1.0 ps
Hold WNS, FF                          +5.1 ps     +5.1 ps
Hold WNS, SS                          +20.2 ps    +20.0 ps
Shift-mode hold WNS                   -           +5.1 ps
Core clock, latest register, SS       279.7 ps    287.0 ps
====================================  ==========  ==========

Of the 1,061 added cells, 720 came with the netlist change (56 flops, 2 clock
gates, 662 gates), 2 are the copies of the new clock gates, 316 are setup
repair buffers, 22 hold buffers and 1 a slew buffer. The stage takes about
150 s on eight threads and gave the same database in every run of the same
script. The picture of ``make eco-picture`` showed the new cells alone:
most sit between the stress update and the encoder, and a trail runs south
to the register file.

What failed on the way
----------------------

In order, on ECO databases of the working tree before commit 69a7ffd unless
named:

- e1: the patched RTL synthesized without the released choices differed from
  1.0 in the structure of 13,265 register inputs, and the netlist change
  rebuilt part of the color-2 stress adder. Setup after one repair round was
  -50.3 ps at SS, on ``u_upd.in_stress[40]`` (released: +7.0 ps). Synthesis
  with the released choices (``-like``) took it to -10.2 ps.
- Repair rounds alone then stalled between -2.4 and -11.2 ps on the same
  adder, since every released cell on it is held. A setup margin of 10 ps
  made the repair add 554 buffers on paths that the change never touched,
  so the margin is now zero. Swapping released cells of the missing paths to
  SLVT closed it in one round.
- t1, the sign-off command's timing checks on that database: slack passed
  (+9.8 ps, hold +3.2 ps at FF), electrical and clocks failed. The two new
  clock gates (ICGx1) drove 24 flops each with a clock slew of 350 ps at SS
  (limit 320 ps) and 241 ps at TT (limit 60 ps), and 5 ``ahb_haddr`` ports
  met new logic without their buffer.
- With four leaf buffers under each new gate the slews passed, but the
  project's clock tree check read 347.6 ps insertion and 115.2 ps skew (limit
  80 ps), since the gates hung from a leaf net. One level up with the leaf
  buffers gave 311.9 ps and 79.4 ps; without them, at the largest drive,
  299.1 ps and 66.6 ps (released: 288.4 ps and 56.0 ps).
- The first scan shift check on the ECO failed to compile: the chain list
  wrote the new flops' names with escaped brackets.
- f1, a whole sign-off run of that database, failed slack: -34.7 ps at SS
  from ``u_upd.weight2[4]`` to ``u_upd.in_stress[1]``, 16 endpoints, -357 ps
  in all, where the flow read +5.2 ps. The SLVT swap had also turned flops
  into SLVT flops, which have no timing view in the flow, so the flow did not
  time the paths into them. Flops and clock gates now stay LVT, and the
  repair took four rounds (table above). Every other check that f1 finished
  passed, the mutants among them. It was stopped after the mutants check.
- f2, a whole sign-off run of the database of 69a7ffd, passed every check
  but clocks: the count gate drove its 24 flops, spread along their loads,
  with a clock slew of 69.2 ps at TT (limit 60 ps, 19 pins over). The
  released gates drive compact groups (35.6 ps at a 32-flop group of the
  register file). A copy of each new gate for the eastern half of its flops
  gives 37.6 ps at TT, and the slack, frozen, goals and every other check of
  f2 stood as they were. The project's checks all passed on that database,
  power ratios included.
- s10, ``make signoff`` on a fresh clone of c32db33, started before f2 had
  reached its clock check. It rebuilt 1.0 byte for byte as from 65c1c8a (the
  synthesized netlist, DEF, GDS, Verilog, SPEF, Liberty, LEF, SDC and chain
  list were compared by SHA-256) and passed the 11 checks of 1.0's sign-off
  that it reached. It was stopped when f2 failed, since its ECO half would
  have failed the same way, and the whole of ``make signoff`` again on the
  fixed commit would not have ended within the session.

Run s11: the ECO's half of make signoff
---------------------------------------

s11 took a fresh clone of commit b51cc9c, with ``build/`` a link to an empty
cache folder into which the 1.0 build of s10 was copied, and ran::

    make views
    make eco-views
    make -j3 -k eco-signoff-run eco-checks eco-power eco-handoff ECO_SIGNOFF_ARGS=--record

``make views`` rebuilt nothing of 1.0's flow (its stages' hashes held) and
``make eco-views`` built the patched sources, both syntheses, the ECO, final,
GDS and Liberty stages in about 6 minutes. The ECO's database equals that of
the same script in the working build. The last command is the ECO's half of
``make signoff``; it started at 20:09 UTC and ended after 3,450 s (58
minutes) with exit code 0. A first start on 7943761 was stopped after a
whole sign-off of the ECO of 69a7ffd (f2) had lost two gate-level starts of
``tall`` to the time-out of 20 minutes on a loaded machine; b51cc9c raises
the ECO configuration's patience from 3 to 5. The sign-off command's lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 139 s
    PASS  structure    7 of 7 items passed, 181 s
    PASS  bench        16 of 16 items passed, 288 s
    PASS  design       14 of 14 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 577 s
    PASS  equiv        6 of 6 items passed, 618 s
    PASS  frozen       7 of 7 items passed, 707 s
            note: placement: frozen.except allows 334 changes
            note: clock_tree: frozen.except allows 60 changes
    PASS  electrical   13 of 13 items passed, 793 s
    PASS  slack        36 of 36 items passed, 818 s
    PASS  crossings    8 of 8 items passed, 1021 s
    PASS  lvs          7 of 7 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1218 s
    PASS  clocks       16 of 16 items passed, 2330 s
    PASS  power        4 of 4 items passed, 2390 s
    PASS  routing      6 of 6 items passed, 2446 s
    PASS  drc          3 of 3 items passed, 2489 s
    PASS  rtl          7 of 7 items passed, 2686 s
    PASS  ir           2 of 2 items passed, 2755 s
    PASS  gatesim      24 of 24 items passed, 3426 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spittal_osc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other passing checks (parasitics, placement, corners, grid, exceptions,
constrained, sdc, macros) are left out above. The project's checks in the
same command::

    CHECK floorplan_rules PASS 0 0
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK vt_share PASS 0.075 <=0.32
    CHECK reset_x PASS 0 0
    CHECK reset_x PASS 0 0
    CHECK reset_paths PASS outside=0 outside=0
    CHECK clock_tree_slow PASS insertion=295.6,skew=63.0,port=27.1 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=20.4 report
    CHECK scan_shift PASS 0 0
    CHECK power_ratios PASS idle=5.4%,rate60=53.4% idle<=15%,rate60<=58%

The scan shift passed through all eight chains, chain 4 with its 3,042
flops. The frozen check's figures: 1,061 cells added, 334 removed, 101
resized, 0 moved, 2,259 nets rerouted. Its exceptions are the 334 removed
gates, listed by name in ``signoff/spittal_osc_eco.toml``, and the 56 new
flops, 2 new clock gates and their 2 copies of the clock tree.

Slack by corner, worst of each, from the sign-off command's reports (in ps):

=======  ===============  ===============  ===============
Mode     SS setup / hold  TT setup / hold  FF setup / hold
=======  ===============  ===============  ===============
func     +13.7 / +20.0    +206.6 / +11.0   +253.9 / +3.2
shift    +178.5 / +20.0   +405.8 / +11.0   +530.0 / +3.2
=======  ===============  ===============  ===============

In release 1.0 the same command read +22.0 ps of setup at SS and +3.2 ps of
hold at FF (s7). The ECO's worst setup path is in the stress update's adders.

The power table of the ECO database (hand-off, power run at TT)::

    Load                                Total  Internal  Switching  Leakage  Clock tree   Share   Limit
    8K 120 Hz, update frame            26.324    15.573     10.594    0.157       6.169  100.0%       -
    8K 60 Hz, updates                  14.066     8.248      5.655    0.163       3.735   53.4%     58%
    Idle, clock running, no pixels      1.419     0.588      0.635    0.196       1.222    5.4%     15%

The sign-off command's own power run read 61.0 mW with the macro estimates
and a static drop of 1.54% (10.8 mV), both as in 1.0.

One make signoff of both levels: run s12
----------------------------------------

s12 took a fresh clone of commit bea3616, whose design files, scripts and
configurations equal those of b51cc9c (the commits between change run
records, the README and a comment of ``signoff/spittal_osc_eco.toml``), with
``build/`` a link to an empty cache folder and the lock beside the checkout,
and ran::

    make -j3 signoff SIGNOFF_ARGS=--record

It started at 22:00 UTC and ended after 7,213 s (120 minutes) with exit
code 0: 1.0's flow to its views in 7 minutes, the ECO's sources, syntheses,
layout and views in 5, 1.0's sign-off group in 54 and the ECO's in 54. DRC
runs of further seeds (below) ran beside it at the lowest priority. 1.0's
synthesized netlist, DEF, GDS, Verilog, SPEF, Liberty, LEF, SDC and chain
list equal those of 65c1c8a by SHA-256, and the ECO's GDS, DEF, Verilog,
SPEF, Liberty and chain list equal those of s11. The sign-off command's
lines for 1.0::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  bench        16 of 16 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 798 s
    PASS  slack        36 of 36 items passed, 1246 s
    PASS  power        4 of 4 items passed, 1821 s
    PASS  mutants      2 of 2 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  rtl          7 of 7 items passed, 2135 s
    PASS  ir           2 of 2 items passed, 2302 s
    PASS  clocks       16 of 16 items passed, 2750 s
    PASS  gatesim      24 of 24 items passed, 3106 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and for the ECO::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 471 s
    PASS  equiv        6 of 6 items passed, 498 s
    PASS  frozen       7 of 7 items passed, 637 s
            note: placement: frozen.except allows 334 changes
            note: clock_tree: frozen.except allows 60 changes
    PASS  lvs          7 of 7 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 912 s
    PASS  slack        36 of 36 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  power        4 of 4 items passed, 2213 s
    PASS  clocks       16 of 16 items passed, 2492 s
    PASS  ir           2 of 2 items passed, 2496 s
    PASS  rtl          7 of 7 items passed, 2516 s
    PASS  gatesim      24 of 24 items passed, 3194 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spittal_osc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other passing checks of each (placement, design, grid, crossings,
electrical, parasitics, corners, macros, routing, exceptions, constrained,
sdc) are left out above. The project's checks in the same command, 1.0 and
then the ECO::

    CHECK floorplan_rules PASS 0 0        (1.0: global place, detail place, final)
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK vt_share PASS 0.069 <=0.32
    CHECK reset_x PASS 0 0                (RTL and final netlist)
    CHECK reset_paths PASS outside=0 outside=0
    CHECK scan_shift PASS 0 0
    CHECK clock_tree_slow PASS insertion=288.4,skew=56.0,port=27.1 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=20.3 report
    CHECK power_ratios PASS idle=5.3%,rate60=53.4% idle<=15%,rate60<=58%

    CHECK floorplan_rules PASS 0 0        (ECO: final)
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK vt_share PASS 0.075 <=0.32
    CHECK reset_x PASS 0 0                (RTL and final netlist)
    CHECK reset_paths PASS outside=0 outside=0
    CHECK clock_tree_slow PASS insertion=295.6,skew=63.0,port=27.1 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=20.4 report
    CHECK scan_shift PASS 0 0
    CHECK power_ratios PASS idle=5.4%,rate60=53.4% idle<=15%,rate60<=58%

The figures are those of s7 for 1.0 and of s11 for the ECO: setup +22.0 and
+13.7 ps at SS, hold +3.2 ps at FF for both, IR drop 1.54%, mutants 100% and
29 of 30 (survivor 14, below), 24 of 24 gate-level runs, and ``frozen`` 7 of
7 with 1,061 cells added, 334 removed, 101 resized and 0 moved. The
``runs/signoff.csv`` it wrote equals the committed one. Both hand-off folders,
``build/spittal_osc/handoff`` and ``build/spittal_osc_eco/handoff``, were
written with their power tables. s12 is the release run of 1.1.

Run s13 is the sign-off command's release bars on the ECO, on the build of
s12 in the same clone, beside DRC runs of further seeds::

    signoff run signoff/spittal_osc_eco.toml --release --out build/signoff/eco_release

(``make eco-signoff-release`` from c7db03a on). Its lines::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  slack        36 of 36 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 2245 s
    PASS  gatesim      24 of 24 items passed, 3455 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spittal_osc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every other check passing as in s12.

DRC windows
-----------

The sign-off DRC runs the deck on 74 of the die's 368 windows, drawn by its
seed. ``flow/eco_windows.py`` lists the windows of the final ECO layout that
hold a new cell, a released cell of another master or a wire of a net whose
route changed: 98, 33 of them with cells. ``flow/drc_coverage.py`` finds
which of them the runs drew:

- On the final layout (b51cc9c, the same GDS as s12's by SHA-256): the
  default seed of s11, s12 and s13 and seeds 2 to 20 drew 95 of the 98
  windows, 32 of the 33 with cells, with no marker. Seeds 2 to 5 ran after
  s11 and seeds 6 to 20 beside and after s12, all on the clone of s11,
  whose ECO GDS is that of s12, each by the sign-off command line of
  ``make eco-drc-seeds``; ``flow/drc_coverage.py`` then read all 20 runs,
  as ``make eco-drc-coverage`` does with ``ECO_DRC_SEEDS`` 2 to 20.
- On the layout of 69a7ffd, which has the same netlist change but other
  repair cells and routes: the default seed of f2 and seeds 2 to 7 drew 82
  of its 95 windows, 30 of its 33 with cells, with no marker.

So 3 windows of the final layout were not drawn by any run on it: column
5, row 3 and column 13, row 0, each with rerouted wires only, and column 8,
row 3 (x 79.8 to 89.8 um, y 29.0 to 38.6 um from the die's lower left), with
new cells and wires. Columns are 9.98 um wide and rows 9.65 um high. The sign-off
command's routing check (the technology LEF's rules, and opens and shorts on
every net) passed on the whole die.

Not run or not covered
----------------------

- An abandon after a frame's last entry (R12) and a read aimed at the late
  load edge of an underflowed last pixel (R14) are driven by no testbench
  run. The count's limit is shown only by the module's unit test.
- Mutant 14 of the ECO's draw survives the bench (29 of 30, 20 of 20 in
  control): it sets bit 1 of ``sat`` in the running count's clock-gate
  enable. That it only adds clock pulses that load the value already held,
  and so changes no output, now rests on the sequential equivalence proof of
  ``make eco-mutant-proof`` (Mutant 14, below), not on a run of the bench.

Mutant 14
---------

Mutant 14 sets bit 1 of ``sat`` to 1 in the OR of the running count's gate
enable at ``rtl/osc_sat_count.sv:27``, so that the gate opens on every
entry of an update frame. ``tests/cases/mutant_14_running_gate.patch``
writes the change on a copy of the patched module as
``|{sat[3:2], 1'b1, sat[0]}``. The design and the draw were not changed.

The proof shows that for every sequence of the module's inputs, and from
any state the two copies share before the first rising edge of ``clk``, the
mutated ``osc_sat_count`` gives the same ``count`` as the original at every
step and holds the same running count. ``count`` is the module's only
output and the change lies inside the module, so no output of the design
can differ. The running counts are compared as well, because a difference
there would reach ``count`` only at a frame's last entry, after any number
of steps, and without them the induction does not close (table below).

==================  ============================================================
Item                Setting
==================  ============================================================
Sources             the patched sources of ``make eco-src``
Reader              Yosys 0.69 with read_slang, both copies in one miter
Prover              SBY 0.68, mode prove, smtbmc with Yices 2.7.0
Depth               k-induction to depth 4, base case from the common start
Clock gate          the project's model of ICGx1_ASAP7_75t_L, under multiclock
Files               ``checks/mutant_proof/``, driver ``run.sh``
==================  ============================================================

The gate model is the simulation model of the kit cell that the bench
reads, a latch open while ``CLK`` is low whose output is ANDed with ``CLK``
into ``GCLK``. With sby's multiclock option each latch and each flop on a gated
clock becomes logic on the solver's steps, and ``clk``, ``test_mode`` and
every other input are free in every step. The enable may therefore change
while the latch is open, and the clock may stop or run at any pace. The
model has no delays: at a rising edge the flops take the data and the latch
holds the enable of the step before it, which takes setup and hold as met.
The sign-off timing checks cover those.

The check ran as::

    make eco-mutant-proof

and sby's result lines were::

    summary: engine_0 (smtbmc --keep-going yices) returned pass for basecase
    summary: engine_0 (smtbmc --keep-going yices) returned pass for induction
    summary: engine_0 did not produce any traces
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The target passes only when sby exits 0 with a proof by k-induction. The
proof took 1.1 s, and the whole make call 1.5 s.

The bad case, ``tests/cases/bad_sat_running_enable.patch``, drops
``frame_first`` from the same enable, so that a frame whose first entry has
no saturated subpixel keeps the last frame's running count.
``make eco-mutant-proof-bad`` requires a counterexample on ``count`` and
fails on a proof. It passed, with these lines of sby in 1.3 s::

    summary: engine_0 (smtbmc --keep-going yices) returned FAIL for basecase
    summary: counterexample trace [basecase]: proof/engine_0/trace0.vcd
    summary:   failed assertion osc_sat_count_miter.running_equal at osc_sat_count_miter.sv:58.5-58.64 step 1
    summary: counterexample trace [basecase]: proof/engine_0/trace1.vcd
    summary:   failed assertion osc_sat_count_miter.count_equal at osc_sat_count_miter.sv:57.5-57.58 step 3
    summary:   failed assertion osc_sat_count_miter.running_equal at osc_sat_count_miter.sv:58.5-58.64 step 3
    summary: counterexample trace [induction]: proof/engine_0/trace_induct.vcd
    summary:   failed assertion osc_sat_count_miter.running_equal at osc_sat_count_miter.sv:58.5-58.64
    DONE (FAIL, rc=2)

In ``trace1.vcd`` a first entry with no saturated subpixel restarts the
original's running count at 0 while the copy keeps 0xFBFFFF. At the next
rising edge, with ``test_mode`` high before it, both gates open and the
counts load 0x000001 and 0xFC0000.

The check was also seen to fail where it cannot prove:

========================================================  ==================  ============
Case                                                      sby                 make
========================================================  ==================  ============
yosys and sby off ``PATH``                                not started         fails
running counts not compared (copy of the check)           UNKNOWN, rc=4       fails
depth 400 with a 5 s time-out (copy of the check)         TIMEOUT, rc=8       fails
``eco-mutant-proof-bad`` given the mutant 14 patch        PASS, rc=0          fails
========================================================  ==================  ============

The two copies of the check lay outside the checkout and were run through
``ECO_PROOF_RUN``.
