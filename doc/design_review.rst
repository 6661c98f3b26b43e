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
       requirement on the DMA. Overflow has a defined outcome.
     - Testbench run ``test=write_stall``: ready low for 68 cycles at the
       worst occupancy that its image reaches passes, and 600 cycles shows
       the overflow outcome. Its image reaches about 219 slots, not 226, so
       the 68 cycles are not shown at the plan's worst occupancy.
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
