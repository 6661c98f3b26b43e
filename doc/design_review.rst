Design review
=============

The plan was reviewed once before design work, from the requirements and the
plan alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each finding below is carried into
the specification and is covered by a named testbench run or flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A coded chunk can hold runs of 32-bit escapes and stay under 512
       bits. After a request a context holds as little as 95 bits, three
       cycles of escapes, while eight requests in one pixel pair waited
       about 10 cycles. The stress FIFO ran dry at pixel 781 of such a line.
     - high
     - The next eight stream words are held in flops and refills take the
       buffer's port before DMA writes, so a request is served in the next
       cycle. The FIFO is 32 pixels deep. The slack at 33-bit codes and the
       stall budget of a line are derived in the specification, stress
       codec, decoder.
     - Testbench run ``test=escapes``: five-escape runs in all eight
       substreams at the same pixels, the read DMA with gaps and three
       all-raw lines, with no underflow.
   * - R2
     - A fabric reset drops a pending aging-table write. A status read in
       the first cycle after the reset raises a new request, and the late
       acknowledge of the old write answers it with wrong data. A short core
       reset gives the same mix-up the other way round.
     - high
     - Each request carries a sequence bit that the acknowledge echoes. The
       core copies address and data when it accepts and abandons an access
       whose request fell. The fabric side answers ERROR while it sees the
       core in reset, and resets have a minimum width of three fabric
       cycles.
     - Testbench runs ``test=core_reset`` and ``test=fabric_reset``: each
       reset alone in mid-traffic with a table write pending, then an access
       in the first cycle after the reset ends.
   * - R3
     - Port registers clocked as far leaves arrive 60 ps after the mean and
       lose that from the 470 ps north budget, outside the 30 ps rule for
       registers on port paths.
     - medium
     - Port registers on all four edges hang on branches balanced to the
       mean arrival, behind at most one gate. Far leaves are internal
       registers only.
     - The clock tree and final stages report every port register's
       arrival against the mean at the slow and fast corners, and sign-off's
       ``clocks`` check holds them to 30 ps (``runs/05-first-signoff.rst``:
       21.5 ps at SS, 15.7 ps at FF).
   * - R4
     - With one substream at 1 bit a sample holding the head slot and seven
       raw, 226 of 256 write slots are in use, and ``str_wr_ready`` low for
       about 69 cycles overflows the write buffer.
     - medium
     - The interface states a tolerance of 68 cycles at that occupancy as a
       requirement on the DMA. Overflow has a defined outcome. R11 later
       replaced the tolerance by a credit.
     - Testbench run ``test=write_stall``: ready low for 64 cycles at the
       worst occupancy that its first image reaches (about 219 slots)
       passes, and 600 cycles shows the overflow outcome. Its fourth part
       holds the credit at 226 slots (R11).
   * - R5
     - The 60 Hz share is ``0.5 + i / 2``, so an idle share of 15% gives
       57.5% against 58%. A unit gate held open through line blanking
       breaks it.
     - medium
     - The design aims at an idle share of 10% or less. Unit activity flags
       fall within a few cycles of the last pixel of a line or the last DMA
       word.
     - Power at the three loads on a routed netlist with the runs
       ``test=workload``, ``test=rate60`` and ``test=idle``: idle 5.8% and
       60 Hz 53.6% (``runs/07-power.rst``).
   * - R6
     - The plan counted synthesized cells before scan. Hold buffers, the
       clock tree and repair bring the placed count to 58k to 62k against
       the planned 50,000.
     - medium
     - The size is counted at the first synthesis and placement.
       ``INC_DEPTH`` is set within 8 to 32 to come nearest 50,000, and the
       planned size in the specification follows the measured figure.
     - Cell counts at the first synthesis and placement
       (``runs/01-first-placement.rst``): 66,469 and 70,001 at depth 16,
       then 64,574 synthesized at depth 8.
   * - R7
     - The finding said the kit ships a model of fakeram7_128x64.
     - none
     - Rejected. The kit's Verilog for it is an empty stub. The project
       keeps its own model, checked against the LEF and Liberty pins.
     - Sign-off check ``macros`` compares the model's pins with the LEF
       and Liberty.

Second reading
--------------

A second reading of the plan, after the first sign-off, worked four more cases
through it. Each was first run as a test or check on the design as it then
stood (RTL at eb62e3c, layout r2), and all four held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - A header error in an update frame stops the decoder, so the pixels
       that follow underflow and their late entries never reach the
       encoder. The write stream ends near the bad line with no flag that
       marks it bad, and firmware could adopt it and lose the rest of the
       frame's history.
     - high
     - While the decoder is stopped in an update frame the encoder abandons
       the stream as on an overflow, and ``STATUS[1]`` is now ``wr_abort``
       for both causes. An update frame that starts while the decoder is
       stopped is abandoned at once. ``DEC_RESTART`` clears the owed
       entries, and the abort clears the partial line.
     - Testbench run ``test=header_abort``: a line 3 header that says line 5 in an
       8-line update frame, then an update frame with the decoder stopped,
       then ``DEC_RESTART`` and a clean update frame. On eb62e3c it failed
       (1,226 words of lines 0 to 2 sent, ``STATUS`` 0x25, no abort); it
       passes after the fix (``STATUS`` 0x27, 1,181 words, the stopped
       frame sends none, the clean frame all 3,283). A second part raises
       the header error with at least 40 entries owed and restarts at the
       next frame, which decodes line 0 in full. The bad inputs
       ``tests/cases/bad_abort_encoder.patch`` and
       ``bad_restart_debt.patch`` fail the run (``make bench-bad``).
   * - R9
     - A core reset while the node DMA is in mid-row leaves the DMA offering
       the rest of the old row, while the loader starts again at row 0. A
       node word has no marker, so every later frame takes its gains and
       offsets from the wrong nodes, with no error flagged.
     - high
     - The loader takes nothing while ``CTRL.plane_en`` is 0, which is its
       reset value, and empties its rows. Firmware restarts the node DMA at
       row 0 and then sets ``plane_en`` in vertical blanking. The interface
       states the sequence.
     - Second parts of the testbench runs ``test=core_reset`` (core reset with 50
       of 121 words of a row taken and the node DMA left running) and
       ``test=extremes`` (``plane_en`` cleared with the DMA stopped in mid-row).
       On eb62e3c both failed with ``node_rd_ready`` high while
       ``plane_en`` was 0 and gains and offsets wrong from line 0. Both
       pass after the fix.
   * - R10
     - The reset synchronizers asserted their output asynchronously, and
       every flop behind them takes reset through its D input. An
       assertion near a clock edge could leave port flops metastable and
       reset some control flops a cycle before others. No timing check saw
       it, because the path from the port through the flop's clear pin is
       not timed by default.
     - high
     - Both edges of each reset are taken by a two-flop synchronizer of its
       own domain, so the internal reset comes from a clock edge and is
       timed as an ordinary path. The scan bypass is unchanged.
     - Own check ``make check-reset-paths``: with timing through clear and
       set pins switched on, a reset port may reach only its own
       synchronizer's first stage. On r2 it found 3,322 endpoints past the
       synchronizers. It fails on ``tests/cases/bad_reset_paths.tcl``.
   * - R11
     - The write-stall limit of 68 cycles covers a single stall. After it
       the drain gains only 2/16 of a slot a cycle on the raw writers, so a
       second 68-cycle stall 100 cycles later overflows the buffer although
       the DMA kept to the stated limit.
     - medium
     - The interface holds ``str_wr_ready`` to a credit that rises by 7 in
       each cycle low and falls by 2 in each cycle high, with a ceiling of
       448, derived in the specification (stress codec, encoder) from the
       clusters in which the raw substreams reserve their slots. The first
       ceiling of 476 came from the average rate and overflowed at 226 slots.
     - Second to fourth parts of the testbench run ``test=write_stall``: 68
       low, 100 high and 68 low from the worst word, then a DMA that stalls
       as far as the credit lets it, 64 cycles at the worst word, at about
       219 slots and at the derived worst case of 226. The first overflows,
       with a credit of 752, and is flagged. The others send all 1,728 and
       1,730 words (``runs/09-open-bench-items.rst``). Whole frames of raw
       lines needed the drain queue of F1 below.

Release 1.1 change
------------------

The change of release 1.1 (``STRESS_SAT``, ``doc/spec.rst``, Release 1.1 ECO)
was reviewed the same way, from the requirements, the new parts of the plan
and the patch, by working cases through the RTL and through short simulations
of its own. Each finding stands below with what answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - Frame B's write DMA stalls from pixel 1,828 of its last line. The
       count loads at B's last entry and the stream is abandoned three
       cycles later; with the stall one pixel earlier the abandon comes
       first and the count stays A's. Both end with ``wr_abort``, and
       firmware cannot tell which frame the count belongs to.
     - low
     - No RTL change: the count loads with the frame's last entry, as the
       plan states. The interface now says that after ``wr_abort`` the
       count may be that frame's or the one before, and that firmware
       discards it with the stream.
     - Testbench run ``test=write_stall`` checks an abandon before the
       last entry (count kept). An abandon after it is not driven by any
       run.
   * - R13
     - The next frame's line 0 header is bad and the decoder reads it ahead
       at pixel 1,894 of an update frame's last line. The RTL abandons the
       stream and keeps the count; the reference model abandoned only at the
       next frame's first pixel, expected the count to load and 40 more words.
     - low
     - The model abandons at the decoder's read of the bad header, also when
       that read reaches into the next frame.
     - Testbench run ``test=header_abort``: a frame whose next frame's line 0
       header is bad and read ahead, with 38 planted saturations. The stream
       stops after 815 of 854 words and ``STRESS_SAT`` keeps the previous
       frame's 26, in the RTL and the model. The old model fails it.
   * - R14
     - The last pixel of a frame underflows. The count loads when its late
       entry reaches the encoder, about 160 cycles later than the interface's
       rule of five edges after the last pixel at ``pix_in``.
     - low
     - The interface gives both cases.
     - Testbench run ``test=underflow`` compares the count with the model
       after such frames. No read is aimed at the late load edge.
   * - R15
     - ``ID`` still reads 0x05C0_0100, so firmware cannot tell release 1.1
       from 1.0 by it.
     - low
     - No change: the release may change no other register. 0x0028 answers
       ERROR in 1.0 and OKAY in 1.1, which ``doc/integration.rst`` gives as
       the probe.
     - Testbench run ``test=firmware`` reads 0x0028 (OKAY, reset value 0,
       writes ignored) and 0x002C (ERROR).
   * - R16
     - The ECO script claimed that the new clock gates keep their flops
       within the released insertion delay and skew. Their flops are the
       latest leaves: 299.1 ps and 66.6 ps of skew at SS against 288.4 ps
       and 56.0 ps in 1.0.
     - low
     - The comment gives the figures. Both stay within the limits of
       350 ps and 80 ps.
     - Project check ``check-clock`` on the ECO database.

1,200 MHz grade
---------------

The plan of the 1,200 MHz grade (specification, 1,200 MHz grade) was
reviewed from the requirements, the grade's targets and the specification
alone. The grade's first layout run g1 was made while the plan was written
and had reached the final database before the review came back, so the
review judged a plan whose first layout already existed. Each finding is
answered in the specification. The figures given beside it are those of run
g3, the layout released for the grade, except where g1 is named. Timing
figures come from ``checks/grade_groups.tcl`` on the flow's extraction, and
those of the sign-off command from its slack check on g3, run t3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - With the write buffer's tap at the mean, no count of BUFx2 at a
       pin serves both corners. The select path into ``wd_in[33]`` has
       745.7 ps for 670.3 ps of logic, 75.4 ps for hold delay at SS, and
       the short path needs 41 ps at FF. Two buffers give 29 to 34 ps at
       FF and three cost 83 to 95 ps at SS. The address pins fall to
       -73.9 ps with the same gates.
     - high
     - The flow's hold repair places the delay, and each of the 138 input
       pins is reported on its own with its slack and the hold buffers in
       its fan-in. Sign-off's extraction reads the write buffer's pins
       worse at FF than the flow's, by about 6 ps on g1, where run s14
       missed hold by 0.8 ps at ``wd_in[100]`` that the flow had read at
       +5.1 ps. After that miss the last repair of the routed
       database keeps a hold margin of 10 ps for the grade (commit
       8c400df), against 5 ps before. The g1 figures stand here for that
       failure alone.
     - Run t3 on g3, +7.5 ps of hold at FF and +21.1 ps of setup at SS,
       with all 36 items passed. The per-pin table of g3 on the flow's
       extraction, 138 pins with setup at SS of +28.8 ps at worst, hold at
       FF of +10.5 ps at worst and 0 to 7 hold buffers in a pin's fan-in.
       Sign-off reads the same pins' hold 1.2 to 4.7 ps lower, +8.6 ps at
       worst.
   * - R18
     - The enables of ``u_enc.u_gate_queue0`` (from ``str_wr_ready``,
       +5.7 ps with the same gates) and of the decoder's ``word0`` gates
       (+20.5 ps) are checked at a gate clock that runs ahead of the mean
       by the tree below it. With 11.6 ps more tree they fall to -5.9 and
       +8.9 ps, and at the 350 ps limit to -55.9 and -41.1 ps.
     - high
     - No new flow rule. The flow sets no bound on the tree below a gate,
       and none is added, because the sign-off command's gating setup
       check at SS times each enable at the gate's own clock pin. Whatever
       tree is built below the gate is counted there, and a layout whose
       tree eats the slack fails sign-off. That check and the figures of
       the released layout hold the risk. The ``str_wr_ready`` budget
       gives the 82.4 ps of LVT gates on the path and the 15 ps that SLVT
       would give back.
     - At SS in g3 the enable of ``u_gate_queue0`` keeps +46.4 ps from
       ``str_wr_ready`` and the ``word0`` gates +96.4 to +131.4 ps, with
       56 to 81 ps of tree below the gates through one or two buffers.
       Run t3 reads +47.1 ps and +102.0 to +137.0 ps at these enables.
   * - R19
     - The read slacks of s7 rest on taps up to 15.5 ps early, which the
       target of 0 within 10 ps gives up. Stage 3 could fall from -69.9 to
       -95.4 ps and the node row reads from -44.1 to -69.6 ps. The read
       budget is 531.5 ps, not 531.7 ps, and its 14 ps of OCV grow to
       about 16.7 ps at the 350 ps limit.
     - high
     - No new flow rule. The flow aims each tap at the mean within 10 ps
       at the clock tree stage and bounds none after it. The read budgets
       are taken with the tap offset that the layout has, and the
       sign-off command's setup check at SS times each read with its tap
       where it lies, so a late tap that costs a read its slack fails
       sign-off. The budget of 531.5 ps and its OCV at the limit are
       stated, and an early tap is not a setting of the flow.
     - g3's taps at SS lie at -7.0 to +2.2 ps for the aging tables and
       -15.3 to -7.9 ps for the node rows, with the read buffer at
       -11.7 ps and the write buffer at -10.7 ps. Stage 3 keeps +39.8 ps
       and the node row reads +46.7 ps of setup at SS, and run t3 passes
       setup at SS.
   * - R20
     - Nothing showed that SLVT closes the groups. The probe has
       ``u_planes.plane_gain`` at -127 ps and -110 ps at high effort with
       11% SLVT already, the 18% gain applies only to gates not yet SLVT,
       stage 3 is +44.5 ps by the probe and -69.9 ps by the table, and no
       group had a placed figure.
     - high
     - Every group of the first table is held to setup of 0 or more after
       detailed placement with repair and at sign-off. The fallbacks are
       useful skew within 80 ps, then SLVT above 20%.
     - At SS the groups of g3 keep +29.9 to +109.5 ps after detailed
       placement (ideal clocks) and +21.7 to +54.7 ps at the final
       database, the worst being the zone luminance multiply and the plane
       interpolation, with 8.0% and 10.2% SLVT (specification, Timing
       budget). Run t3 gives +21.1 ps at SS. Neither fallback was needed.
   * - R21
     - The latency table's row "6, 7" gives +39.1 and -65.5 ps, while the
       text gives stages 7 and 8 +71.1 and +296.0 ps, and "lack 51 to
       66 ps" does not match the rows' 53.9 and 65.5 ps.
     - medium
     - Row 6 is stage 6 alone, and stages 7 and 8 have rows of their own.
       +71.1 and +296.0 ps are the grade's figures with the same gates
       (s7: +175.7 and +400.6 ps), so stage 7 stays out of the first
       table. The shortfall reads 54 to 66 ps.
     - The layout of s7 timed by the same script gives stage 7 +170.6 ps
       and stage 8 +394.5 ps at SS. g3 gives +104.3 and +235.4 ps.
   * - R22
     - The IR scaling starts from 21.42 mW of cell power while the power
       ratios use 29.37 mW at full load, and the parts of s7 add to
       60.85 mW, not 60.93 mW. At 29.37 mW the total is 74.02 mW and the
       drop 1.87% on VDD, with 0.13% to spare.
     - medium
     - The IR check's workload is named, the whole ``test=workload`` run.
       The 0.09 mW of SRAM pin switching that completes 60.93 mW is
       listed, the grade's total is 68.93 mW, and the full-load case
       (74.11 mW, 1.87% and 1.41%) is given beside it.
     - Arithmetic, and sign-off's power and IR checks on g3 (run t4),
       which passed with 68.96 mW in all and a static drop of 1.74%
       (12.2 mV) on the worst rail, against 2%. The release run s15 signed
       off the grade with the same drop, at 69.0 mW. On g1 the IR check
       read 1.74% (12.2 mV) on VDD and 1.31% (9.1 mV) on VSS at 68.4 mW
       (run s14). The figures are recorded in ``runs/12-grade-1200.rst``.
   * - R23
     - The start at 53.5% is not set against the 53% target, the scan area
       of the 1.1 flops has no basis, and the area is not taken from the
       high-effort netlist.
     - medium
     - The area is the grade's high-effort netlist after the scan swap
       (12,806.9 um2, 1,555.1 um2 of it for 21,332 flops) with the macros,
       and the floorplan check's tolerance of 1.5 points is stated.
     - The floorplan check on g3 in the release run s15 read the start at
       53.5% against 53% within 1.5 points, at global placement, detailed
       placement and the final database. It passed at the first and last
       stage. At detailed placement it failed on its own scan chain walk,
       which stopped after eight levels of buffers and inverters and called
       2,267 flops unchained. Commit c6ec141 raised that limit to 64 levels.
       Run s17 ran the grade's project checks again on the build of s15
       with that fix, and every one passed, the floorplan check at all
       three stages included. The power ratios passed in s15 and were not
       run again. No ``make signoff`` has run on c6ec141.
   * - R24
     - The write budget of 758.3 ps leaves out the 14 ps of clock OCV
       (744.3 ps), and hold until 58 ps after the macro clock leaves out
       about 9 ps of hold OCV at FF (67 ps).
     - low
     - Both corrected in the specification, Paths through the SRAMs.
     - Arithmetic only. The timed case is the write buffer of R17.
   * - R25
     - The AND2x2 delays of 22.0, 26.9 and 35.4 ps at SS and 12.8, 14.8
       and 18.1 ps at FF are at 2.88 fF, not 1.44 fF. 7.8% SLVT at
       synthesis does not match 3,197 of about 64,574 cells. LVT leakage
       should be about 1.2 nW a cell, and 13.3 nW under load has no basis.
     - low
     - The load now reads 2.88 fF. The other three stand with their basis
       given. 7.8% is 5,082 of the 65,115 cells of 1.0's released netlist,
       3,197 of which stayed SLVT to the end. 2.5 nW is over the 30,104
       LVT cells alone, and 1.2 nW counts the 37,162 RVT cells too.
       13.3 nW is w3's full-load run, 15.7 against 2.3 nW a cell.
     - The kit's SS and FF Liberty, whose AND2x2 gives 18.3, 22.4 and
       29.8 ps and 11.0, 12.6 and 15.6 ps at 1.44 fF. The cell-by-cell
       leakage of w3's idle and full-load runs.

Compact derivative
------------------

The plan of the compact derivative (specification, compact derivative) was
reviewed from the requirements, the derivative's targets and the
specification alone, after the buffers' RTL and unit tests were written and
before the derivative's first layout run. The table gives its findings, each
carried into the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan counted 1.345 pJ once a cycle for a clocked macro. The views
       charge it on each clock edge, rising and falling, so a cycle costs
       2.69 pJ. Release 1.0's nine ungated macros read 25.72 mW, which is
       9 x 2.69 pJ x 1.0625 GHz. A buffer moving a pixel every cycle draws
       8.57 mW, not 4.29 mW.
     - high
     - The plan counts 2.69 pJ for each cycle in which a macro is clocked
       and gives cells and macros at the three loads against release 1.1,
       with both ratios.
     - Power runs of the derivative at the three loads (``make
       compact-power``), macro group against 6 x 2.86 mW times the share
       of access cycles: run k3 read 43.86, 35.82 and 27.66 mW of macros
       against the plan's 44.1, 35.9 and 27.7 mW.
   * - C2
     - At the new total, about 72 mW with the macros' own power, the drop
       scaled from 1.1's 1.54% would read about 2.05% on a die of 215.5 um,
       because the ninth column of bumps needs a die of 216.0 um, and the
       outermost column moves to 20 um from the east edge beside the node
       rows.
     - high
     - The die is at least 216.0 um wide, so each rail keeps 27 bumps. The
       plan states the drop at the new total and the feed points a rail.
     - The floorplan stage's die (217.134 um) and bump count, and sign-off's
       IR check on the derivative: 1.69% on VDD and 1.32% on VSS at
       74.23 mW in run k2.
   * - C3
     - A 31,900 um2 die holds at most 10,377 um2 of cells after scan at 53%,
       3% above the estimate, and the plan did not state the bound.
     - medium
     - The bound is stated, and the synthesis probe sizes the outline
       before the floorplan.
     - Synthesis of the patch, 9,143 um2 of cells and 1,151 um2 of scan
       swap, and the floorplan stage's die of 31,717 um2.
   * - C4
     - A reset, ``DEC_RESTART`` or an abandoned frame in the cycle of a
       macro read let the read's data load an old pixel after the clear,
       and a record of written words kept over an abandon would let a new
       frame read the old word 0.
     - medium
     - Each clear cancels a read in flight with priority and resets the
       record of written words.
     - Unit tests ``make compact-unit`` (clears and resets at random
       cycles, compared cycle by cycle with the flop arrays) and the bad
       case ``bad_seg_delay_clear_keeps_ahead``.
   * - C5
     - The FIFO's port schedule was not stated. A read for an odd oldest
       pixel followed by a read of the next pair could leave a pair write
       waiting behind two reads.
     - medium
     - The pair write takes the port whenever it comes, and a read that
       meets it goes one cycle later. The four-pixel read-ahead covers that
       cycle, so the head never waits while 1.1's would have data.
     - Unit test of the FIFO against 1.1's logic in random traffic,
       including full and empty periods and pops every cycle, and the bad
       case ``bad_stress_fifo_write_dropped``.
   * - C6
     - The plan did not say which clock runs the FIFO's head and queue. On
       the decoder's unit clock the head would stop advancing after a header
       stop while stage 1 still pops.
     - medium
     - The head, the read-ahead and the macros run on gates of their own
       from the core clock. A segment delay read-ahead that waits for a
       word holds no clock.
     - Unit tests with the unit clock stopped at random, the testbench
       runs ``header_abort`` and ``underflow``, and the idle power run.
   * - C7
     - Wording: the gate count of the table, "a fifth of the cells" (14%),
       "word j read with its even pixel" (read one word ahead) and "read
       every cycle" (every second cycle).
     - low
     - Corrected in the specification.
     - Synthesis of the patch.
   * - C8
     - No flow rule produced or bounded the gated macro clock's lag of 20
       to 40 ps after the register mean, on which the hold plan rests.
     - low
     - Each buffer's gate is a sink of the register tree and drives its
       three macros, and the clock tree stage reports each macro's arrival
       against the mean.
     - The clock tree stage's report of the six macro clock pins, and
       sign-off's hold check at FF. In runs k1 to k3 the pins came 10.6 to
       22.2 ps before the register mean at the clock tree stage and 10.1
       to 20.0 ps before it after routing (SS and FF), not after it, and
       sign-off read
       +3.97 ps of hold at FF (k2).

Faults at the ports
-------------------

Simulation of the released function at its ports, with stimulus built from
the interface's rules rather than from the locked testbench, found three
faults that every level carried and one figure of the specification that
did not hold (F4). The port fault testbench
(``tests/bench/spittal_osc_fault_tb.sv``) has a run for each. The runs of F1
to F3 failed on the RTL of 9d512f5, and F1's still on 1.4's
(``runs/14-port-faults.rst``, ``runs/15-drain-queue.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A write DMA that keeps the credit overflows the write buffer on
       update frames whose lines run seven or eight substreams raw. With
       eight the drain's share of the single port equals the production
       rate, so a ready cycle gives nothing back until the blanking, and
       with seven the credit's long-run stall share spends the drain's
       whole spare share. The stream is abandoned with ``wr_abort``.
     - high
     - The drain reads the buffer in every free port cycle into a queue of
       32 words behind the port register, whatever ``str_wr_ready`` does,
       and the specification derives the credit for it (stress codec, write
       stall tolerance). The outline was frozen again for the queue's
       1,652 um2 (die 38,556 um2, limit 39,500).
     - Runs ``credit_seven`` and ``credit_raw``: 64 + 224 cycle stalls from
       16 phases, stalls at line ends and random stalls on frames of 2 and
       16 lines. They failed on 1.4's sources and pass on every level's.
       With the queue cut to 24 words the 16-line raw frames overflow, and
       the bad case ``bad_fault_drain_queue`` fails ``credit_raw``.
   * - F2
     - Entries that follow the previous line's within 15 cycles (short
       blanking with the decoder off, or an underflow debt carried across
       a line end) are written into the segment delay before the emitters
       have read the entries they replace. The line goes out wrong and
       ``wr_abort`` stays clear.
     - high
     - The encoder counts the entries written and not yet read, and an
       entry that would replace an unread one abandons the stream with
       ``wr_abort``.
     - Runs ``short_blank`` (0 to 20 cycles of blanking, abandoned up to
       15, written whole from 16) and ``line_debt`` (header of line 1 100
       to 330 cycles late), and the bad case
       ``bad_fault_overrun_ignored``.
   * - F3
     - ``str_rd_ready``, ``node_rd_ready`` and ``str_wr_valid`` take their
       reset value on the third edge after ``core_rst_n`` falls, so a
       transfer completes on that edge and its word is lost inside.
     - medium
     - The synchronized core reset gates the three outputs from the edge
       that asserts it.
     - Run ``reset_ports`` (six resets between edges in raw traffic) and
       the bad case ``bad_fault_port_reset_gate``.

   * - F4
     - The specification gave 21 cycles as the least line blanking with the
       decoder off, the most that sampled content needed. Lines whose eight
       substreams all complete a word with their last sample, after earlier
       lines leave the round robin at context 1, 2 or 3, abandon the stream
       at 21 and 22 cycles.
     - medium
     - The figure is derived from the flush sequence as 23 cycles
       (``doc/spec.rst``, encoder). The RTL is unchanged, since shorter
       blanking abandons the stream and never sends it wrong.
     - Run ``blank_escapes``: 16 frames of in-step lines after random lines,
       written whole at 23 cycles and four of them abandoned at 22.
