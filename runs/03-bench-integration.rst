Testbench integration faults
============================

The top-level testbench found two RTL faults when it first ran against the
integrated design.

Zone sum file after a core reset. In ``test=core_reset`` a read of
``ZONE_INFO`` at 10,423 ns gave 0x00000200 where the model expected
0x00000100. A core reset returns the zone toggle to 0, and the bridge took
that change for a completed zone row. The bridge now takes a toggle change
one cycle after its synchronized view of the core reset and never while it
sees the core in reset. The run passes.

Pixel gaps across a line end. In ``test=extremes``, with ``pix_in_valid``
low at times in the middle of a line, pixel 0 of line 1 came out as
0x000019fff004 instead of 0x002fff1e601b at cycle 8,762, ``STATUS`` read 0x28
(``node_late`` set although both rows were loaded), and the first pixels and
the write stream of the next line were wrong. Lines with no blanking also
set ``node_late``. The planes unit was reworked before its first commit: a
line end is taken from the pixel at x = 1919, and a fourth node slot reads
the next line's first nodes during the last 16 pixels of a line. The run
passes, including three lines with no blanking.
