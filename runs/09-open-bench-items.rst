Open bench items: zone rows, worst write occupancy, abort and restart
=====================================================================

Four bench items were still open after the second reading. We worked them
on the RTL of 6e86b16, which did not change. The bench changes are commits
828cdc6 to cdff2d5. Two of the items are closed, one is closed at a cost in
run time, and one turned into a failing case. That case was closed later by
a lower write credit (write credit at the worst occupancy).

Zone-row count restart (mutant 102)
-----------------------------------

The mutant restarts the zone line count at 16 instead of 0 after line 239
(``rtl/osc_zone_stats.sv:86``). The count moves only on the first valid
pixel of a line and is only compared with 239, so the change shows first
when zone row 1 ends after line 463 instead of 479. A run therefore needs
one frame of at least 465 full lines, and no shorter legal stimulus exists.
Lines shorter than 1,920 pixels would reach it in a few thousand cycles, but
they are not video, so we did not use them.

The ``tall`` run now has a second part with one such frame. The decoder,
planes and update are off, ``comp_en`` is on, there is no line blanking, and
the 24 stored pixel lines repeat. The zone row 0 sums are read during the
frame and the row 1 sums after it. The run's watchdog is 1.2 ms of simulated
time instead of 400 us. The sign-off mutant run caught 102 in ``tall``::

    ERROR 962967.370 ns cycle 1022258 [tall]: read of 0x2020 gave 00000302, expected 00000201

The cost is what the frame's 893,000 cycles take in the simulator. In a
scratch run the same number of cycles with no pixels at all took as long as
the frame, so quieter stimulus does not help.

Worst write-buffer occupancy
----------------------------

The derived worst of 226 slots is the head word, the slow substream's next
word and 32 words of each of the seven raw substreams, reserved in the 496
cycles from the head word's request to its completion. The old image, with
R of even pixels as the slow substream, peaks at 219 because its head
window catches only 31 words of each raw substream. The window is nearly as
long either way, and only its phase against the raw words differs.

The new image makes W of odd pixels the slow substream. Its first 48
samples step down by one, two bits each, which moves its head window to the
phase that catches 32 words of every raw substream. Zone weights of 0 keep
the update from changing the image. The request rule then gives 226 slots
at pixel 1085, and the fourth part of ``write_stall`` reaches it with a free
sink::

    peak word 271 of 865 in line 0, about 226 slots in use, at pixel 1085
    FIGURE write_slots_peak 226

The figure comes from the request rule applied to the stream that the run
sends, because the bench cannot see the buffer.

The write credit does not hold at that occupancy. The run
``write_stall_worst`` holds ready low from the peak word as far as the
credit allows, and the buffer overflows at the end of the first 68-cycle
stall::

    ERROR 9657.384 ns cycle 10252 [write_stall_worst]: write stream abandoned within the credit
          (275 words sent, credit max 476, 68 low from the peak word)
    ERROR 13471.370 ns cycle 14301 [write_stall_worst]: read of 0x000c gave 00000022, expected 00000020

A scratch copy of the bench that read the encoder's slot count, only to
find the margin, gave one stall of up to 66 cycles from the peak word with
no overflow. At 67 cycles there were 254 slots in use when three raw
substreams asked for a slot in the same cycle. The derivation in the
specification (write stall tolerance) counts 7/16 of a slot a cycle on
average and keeps a margin of 4 units, a quarter of a slot. The seven raw
substreams run in phase and reserve their words in groups of up to four in
one cycle, so the count passes 256 before the average does.

This item is not closed. Either the credit on ``str_wr_ready`` must be
lowered or the design must gain margin, which is a change of the interface
or the RTL and was not made here. ``write_stall_worst`` is kept outside the
twelve sign-off runs, because a run that fails with no mutant on stops the
mutant check. It runs with ``make bench BENCH_TESTS=write_stall_worst``. The
sign-off runs show the 68-cycle stall and the credit at 219 slots only.

Write credit at the worst occupancy
-----------------------------------

The write credit came from the average rate of the raw substreams, 7/16 of a
slot a cycle. The encoder's request model reserves slots in clusters instead.
A raw substream asks for a slot every eight of its samples, the four even
substreams in one cycle and the three odd ones in the next, and the seven
words then hold the buffer port for 7 cycles. The cluster that comes just
after a stall is what overflows the buffer, because the drain restarts one
cycle after ready and reads only in the port's free cycles. The
specification (write stall tolerance) now counts clusters. Four clusters of
7 fit in the margin, so the credit is 448 units (64 cycles of 7), and it is
whole again after 224 ready cycles. The interface rule, R4 and R11 follow.
The RTL did not change.

In the bench, ``CreditLimit`` is 448 and the first stall of ``write_stall``
and the stall in ``header_abort`` are 64 cycles. The fourth part of
``write_stall`` now holds ready low from the peak word of the 226-slot image
as far as the credit allows. It takes the place of the pass over the same
image with a free sink and prints the same figure, so the run keeps its
length. ``write_stall_worst`` runs that part alone.

With the old credit, on the bench of 196bd2f::

    ERROR 9657.384 ns cycle 10252 [write_stall_worst]: write stream abandoned within the credit
          (275 words sent, credit max 476, 68 low from the peak word)

With the new one (``make bench``, commit 31b5c93)::

    stall_old_rule: STATUS 00000022, 67 words sent, word 66 on offer at the second stall,
          credit max 752 over 448, worst occupancy about 219 slots
    stall_credit: STATUS 00000020, 1728 words sent and matched, credit max 448, 64 low from
          the peak word, worst occupancy about 219 slots plus 448/16 from the stall
    stall_credit_worst: STATUS 00000020, 1730 words sent, credit max 448, 64 low from the
          peak word, worst occupancy about 226 slots plus 448/16 from the stall
    FIGURE write_slots_peak 226

The old-rule part still overflows and is flagged, in its second stall.

A scratch copy of the bench, not committed, read the encoder's slot count
(``slots_after`` plus the requests of the cycle) on the 226-slot image. It
shows the cluster of 4 and 3 every 16 cycles and 224 slots in use once the
head word is at the port. The credit sink was started 0 to 20 cycles after
the peak word:

========================  ==================  ==================
Start after peak word     credit 448          credit 476
========================  ==================  ==================
0 or 1 cycles             255, passes         overflows (258)
2 to 3 cycles             254, passes         overflows (258, 257)
4 to 20 cycles            251 to 254, passes  251 to 256, passes
========================  ==================  ==================

A single stall from the peak word with no credit sink gave 254 slots at 64
cycles, 256 at 66, and an overflow at 67, as the earlier probe found. A
cycle model of the clusters and the drain, written only for this and
checked against these numbers, puts the next cluster 2 cycles earlier when
the chunk flags shorten one interval to 14 cycles just after the head word.
It then reaches 256 slots at the credit of 448, with no slot to spare, and
overflows with a credit of 451. No bench image places the short interval there, so that
case is not simulated.

Run times from ``make bench`` before (196bd2f) and after (31b5c93) varied with
the machine's load (37.6 s and 25.6 s in all). Run back to back three times
on both builds, ``write_stall`` took 1.43 to 1.59 s before and 1.45 to 1.55 s
after, and ``header_abort`` 1.4 to 2.4 s on both.

The sign-off command's function checks (``--only bench,coverage,mutants``)
ran on 71eb815. All twelve runs passed, their own sum was 47 s (with the
same note past 40 s), and the figures were those already recorded, with
``bench_write_slots_peak`` at 226. Mutants were 30 of 30 in all modules and
20 of 20 in control logic, and lines and branches were covered at 98.5% and
96.9%. The gate-level runs were not run.

With the shorter stall in ``header_abort``, ``make bench-bad`` still fails
both patches with their own messages, the abort case 4 cycles earlier::

    ERROR 9216.057 ns cycle 9784 [header_abort]: str_wr word 1181 taken after the write stream was abandoned

Abort check on a bad encoder
----------------------------

``tests/cases/bad_abort_encoder.patch`` keeps the encoder's drain queue and
``str_wr_valid`` through the abort, so the queued words go on to the port
after the stream is abandoned. ``make bench-bad`` applies it to a copy of
the RTL under ``build/bench_bad/``, builds the bench there and runs
``header_abort``, which must fail with the check's own message::

    bad_abort_encoder: run header_abort failed as it should:
    ERROR 9219.825 ns cycle 9788 [header_abort]: str_wr word 1181 taken after the write stream was abandoned
    ERROR 9220.767 ns cycle 9789 [header_abort]: str_wr word 1182 taken after the write stream was abandoned

On the real RTL the run passes (``make bench``, commit cdff2d5)::

    header_abort: line 3 header error: STATUS 00000027, 1181 of 1226 words sent, 1180 before the
    interrupt at pixel 1908 of line 2, stream discarded; started stopped: STATUS 00000023, 0 words,
    stream discarded; after DEC_RESTART: 3283 of 3283 words, stream kept

Owed entries at a restart (R8, second part)
-------------------------------------------

The new part of ``header_abort`` starts line 2 of a four-line update frame
with the read DMA dry, so the line's first pixels underflow. The DMA
resumes at pixel 40 and the decoder then reads a header that says line 5,
with at least 40 entries owed. ``DEC_RESTART`` follows in the blanking, 200 cycles
before the next update frame, which must decode line 0 in full and send its
whole stream. The part passes on the current RTL::

    owed_restart: 40 entries owed when the DMA resumed in line 2, STATUS 00000027;
    after DEC_RESTART 1404 of 1404 words

``tests/cases/bad_restart_debt.patch`` leaves the owed count uncleared by
``DEC_RESTART``. With it, ``make bench-bad`` runs the part alone
(``owed_restart``), and line 0 after the restart comes out wrong from pixel 0 on::

    bad_restart_debt: run owed_restart failed as it should:
    ERROR 12883.263 ns cycle 13677 [owed_restart]: pix_out_data 6cc4221ea000, expected 8774de237000
          (pixel 0 of line 0, input 94662532d002, stress 3004 32fe 360f 38fb)

The same patch also fails the first part of ``header_abort``, at pixel 0 of
line 0 after its restart. That case had entries owed at its restart as well,
and the owed count is cleared by ``DEC_RESTART`` in ``osc_stress_upd``,
unchanged since eb62e3c. The second failure of R8 could not show on either
RTL, which is why it never did.

Run times and mutants
---------------------

Run times are from ``make bench`` on the same machine a minute apart, before
(6e86b16) and after (cdff2d5). Readings of one run vary by up to 20%.

==============  ==========  ==========
Run             6e86b16     cdff2d5
==============  ==========  ==========
workload        0.6 s       0.6 s
rate60          0.8 s       0.9 s
idle            0.3 s       0.4 s
escapes         0.5 s       0.6 s
write_stall     1.8 s       2.3 s
firmware        0.7 s       0.7 s
extremes        1.7 s       1.4 s
underflow       1.3 s       1.4 s
core_reset      1.1 s       1.1 s
fabric_reset    0.6 s       0.6 s
tall            4.0 s       26.9 s
header_abort    1.6 s       2.2 s
all twelve      15.0 s      39.1 s
==============  ==========  ==========

The sign-off command's function checks (``--only bench,coverage,mutants``)
ran on both trees:

==========================  ====================  ====================
Figure                      6e86b16               cdff2d5
==========================  ====================  ====================
runs in all (its own sum)   20.1 s                49.7 s
mutants, all modules        30 of 30              30 of 30
mutants, control logic      19 of 20 (102 lives)  20 of 20
lines, branches covered     98.3%, 96.7%          98.5%, 96.9%
==========================  ====================  ====================

Only mutant 102 changed its verdict, and the draw was the same. The
sign-off configuration and the locked limits give no bench time. The 40 s
is the sign-off command's own aim for its bench check, and past it the
command now notes::

    note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

``design.json`` carries ``"seconds": 15`` for the bench, a key that the
sign-off documentation does not explain.

Not checked
-----------

- The gate-level runs of the sign-off command were not run. ``tall`` now
  simulates about 1 ms, so each of its eight gate-level runs will take far
  longer than before.
- ``write_stall_worst`` failed with the credit of 476 and passes with 448.
  The phase after a shortened raw interval rests on the cycle model only.
- The margin of 66 cycles comes from a scratch probe inside the design, not
  from a committed check.
