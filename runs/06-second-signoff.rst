Second routed design and sign-off
=================================

Run r2 (commit b042281) rebuilt the flow from synthesis to the hand-off views
in 6.5 minutes with the reset bypass kept apart from its synchronizer, the
crossings listed and the scan chain ends' polarity kept. The flow's own
reading after the ECO stage: setup +20.2 ps at slow and +256.3 ps at fast,
hold +20.6 ps and +5.1 ps, no router markers, no antenna faults, 72,938 cells
at 56% utilization.

A sign-off run on r2 (s2) failed one item that s1 had passed::

    FAIL  slack        41 of 42 items passed
            fail setup/shift/SS: -0.12507 ns (at least 0), core_rst_n to
                 u_pix_in.frame_count[11]$_DFFE_PP_/D; 292 of 43557 endpoints miss

In shift mode the reset synchronizers pass ``core_rst_n`` straight to every
flop, and the 941 ps bound on the reset ports then covers the whole reset
tree from the port. s1 had met this item with the merged gate.
The tester holds both resets inactive while it shifts, so shift mode now
takes them as constant by case analysis (commit 0ce0c55), and reset
assertion and release stay timed in func mode. s2 was stopped there.

The next whole run (s3) read the same r2 database with that constraint and
gave the verdict::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ================  ==============
Figure (s3)                Value             Limit
=========================  ================  ==============
setup slack, func SS       +27.0 ps          >= 0
hold slack, func FF        +4.0 ps           >= 0
setup slack, shift SS      +161.0 ps         >= 0
core clock arrival, SS     278.7 ps          -
core clock skew            36.4 ps           -
port registers from mean   21.6 ps           30 ps
clock pin slew, TT         39.7 ps           60 ps
IR drop                    1.54% (10.8 mV)   2%
utilization                55.8%             -
power, workload run        61.4 mW           -
die area                   35,452 um2        35,500 um2
=========================  ================  ==============

The run wrote its figures to ``runs/signoff.csv``. Its notes: the SRAM views
are typical only, so paths through the macros, their power and the IR drop
are estimates; the DRC deck ran on 74 of the die's 368 windows and left
52,113 markers in 15 rules that stock blocks break too; 1,161 of 64,711
compare points of the RTL check rest on 20,000 random cycles; the scan
chains are not traced by the command.

The project's own checks on r2: floorplan and scan rules pass at global
placement, detailed placement and the final database; 99.7% of flops gated;
7.9% SLVT; no unknown control output after reset on the RTL and on the final
netlist; core insertion 301.0 ps and skew 54.0 ps at slow with the final
parasitics; all eight chains shift at their listed lengths and polarity.
``make signoff`` as one command was not run end to end: the sign-off command
and these checks ran on the same build one after another.
