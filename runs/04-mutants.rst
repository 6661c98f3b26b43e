Mutant survivors
================

The first mutant run of the sign-off command caught every mutant but four.

========  =================================================  ================
Survivor  Change                                             Now
========  =================================================  ================
4         reset term of an increment-table clock gate        caught by
          stuck at 1 (``rtl/osc_regs.sv:511``)               ``core_reset``
91        node-row write no longer waits for a read of the   caught by
          bottom row (``rtl/osc_planes.sv:191``)             ``tall``
102       zone-row line counter restarts at 16 instead of    survives
          0 after line 239 (``rtl/osc_zone_stats.sv:86``)
103       offset slot select of a late line start            caught by
          (``rtl/osc_planes.sv:452``)                        ``tall``
========  =================================================  ================

``core_reset`` now reads back every increment-table and zone-weight word
after the reset. ``tall`` has a third frame in which node row 2 arrives one
word every 27 cycles from the first pixel of line 16, so it still loads
while line 17 reads it, and line 16 starts late with offsets that differ
between the node slots.

Survivor 102 first shows at the ports when zone row 1 ends after line 463
instead of 479. A 465-line frame with no blanking catches it
(``ZONE_INFO`` 0x00000302 against 0x00000201), but it costs about 19 s of
CPU, and all runs together must stay under 40 s. It is listed as a known
weakness. The mutant check passes with it: 30 of 30 mutants over all modules
and 19 of 20 in control logic.
