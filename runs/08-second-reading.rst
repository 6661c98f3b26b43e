Second reading: cases R8 to R11, run r3 and sign-off s4
=======================================================

A second reading of the plan gave four cases (``doc/design_review.rst``,
R8 to R11). Each was first shown as a test or check on the design as it
stood, with the RTL of eb62e3c and the routed database of r2. All four held,
and the design was changed at the cause of each.

Tests on the old and the new design
-----------------------------------

The bench runs are those of commit c956e8e. The old RTL is that of eb62e3c,
built with the same bench in a scratch copy.

=====  ====================================  ==============================  =========================
Case   Test or check                         eb62e3c, r2                     Fixed RTL, r3
=====  ====================================  ==============================  =========================
R8     ``header_abort``                      fail: no abort, STATUS 0x25     pass: STATUS 0x27
R9     ``core_reset``, node part             fail: 192 words taken with      pass: 0 taken until
                                             ``plane_en`` 0, wrong gains     restart, 484 after
R9     ``extremes``, ``plane_en`` part       fail: 107 words taken           pass
R10    ``make check-reset-paths``            fail: outside=3322              pass: outside=0
R11    ``write_stall``, old-rule part        overflow, flagged (credit 752)  the same
R11    ``write_stall``, credit part          pass, 1,728 words               pass, 1,728 words
=====  ====================================  ==============================  =========================

The old RTL failed ``header_abort`` with these first lines::

    ERROR ... [header_abort]: no wr_abort interrupt after the header error
    ERROR ... [header_abort]: read of 0x000c gave 00000025, expected 00000027
    ERROR ... [header_abort]: firmware would keep the stream of the frame with the header error

It sent the 1,226 words of lines 0 to 2 and then nothing, with no flag. The
fixed RTL sends 1,181 of them, sets ``wr_abort``, sends no word in the next
update frame while the decoder is still stopped, and after ``DEC_RESTART``
sends all 3,283 words of a clean frame. The case's second failure, line 0
entries taken as owed ones after the restart, did not show with this
stimulus on the old RTL.

For R9 the old RTL raised ``node_rd_ready`` with ``plane_en`` at 0 and took
the rest of the old row, so every pixel from line 0 of the next frame had
the wrong gain and offset. The old rule of R11 (68 cycles low, 100 high, 68
low) breaks the new credit, and the buffer overflows in the second stall as
derived in ``doc/spec.rst`` (write stall tolerance). Both RTL versions flag
that overflow, so R11 changed the interface and the bench, not the RTL.

The reset path check times the reset ports with the clear and set arcs
enabled. On r2 the synchronizers' asynchronous clear let ``core_rst_n`` and
``fab_rst_n`` reach 3,322 endpoints past them::

    CHECK reset_paths FAIL outside=3322 outside=0

On r3 each port reaches only the first stage of its own synchronizer::

    CHECK reset_paths PASS outside=0 outside=0

The bad input ``tests/cases/bad_reset_paths.tcl`` gives the core
synchronizer's second stage a clear pin from the port, and the check fails
with ``outside=3037``.

Every flop now has a scan twin, so the four synchronizer flops joined the
chains. The sign-off configuration names ``u_core_rst.u_sync.sync_q2`` as
the synchronizer of the core reset state.

Run r3
------

Run r3 rebuilt the flow from synthesis to the hand-off views on the fixed
RTL (commit 4bfb7ee) in 8.5 minutes. Synthesis gave 65,124 cells and 21,276
registers. The flow's own reading after the ECO stage:

======================  ============  ============
Figure                  r2            r3
======================  ============  ============
setup, slow             +20.2 ps      +7.0 ps
hold, fast              +5.1 ps       +5.1 ps
core skew, slow (own)   54.0 ps       56.0 ps
router markers          0             0
antenna faults          0             0
cells                   72,938        72,218
utilization             56%           56%
======================  ============  ============

The worst setup path at slow runs from an emitter's ``pending_valid`` to the
write buffer's data input, through five hold buffers that the ECO stage put
in front of the macro for the fast corner.

A partial sign-off run on r3 (``--only`` every layout, logic and timing
group) passed all 19 groups it ran. The project's checks on the final
database of r3 passed: floorplan and scan rules at three stages, 99.7% of
flops gated, 6.9% SLVT, no unknown control output after reset, no reset path
past a synchronizer, core insertion 288.4 ps and skew 56.0 ps at slow, and
all chains shift.

Sign-off runs s4 and s5
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran end to end as one command on
commit 6856d4c. It rebuilt the flow from synthesis (the same database as r3,
72,218 cells), ran the sign-off command's whole run s4, the project's checks
and the power reports. s4 passed 27 checks and failed one::

    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL,
                 after: ERROR 5228.571 ns cycle 5551 [workload]: str_wr word 0 is
                 ba8f5b729b97c7c287cf1f6759066df1, expected 00000000000000000000000000015ac3

Every run failed the same way on both netlists: one extra word ahead of the
stream, holding the write data register's start state (all ones from the
all-ones start). With reset assertion synchronized, the core's flops run
for three edges after power-up before the reset reaches them, and a
``str_wr_valid`` that starts high offers a word in those edges. The bench
took it as a transfer, because its monitors ran from time 0. On the RTL,
which starts at zero, the runs passed. The bench now starts its port
monitors on the fourth core edge with the reset low (commit 928084b), and
the interface states that the ports mean nothing before the first reset.
The final netlist then passed ``workload``, ``idle`` and ``core_reset`` from
two random starts and from all ones in a scratch build.

The project's checks in the same command all passed (``CHECK`` lines as for
r3 above).

The sign-off command's whole run s5 then read the same build on commit
928084b, with ``--record``, and gave the verdict::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ================  ================  ==============
Figure                     s3 (r2)           s5 (r3)           Limit
=========================  ================  ================  ==============
setup slack, func SS       +27.0 ps          +22.0 ps          >= 0
hold slack, func FF        +4.0 ps           +3.2 ps           >= 0
setup slack, shift SS      +161.0 ps         +180.2 ps         >= 0
core clock arrival, SS     278.7 ps          269.6 ps          -
core clock skew            36.4 ps           37.2 ps           -
port registers from mean   21.6 ps           25.5 ps           30 ps
IR drop                    1.54% (10.8 mV)   1.54% (10.8 mV)   2%
utilization                55.8%             55.7%             -
power, workload run        61.4 mW           60.9 mW           -
=========================  ================  ================  ==============

The run wrote its figures to ``runs/signoff.csv``. Its notes are those of
s3: typical-only SRAM views, so paths through the macros, their power and
the IR drop are estimates; the DRC deck ran on 74 of 368 windows and left
53,096 markers in 12 rules that stock blocks break too; 1,152 of 64,714
compare points of the RTL check rest on 20,000 random cycles. Mutant 102
still survives. s5 took 47 minutes.

Power at three loads on r3 (w2)
-------------------------------

The power stage of the same ``make signoff`` did not give the ratios. The
project's gate-level run for activity passed ``idle`` on the final netlist
of r3, but ``workload`` and ``rate60`` failed on every output pixel by a few
percent, while the write stream, the status registers and the node
transfers matched::

    ERROR 3419.931 ns cycle 3631 [workload]: pix_out_data 8a954d24d000, expected 852512230000
          (pixel 0 of line 0, input 928647324020, stress 3000 32f7 35ed 38e1)

The sign-off command's gate-level runs of the same netlist passed (s5), so
the fault lay in the activity run. The kit's flop models hold their state
in a table, which the simulator compiled to an update at once rather than
at the end of the time step. In the generated schedule the aging-table
flops ``u_aging.write1`` and ``u_aging.enable1`` were updated before the
SRAM model ran, and the address and data nets after it, so each table write
took a new enable with an old address. Only the tables' read data, the
aging gains and the bus read data differed in activity before the first
pixel. A four-bit counter of kit flops behind a kit clock gate showed the
same early capture. ``$display`` probes in the netlist moved the schedule
and hid the fault. Why r2 passed was not checked.

The script that makes the activity run's cell models now writes each flop
table as a clocked process with a nonblocking update, and stops if a table
is left (seen once on a copy with a re-indented instance). ``make power``
on r3 then passed all three runs and gave, for the standard cells at TT with
the extracted parasitics (run w2, commit 6fcfb6d):

===============  ==========  =========  ===========  =========  ==========  ======
Load             Total (mW)  Internal   Switching    Leakage    Clock tree  Share
===============  ==========  =========  ===========  =========  ==========  ======
120 Hz, update   26.154      15.491     10.512       0.151      6.135       100%
60 Hz, update    13.962      8.205      5.602        0.156      3.704       53.4%
idle             1.381       0.581      0.613        0.186      1.193       5.3%
===============  ==========  =========  ===========  =========  ==========  ======

::

    CHECK power_ratios PASS idle=5.3%,rate60=53.4% idle<=15%,rate60<=58%

The idle report is the same as with the old models (1.381 mW), because no
SRAM is written at idle. The macros add 26.9 mW at every load. Run w1 used
the old models and passed its runs, so its figures stand as recorded. A
``POWER_DIR`` given on the make line does not move the reports, which
``flow/power.tcl`` always writes under the build folder.
