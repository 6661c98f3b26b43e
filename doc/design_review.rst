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
       1,730 words (``runs/09-open-bench-items.rst``).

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
