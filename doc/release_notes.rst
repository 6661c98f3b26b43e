Release notes
=============

Spittal-OSC is released in four levels, and one ``make`` builds all of them
from the same tree. Release 1.0 is the slice ``spittal_osc`` at 1.0625 GHz.
Release 1.1 adds the ``STRESS_SAT`` register as an ECO on 1.0's released
layout. Release 1.2 is the 1,200 MHz grade ``spittal_osc_1200``, the function
of 1.1 built afresh in 1.0's footprint. Release 1.3 is the compact derivative
``spittal_osc_compact``, the function of 1.1 at 1.0625 GHz with two of the
codec's flop arrays in SRAM macros, on a smaller outline. Release 1.4 mends
two faults at the ports in all four levels and lays each of them out again.
Release 1.5 gives the write drain a queue that keeps the write credit and
lays the levels out again on new outlines. Release 1.6 closes the ECO of
release 1.1 on 1.5's layout and signs off all four levels in one run.
Each level has a release run, a ``make signoff`` on a fresh clone, and every
run named here is listed in ``runs/README.rst``.

Release 1.6: the ECO on release 1.5's layout
--------------------------------------------

Release 1.6 changes no RTL of any level. The ECO of release 1.1 on 1.5's
1.0 layout now keeps the stress update's released logic, and run s23, one
``make signoff`` on a clean clone of d2fb73c, signed off 1.0, the ECO, the
grade and the derivative. The layouts of 1.0, the grade and the derivative
are those of release 1.5.

What changed
~~~~~~~~~~~~

- ``flow/eco_graft.py`` builds the ECO's netlist from the patched netlist
  and 1.0's final netlist: the 64 ``u_upd.in_stress`` registers keep the
  released cone in front of them, cell for cell, and each ``u_upd.in_sat``
  flag loads the released net that computes its color's carry. The ECO
  removes 38 released cells (the register file's read data and the bridge's
  address decode), adds 377, resizes 13 to SLVT in place and moves none.
- The ECO stage hangs each new clock gate on the clock net of the nearest
  released gate that takes the same clock port through buffers alone, and
  repairs setup to 10 ps, below the released worst slack of 24.2 ps.
- The ECO's netlist is proved equal to the patched RTL in two steps: the
  patched netlist before the graft by the equivalence check, and the two
  exchanged cones by ``checks/cone_equal.py`` on every input value. Both run
  in ``make signoff``.
- ``signoff/spittal_osc_eco.toml`` lists the 38 removed cells as the frozen
  check's exceptions and gives the sign-off command the grafted netlist
  (``netlist/target.v``) as the ECO's synthesized netlist, since against
  synthesis' own netlist its equiv check left the 17 registers of color 0
  undecided (run s22). ``signoff/pending`` is empty.

Sign-off
~~~~~~~~

Run s23 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a clean clone of
d2fb73c beside the lock, with ``build/`` a link to an empty cache folder,
from 19:12 to 22:39 (207 minutes). The sign-off command gave SIGNOFF PASS for
``signoff/spittal_osc.toml`` (28 passed), ``signoff/spittal_osc_eco.toml``
(29 passed), ``signoff/spittal_osc_1200.toml`` (29 passed) and
``signoff/spittal_osc_compact.toml`` (29 passed), and every project check of the
four levels passed, the ECO's equivalence proof and cone check among them.
Setup at SS and hold at FF from the sign-off command: 1.0 +30.1 and +4.0 ps, the ECO
+26.9 and +4.0 ps, the grade +17.3 and +6.5 ps at 833.33 ps, the derivative +23.3 and +2.2 ps. The figures and what
was not run are in ``runs/16-eco-graft.rst``. The release bars were not run.

What stays open
~~~~~~~~~~~~~~~

- The ECO's equivalence proof covers its netlist before the ECO stage, not
  the stage's placement, repair, clock gates and scan, which the gate-level
  runs of the sign-off command simulate. A fault in the flags' wiring alone
  ends the equivalence check without an answer (exit 2), not with a
  counterexample.
- The count's flops take their clock earliest of all core registers
  (252.6 ps at SS) and the released flops of ``u_regs.g_inc[9]`` latest
  (320.6 ps), so the ECO's skew is 68.0 ps against 49.4 ps in 1.0, within
  the limit of 80 ps.
- The ECO's DRC windows were drawn with other seeds (``make eco-drc-seeds``)
  only on release 1.4's ECO layout.

Release 1.5: the write drain's queue
------------------------------------

Release 1.5 gives the encoder's write drain a queue of 32 words behind the
port register, so that a write DMA that keeps the credit of
``doc/interface.rst`` never overflows the write buffer, and lays the four
levels out again on outlines frozen anew for the queue. Its design files are
those of commit c03e454. Run s21 ran the sign-off command and every project
check of 1.0, the grade and the derivative on a fresh clone of c03e454 and
signed off those three. The ECO of release 1.1 misses setup on the new 1.0
layout and is not signed off in this release.

What changed
~~~~~~~~~~~~

- The drain reads the buffer in every port cycle that the writes and the
  header leave, into 32 words behind the port register, whatever
  ``str_wr_ready`` does. ``doc/spec.rst`` (write stall tolerance) derives the
  credit for it, and ``doc/interface.rst`` states it as a rule that holds on
  every legal stream. The fault runs ``credit_seven`` and ``credit_raw`` pass
  on the sources of every level and run in CI, with stalls started at 16
  phases and frames of 16 lines, and ``bad_fault_drain_queue`` fails them.
- The outlines are frozen again: 1.0 (and with it the ECO and the grade) a
  core of 235.278 x 156.6 um in a die of 38,556 um2 (limit 39,500 um2), the
  derivative a core of 223.02 x 148.77 um in a die of 34,804 um2 against a
  goal raised by the queue's outline to 34,950 um2.
- The least line blanking with the decoder off is 23 cycles, derived from
  the encoder's flush. Release 1.4 gave 21, which lines whose substreams all
  complete a word at the line's end can break (``doc/design_review.rst``,
  F4). ``blank_escapes`` checks it with in-step substreams.
- ``checks/grade_groups.tcl`` reports the paths from ``str_wr_ready`` to the
  queue's gates.

Sign-off
~~~~~~~~

Run s21 was the recipes of ``make signoff`` for 1.0, the grade and the
derivative, with ``SIGNOFF_ARGS=--record``, on a fresh clone of c03e454
beside the lock, with ``build/`` a link to an empty cache folder. The
sign-off command gave SIGNOFF PASS for ``signoff/spittal_osc.toml``
(28 passed), ``signoff/spittal_osc_1200.toml`` (29 passed) and
``signoff/spittal_osc_compact.toml`` (29 passed), and every project check of
the three levels passed. Setup at SS and hold at FF from the sign-off
command: 1.0 +30.1 and +4.0 ps, the grade +17.3 and +6.5 ps at
833.33 ps, the derivative +23.3 and +2.2 ps. The static drop is
1.63%, 1.83% and 1.61%. The figures and what was not run are in
``runs/15-drain-queue.rst``. The release bars were not run on 1.5.

An earlier run, s20, failed 1.0's rtl check alone, because the queue was
written as an indexed array that the check's reader took for a memory
cell. c03e454 keeps each entry in a register of its own.

What stays open
~~~~~~~~~~~~~~~

- The ECO of release 1.1 on the new 1.0 layout misses setup by 84.6 ps at SS
  with the flow's extraction (run n5), at the stress update's new stress,
  where the netlist change puts a new partial product and a load buffer in
  series before the released adder tree. The ECO stage keeps released cells
  in place and in their footprints, and its repair stalls. The sign-off
  command was not run on it. Release 1.4's ECO, on 1.4's layout, carries
  the fault of the write credit. Closed in release 1.6.
- No single ``make signoff`` has passed all four levels on one commit of
  1.5. s21 did not run the ECO. Closed in release 1.6 (run s23).
- The derivation of the credit rests on the writers' share of the port; the
  runs check it with the queue cut to 28 words passing and 24 failing, not
  with a proof.
- The open items of releases 1.0 to 1.4 hold.

Release 1.4: port faults
------------------------

Release 1.4 carries two mends of the RTL into every level. Its design files
are those of commit a67b22c. ``make signoff`` ran from a fresh clone of
a300050 as run s19 and signed off 1.0, the grade and the derivative, and the
ECO, mended in a67b22c, was signed off by run x3 on a working build whose 1.0
equals s19's. The commits after a300050 change only the ECO stage and its
sign-off configuration among the design files, and otherwise add the read
stream and blanking runs, bad cases, documents and records.

What changed
~~~~~~~~~~~~

- The encoder abandons the write stream with ``wr_abort`` when an entry would
  replace a segment delay entry that the emitters have not read. Before,
  entries that followed the previous line's within 15 cycles of blanking, or
  an underflow debt carried across a line end, were written over and the
  line went out wrong with no flag. The least line blanking is 23 cycles with
  the decoder off and 90 with it on (``doc/spec.rst``, geometry and rates).
- ``str_rd_ready``, ``node_rd_ready`` and ``str_wr_valid`` are gated with the
  synchronized core reset, so they fall on the edge that asserts it and no
  transfer completes on the third edge after ``core_rst_n`` falls.
- The 1.1 patch is rebased on the new top. The ECO stage moves the new loads
  of a released driver that gains four or more behind a new buffer, which
  closed setup on the new 1.0 layout (runs n1 and n2).
- ``doc/interface.rst`` and ``doc/spec.rst`` state the read stream's lead and
  rate, the least line blanking, the bridge's wait states and request edge,
  what a core reset does to accesses and ports, the bits outside the fields,
  ``STATUS.zone_row``, the underflow debt, the overrun, one rule for table
  writes during video and the update with the decoder off.
- ``tests/bench/spittal_osc_fault_tb.sv`` is a testbench of the same top with
  runs for the faults and the read stream and blanking rules, and bad cases
  in ``tests/cases``. ``make ci`` runs it on the sources of 1.0, 1.1 and the
  derivative.
- The flow's hold margin comment gives the reason that runs measured.

Sign-off
~~~~~~~~

Run s19 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of
a300050 beside the lock, with ``build/`` a link to an empty cache folder, in
170 minutes. The sign-off command gave SIGNOFF PASS for
``signoff/spittal_osc.toml`` (28 passed), ``signoff/spittal_osc_1200.toml``
(29) and ``signoff/spittal_osc_compact.toml`` (29). The ECO failed one
check, ``electrical``: the netlist change had removed the port buffers of
``ahb_haddr[14]`` and ``ahb_haddr[15]`` with the last of their released
loads. The ECO stage of a67b22c puts such a buffer back on its own site, and
run x3, ``make eco-signoff-run`` with ``--record`` and the ECO's project
checks on that stage's database, gave SIGNOFF PASS (29 passed).

Every project check of the four levels passed (46 in all). Setup at SS and
hold at FF from the sign-off command: 1.0 +25.9 and +2.9 ps, the ECO +12.0
and +2.9 ps, the grade +21.3 and +4.9 ps at 833.33 ps, the derivative +22.5
and +3.3 ps. The static drop is 1.54%, 1.54%, 1.73% and 1.69%. The grade's
port registers now lie within 16.9 ps of the mean clock arrival. The
figures, the mutants that survive and what was not run are in
``runs/14-port-faults.rst``. The release bars were not run on 1.4.

What stays open
~~~~~~~~~~~~~~~

- The read lead of 29 cycles is the worst case of the content that the runs
  built, not a proven bound. The least blanking with the decoder off,
  23 cycles, is derived from the encoder's flush (``doc/spec.rst``, encoder)
  and checked by ``blank_escapes`` with in-step substreams.
- On every level the sign-off mutants check leaves the reset gate of
  ``node_rd_ready`` alive, since the locked testbench never resets the core
  while the node DMA offers a word. The fault bench's ``reset_ports`` run
  and its bad case cover it. Release 1.1's mutant 14 survives on the other
  three levels as before, covered by its proof.
- No single ``make signoff`` passed all four levels on one commit of 1.4.
- The open items of releases 1.0 to 1.3 hold, but for the grade's port
  registers, which now lie within 30 ps of the mean.

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 is the derivative ``spittal_osc_compact``: the function of release
1.1 exactly, ``STRESS_SAT`` included, at the slice's own 941.18 ps, with the
encoder's segment delay and the decoder's stress FIFO each in three
``fakeram_32x46`` macros of the kit instead of flop arrays with wide read
multiplexers, on a die of 217.134 x 146.07 um (31,717 um2) against 1.0's
35,452 um2. Its ports, and the edge and order of every pin, are those of
release 1.0.Its RTL was frozen at commit 656376b, and its design files are those of
commit 6d380e4, on which ``make signoff`` ran from a fresh clone as run s18
and rebuilt and signed off all four levels. The later commits add run
records, documents, and a prerequisite that has the derivative's sign-off
targets build 1.0's final layout first when they run alone (e4af354).

What changed
~~~~~~~~~~~~

- The RTL is release 1.1's with one more patch, ``compact/derivative.patch``
  (commit 656376b, the RTL freeze): the new modules ``osc_seg_delay``,
  ``osc_stress_fifo`` and the macro wrapper ``osc_sram_32x46``, the encoder
  and decoder changed to use them, the macro's model for simulation, and a
  unit test of each buffer against the 1.1 flop array with seven bad cases in
  ``tests/cases``. The locked testbench passes unchanged on it.
- A macro word holds two pixels, so one single-port access a cycle carries
  a write and a read of one pixel a cycle. Each buffer writes a pair through
  a staging register for the even pixel. The segment delay reads the next
  word into a 128-bit ahead register, and the FIFO keeps its ports, counters,
  reservation and 32 pixels ahead, with a read-ahead of four pixel slots
  behind its head. The latency stays 12 cycles (``doc/spec.rst``, Compact
  derivative).
- The plan of the derivative is a section of ``doc/spec.rst``, and its review
  is C1 to C8 of ``doc/design_review.rst``. The review came back before the
  first layout run k1.
- The flow's scripts serve the derivative through variables (``LEVEL_MACROS``,
  the core size, pins scaled from 1.0's floorplan, a hold margin of 6 ps from
  a correlation of the flow's extraction with sign-off's), listed in
  ``tools/README.rst``. The shift constraints now derate every SRAM view, as
  the func constraints do (8925c01), which leaves 1.0, the ECO and the grade
  byte for byte as in s15 (run v2).
- ``signoff/spittal_osc_compact.toml`` includes the derivative's locked
  limits, sets the goal of a die of at most 31,900 um2 and holds 1.0's ports
  and pin order by its ``[frozen]`` table.
- The hand-off views are in ``build/spittal_osc_compact/handoff``, with the
  same names as 1.0's. ``doc/integration.rst`` (Compact derivative) says what
  differs for the chip.
- ``make ci`` runs the derivative's function checks, unit tests and bad
  cases, its flow through global placement with the equivalence proof and
  the early checks beside the other levels (run i1, 22 minutes).

Sign-off
~~~~~~~~

Run s18 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of
6d380e4, with ``build/`` a link to an empty cache folder and the lock beside
the checkout, in 288 minutes. It rebuilt 1.0 and the ECO, whose final DEF
and GDS equal those of s15, the grade with the figures of s15, and the
derivative, whose netlists, layout and views equal those of run k3 by
SHA-256. The sign-off command gave SIGNOFF PASS for each configuration:

=====================================  ======
Configuration                          Passed
=====================================  ======
``signoff/spittal_osc.toml``           28
``signoff/spittal_osc_eco.toml``       29
``signoff/spittal_osc_1200.toml``      29
``signoff/spittal_osc_compact.toml``   29
=====================================  ======

All 46 project checks of the four levels passed, the grade's floorplan
check at all three stages included, so the fix of c6ec141 has now had a
full sign-off run. On the derivative: floorplan and scan rules at three
stages, gated flops 99.6%, SLVT 7.1%, reset X at RTL and on the netlist,
reset paths, the scan shift through all eight chains, the clock tree at SS
(insertion 267.7 ps, skew 51.0 ps) and FF, and the power ratios (5.4% idle,
53.5% at 60 Hz). The sign-off command read setup +27.0 ps at SS, hold
+3.97 ps at FF, a static drop of 1.69% at 74.2 mW and a die of 31,716.8 um2
against the goal of 31,900 um2. The ``runs/signoff.csv`` that s18 wrote
equals the committed one, whose derivative rows run k2 on 8925c01 had
written. The figures, the correlation that set the hold margin and the
sign-off notes are in ``runs/13-compact.rst``.

The release bars of the derivative (run b1) ran on the build of k3, whose
files equal those of s18. Beside the release run the kernel stopped them
three times for want of memory, and a slow fourth start was stopped with 16 passed. The
fifth, alone on the machine, gave SIGNOFF PASS with every release bar and
the record check.

The notes of s7 (Release 1.0, Sign-off) hold for the derivative, with its
own counts: the DRC deck drew 66 of the die's 330 windows, and 1,158 of
48,559 compare points of the RTL check rest on random cycles.

What stays open
~~~~~~~~~~~~~~~

- The locked testbench never makes a segment delay write wait behind a read
  (the pending register of ``osc_seg_delay``, lines 72, 86 and 87, is not
  covered in s18). The unit test drives the case and its bad cases fail it,
  but a fault there would pass the locked bench.
- The derivative's six macros have typical views only, like the nine of 1.0,
  so its macro paths, macro power and IR drop are estimates.
- Hold at the write buffer's pins is again the closest at FF: sign-off reads
  up to 3 ps less there than the flow, and the last repair keeps 6 ps.
- A bounded proof of the FIFO was run once outside the repository and is not
  kept, so the FIFO rests on its unit test and the testbench.
- The derivative has 63,682 cells as placed against the planned 50,000.
- The open items of 1.0 and 1.1 hold for the derivative as well.

Release 1.2: the 1,200 MHz grade
--------------------------------

Release 1.2 is the grade ``spittal_osc_1200``, the function of release 1.1
built afresh from synthesis to GDS at 833.33 ps. It keeps 1.0's outline,
ports, pins and pin order, so either grade fits the chip's floorplan
unchanged. Its design files are those of commit 8c400df, on which
``make signoff`` ran from a fresh clone as run s15 and rebuilt and signed off
all three levels. The later commits add the review's answers, run records and
documents.

What changed
~~~~~~~~~~~~

- The RTL, model and testbench are those of release 1.1, made by the same
  patch. Only the implementation is new.
- The grade's sign-off configuration ``signoff/spittal_osc_1200.toml``
  includes its locked limits (833.33 ps, 25 ps of setup uncertainty, the
  crossings bounded by 833 ps, the macro power scaled by the clock ratio) and
  holds 1.0's ports, pins, pin order and outline by its ``[frozen]`` table.
  Its ``[vars]`` give the period once, for the constraints of both modes, the
  flow and the design description that make writes.
- The flow's scripts serve all levels through variables. The grade differs
  from 1.0 in four settings, which ``tools/README.rst`` lists:

  - the period
  - synthesis at high effort
  - signal pins copied from 1.0's floorplan
  - 10 ps of hold kept in the last repair of the routed database

- The plan of the grade is a section of ``doc/spec.rst``, and its review is
  R17 to R25 of ``doc/design_review.rst``. The review came back after the
  first layout run g1 had reached its final database.
- ``make`` and ``make signoff`` still build 1.0 and the 1.1 ECO byte for byte
  as in s12 (runs v1 and s15, ``runs/12-grade-1200.rst``).
- The hand-off views are in ``build/spittal_osc_1200/handoff``, with the same
  names as 1.0's. ``doc/integration.rst`` (1,200 MHz grade) says what differs
  for the chip.

Sign-off
~~~~~~~~

Run s15 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of
8c400df, with ``build/`` a link to an empty cache folder and the lock beside
the checkout. It rebuilt 1.0 and the 1.1 ECO byte for byte as in s12 (22
netlists, layouts and views compared by SHA-256) and then the grade, in 213
minutes. The sign-off command gave SIGNOFF PASS for each configuration:

=================================  ======  ===============================
Configuration                      Passed  Frozen and lock checks
=================================  ======  ===============================
``signoff/spittal_osc.toml``       28      -
``signoff/spittal_osc_eco.toml``   29      -
``signoff/spittal_osc_1200.toml``  29      frozen 4 of 4, lock 3 of 3
=================================  ======  ===============================

Every project check passed on 1.0 and the ECO. On the grade every one passed
but the floorplan check of the placed layout, which stopped following chain 0
after eight inverters of a repair tree and called 2,267 flops unchained. The
chain is whole. The same check passed on the final layout, and the scan shift
passed on all eight chains. The check now follows 64 levels (commit c6ec141).
Run s17 ran the grade's project checks again on the build of s15 with that
fix, and every check passed, the floorplan rules at all three stages
included. The power ratios passed in s15 and were not run again. No
``make signoff`` has run on the commit of that fix.

Run s16 ran the sign-off command's release bars on the grade on the build of
s15. It gave SIGNOFF PASS with every release bar (30 passed) and the record
check 20 of 20.

What stays open
~~~~~~~~~~~~~~~

- The review of the grade's plan (R17 to R25) came back after the first
  layout run g1 had reached its final database, not before it.
- The one ``make signoff`` on one commit, s15, passed every project check of
  the grade but the floorplan check of its placed layout. That check failed on
  its own depth bound and passed on the same build after the fix (s17), and
  no ``make signoff`` has run on the commit of the fix.
- The grade's port registers lie up to 32.7 ps from the mean clock arrival at
  SS. That is over the 30 ps that 1.0's plan aimed at and within the sign-off
  bar of 41.7 ps.
- The grade starts at 53.5% utilization against 53%.
- Hold at the write buffer's pins rests on a 10 ps margin in the flow,
  because sign-off's extraction reads those pins up to 6 ps worse
  (``runs/12-grade-1200.rst``).

Release 1.1: the STRESS_SAT ECO
-------------------------------

Release 1.1 is commit bea3616, on which ``make signoff`` ran from a fresh
clone as run s12. Its design files are those of commit c5ac9a1. The commits
between add the DRC seed runs, the listing of their windows, a longer time-out
for the ECO's sign-off, run records, documents and a comment of the ECO's
configuration. The later commits add run records, documents, a make target
for the ECO's release bars and the list of its DRC seeds.

What changed
~~~~~~~~~~~~

- The new register ``STRESS_SAT`` (0x0028, read-only, reset 0) counts in
  bits [23:0] the subpixel updates of the last completed update frame whose
  stress plus increment exceeded 0xFFFF, and saturates at 0xFF_FFFF
  (``doc/interface.rst``). No port, pixel timing, latency, throughput or
  other register changed.
- The change is ``eco/stress_sat.patch`` (RTL, model, testbench), which make
  applies to a copy, and the ECO stage ``flow/functional_eco.tcl`` on 1.0's
  final database. The stage brought in 720 cells of the patched netlist and
  removed 334. It moved no released cell and closed timing with 339 repair
  cells and 101 released cells changed to SLVT in place.
- The 56 new flops are scan flops behind two new clock gates and their
  copies. They lengthen chain 4 from 2,986 to 3,042 flops.
- The ECO's own sign-off configuration holds 1.0's ports, pins, pin order,
  outline, placement and clock tree by its ``[frozen]`` table, with the
  removed cells and the new flops and gates listed as exceptions.
- The hand-off views are in ``build/spittal_osc_eco/handoff``, beside those
  of 1.0. ``doc/integration.rst`` (Release 1.1) says what changed for the
  chip.
- Release 1.1 leaves every file of 1.0 that make reads unchanged, so ``make``
  and ``make signoff`` still build 1.0 in ``build/spittal_osc`` first, with
  the same netlists, databases and views.

Sign-off
~~~~~~~~

Run s12 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of
bea3616, with ``build/`` a link to an empty cache folder. It rebuilt 1.0,
whose netlist, layout and views came out byte for byte as from 65c1c8a, and
then the ECO. It gave SIGNOFF PASS for ``signoff/spittal_osc.toml`` and for
``signoff/spittal_osc_eco.toml``, with every project check passing on both
databases, in 120 minutes (1.0's flow 7, the ECO's 5, then 54 minutes for
each level's sign-off). The ECO's figures equal those of s11, the ECO's half
of ``make signoff`` on a fresh clone of b51cc9c, and the ``runs/signoff.csv``
that s12 wrote equals the committed one. Run s13 ran the sign-off command's
release bars on the ECO on the build of s12 and gave SIGNOFF PASS with every
release bar, the record check 20 of 20.

The notes of s7 (Release 1.0, Sign-off) hold for both levels of s12, with two
differences on the ECO. The DRC deck drew other windows
(``runs/11-eco-1.1.rst``), and 1,154 of 64,882 compare points of the RTL check
rest on random cycles.

Closed with 1.1:

- the register with its model, testbench parts and unit test
- the ECO stage and its sign-off
- one ``make signoff`` of both levels on one commit (s12)
- a review of the change (R12 to R16 in ``doc/design_review.rst``)
- the repeat of s7 (run s9)
- releases named by commit
- step names in place of tool names in the top Makefile

What stays open
~~~~~~~~~~~~~~~

- The sign-off DRC, with its default seed and seeds 2 to 20, drew 95 of the
  98 windows of the final ECO layout that hold new cells or rerouted wires,
  and 32 of the 33 with new cells. All were clean. Three were drawn by none of
  them: column 5 row 3 and column 13 row 0 (rerouted wires only) and column 8
  row 3 (new cells and wires) (``runs/11-eco-1.1.rst``).
- An abandon after an update frame's last entry, which leaves that frame's
  count in ``STRESS_SAT``, is driven by no testbench run (R12), and neither is
  a read aimed at the late load edge of an underflowed last pixel (R14).
- The count's saturation at 0xFF_FFFF is shown by the module's unit test
  alone, since no frame of a short run reaches it.
- Mutant 14 of the ECO's draw survives the bench. It sets one bit of the
  running count's clock-gate enable. A sequential equivalence proof by
  k-induction (``make eco-mutant-proof``, ``runs/11-eco-1.1.rst``) shows that
  it changes no output of the count's module, with the clock gate's latch
  modelled and setup and hold taken as met.
- The open items of 1.0 hold for 1.1 as well.

Release 1.0
-----------

Release 1.0 is commit abbe722 for its design files and commit 65c1c8a for its
records. The RTL was frozen at commit eb62e3c and changed after it for three
findings of a second reading of the plan (``doc/design_review.rst``, R8 to
R10). The outline did not change.

Sign-off
~~~~~~~~

``make signoff`` ran on a fresh clone of abbe722 as run s7 and gave SIGNOFF
PASS with every project check passing. The sign-off command's release bars
ran on the same build as run s8 and gave SIGNOFF PASS with every release bar,
the record check included. Run s9 repeated s7 on a clean checkout of 65c1c8a
with an empty build folder. It gave SIGNOFF PASS in 60.7 minutes, every
project check passing with the same figures and the record check 20 of 20.
The lock check was not applicable, since no lock sat beside that checkout.
``runs/10-release.rst`` holds the command, its wall time, the verdict lines,
every project check's line, the power table and the release bars' verdict.

The sign-off command's notes of s7 say what it left out or estimated:

- The DRC deck ran on 74 of the die's 368 windows, and the SRAMs are black
  boxes taken as their LEF pins. 53,096 markers in 12 rules that stock
  blocks also break were not judged.
- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The RTL-to-netlist check is not a full proof. 1,152 of 64,714 compare
  points rest on 20,000 random cycles, it compared only with ``scan_en`` and
  ``test_mode`` at 0, and the scan outputs were not compared.
- The SRAM timing views are typical only, so paths through the macros, the
  macro power and the IR drop are estimates. The drop was computed with
  ideal supplies at the 117 feed points per rail of the package model.
- Activity for power comes from runs without cell delays, so glitch power
  is left out.
- The crossing check judges structure only. Gray coding, pulse widths and
  the stability of data are left to the testbench.

Hand-off views
~~~~~~~~~~~~~~

``make`` (and ``make signoff``) fills ``build/spittal_osc/handoff`` from the
committed files, and ``build/spittal_osc_eco/handoff`` and
``build/spittal_osc_1200/handoff`` with the same files of release 1.1 and of
the 1,200 MHz grade:

==============================  ================================================
File                            Contents
==============================  ================================================
``spittal_osc.gds``             layout, SRAMs as empty cells
``spittal_osc.lef``             abstract: outline, pins, M9 supply pins,
                                obstructions on M1 to M9
``spittal_osc.v``               routed netlist, without taps and fillers
``spittal_osc.slow.spef``       parasitics for SS
``spittal_osc.fast.spef``       parasitics for FF (the kit has one set of
                                extraction rules, so both are one extraction)
``spittal_osc.slow.lib``        timing model, SS 0.63 V 100 C, func mode
``spittal_osc.typ.lib``         timing model, TT 0.7 V 25 C, func mode
``spittal_osc.fast.lib``        timing model, FF 0.77 V 0 C, func mode
``spittal_osc.func.sdc``        constraints of the func mode
``spittal_osc.shift.sdc``       constraints of the scan shift mode
``spittal_osc.power.txt``       standard-cell power at TT at the three loads,
                                with the macro power as an estimate
==============================  ================================================

Each timing model is written in a session of its own corner, from the
constraints without the port drivers. ``doc/integration.rst`` says how the
chip takes these views.

What stays open
~~~~~~~~~~~~~~~

- The twelve testbench runs take 26 to 39 s in ``make bench``, depending on
  the machine's load, and 47 to 52 s by the sign-off command's own sum. That
  is over its aim of 40 s, which it notes. Most of it is the 465-line frame of
  ``tall`` that catches mutant 102 (the zone-row counter's restart after line
  239), about 23 s alone. No legal stimulus is shorter, because the effect
  first shows after line 463. On the final netlist each gate-level start of
  ``tall`` takes about 26 minutes (``runs/09-open-bench-items.rst``).
- The write credit of 448 holds at the worst occupancy of 226 slots in
  ``write_stall``, at the phase its image gives. At the phase that follows a
  shortened raw interval only a cycle model shows it, with no slot to spare
  (``runs/09-open-bench-items.rst``).
- The bench never drives a reset port within a clock edge's setup window,
  so R10 rests on the reset path check, not on simulation.
- Scan capture (``test_mode`` high, ``scan_en`` low) and the change of
  ``scan_en`` are not timed modes, so nothing is claimed for capture at
  speed.
- The SRAM views are typical only, so paths through the macros, their power
  and the IR drop are estimates. The IR drop also holds only for the package
  model of ``doc/spec.rst``.
- The block has 72,218 cells as placed against the planned 50,000
  (``doc/spec.rst``, Size), 72,945 in release 1.1 and 74,104 in the
  1,200 MHz grade.
