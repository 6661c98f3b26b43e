Pixels with idle cycles between them
====================================

Each unit of the pixel pipeline runs its clock while a pixel is in its
stages, from a flop that ORs the stage valid bits (``rtl/osc_aging.sv``,
``rtl/osc_planes.sv``, ``rtl/osc_apply.sv``). Only a pixel with an idle
cycle before it and at least two after it is alone in its stages, so only
such a pixel shows a term missing from that OR. The locked testbench's
pixel gaps hold back one pixel of a line until shortly before the line's
end (``drive_line`` in ``tb/spittal_osc_tb.sv``), so its gaps are long and
few. The fault run ``pixel_gaps`` in ``tests/bench/spittal_osc_fault_tb.sv``
gives the pipeline such pixels. No RTL changed.

Runs
----

=====  ========  ======================================================
Run    Commit    What it was
=====  ========  ======================================================
a1     d23f82e   ``make fault-bench`` on 1.0's sources, and
                 ``pixel_gaps`` alone on the sources of 1.1 (the ECO's
                 patched copy) and the derivative, on the working build
a2     e24589c   ``make fault-bench-bad``'s two new cases, and probes
                 with three other one-line changes to the unit clocks
i5     e24589c   ``.ci/run`` on a clean clone with an empty HOME
=====  ========  ======================================================

The run
-------

``pixel_gaps`` runs two update frames of two raw lines with the decoder
and the planes on (``CTRL`` 0x0F) and a write sink that is always ready.
Before each pixel but the first of a line come 0 to 3 idle cycles, drawn
from the frame's seed, the line and the column, and 90 cycles of blanking
follow each line. Every pixel is checked at ``pix_out_data`` against the
model, and every write word against the model's stream. It prints the
count of pixels with an idle cycle (or the blanking) before them and at
least two after them, and fails on its stimulus when there is none.

In a1, on the sources of 1.0, 1.1 and the derivative alike:

==================================  ==================================
Figure                              a1
==================================  ==================================
pixels checked at ``pix_out_data``  7,680
pixels alone in their stages        2,877 (``FIGURE isolated_pixels``)
write words matched                 3,908, both frames written whole
node words sent                     484
run time                            0.6 to 1.0 s
==================================  ==================================

The other eight fault runs passed on 1.0's sources in a1 as before.

Bad cases
---------

``make fault-bench-bad`` requires both of these to fail (a2):

- ``tests/cases/bad_aging_active_and.patch`` changes line 49 of
  ``rtl/osc_aging.sv`` from ``s0_valid | valid1 | valid2 | table_busy`` to
  ``s0_valid | valid1 & valid2 | table_busy``. After a lone pixel the
  aging unit's clock then stops before the gain stage takes it, and the
  pixel leaves with the aging gain of the pixel before it. ``pixel_gaps``
  fails at pixel 3 of line 0 (``pix_out_data 6f141b22500d, expected
  6fa3e7237009``) and reaches the error limit of 40.
- ``pixel_gaps`` with ``+gap_span=1`` (no gaps inside a line) fails on
  its stimulus: no pixel came with an idle cycle before it and two after
  it.

Probes
------

Three one-line changes of the same kind were run through ``pixel_gaps`` in
a2 and are not kept as cases:

=========================================  ====================================
Change                                     Outcome of ``pixel_gaps``
=========================================  ====================================
``osc_apply.sv``: ``|valid[9:0]`` to       fails: ``pix_out_valid`` high where
``|valid[8:0]``                            no pixel is due
``osc_planes.sv``: ``valid1 | valid2`` to  fails at pixel 3 of line 0 on
``valid1 & valid2``                        ``pix_out_data``
``osc_planes.sv``: ``valid2 | valid3`` to  passes
``valid2 & valid3``
=========================================  ====================================

The last change stops the planes unit's clock before stage 4 of a lone
pixel, whose registers hold the flags of a line's last pixel (``last4``,
``valid4``). Whether any port can show it was not worked out, and no run
of the project shows it; it is listed in the README's open items.

Time
----

``pixel_gaps`` takes about 1 s on each of the three sources. The bad case
adds one build of the fault testbench, about 80 s, to ``make ci``. In run
i5, ``.ci/run`` on a clean clone of e24589c with an empty HOME passed in
1,260 s, with ``pixel_gaps`` passing on the three sources and both bad
cases failing as they should.
