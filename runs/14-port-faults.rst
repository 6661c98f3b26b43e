Release 1.4: the port faults
============================

Simulation of the released function at its ports, with stimulus built from
the interface's rules, found three faults that every level carried
(``doc/design_review.rst``, F1 to F3). Two are mended in the RTL of 1.0 and
so in every level, which were all laid out again. The third, the write
credit on raw lines, stays open. A port fault testbench,
``tests/bench/spittal_osc_fault_tb.sv``, holds a run for each case, and the
documents' read stream and blanking rules got runs of their own.

Runs
----

=====  ========  ======================================================
Run    Commit    What it was
=====  ========  ======================================================
d1     9d512f5   the fault runs on the RTL of release 1.3
p4     (work)    probe: a 32-word drain FIFO in the encoder, locked
                 testbench and synthesis
d2     c2d1580   the fault runs on the mended RTL, on 1.0's, 1.1's and
                 the derivative's sources, with the bad cases
n1     c6e0fb8   the four levels' flows to GDS on the working build
n2     a300050   the ECO stage again, with the released drivers'
                 new loads behind buffers
x1     a300050   ``make signoff-run`` of 1.0 on the working build, and
                 the project checks of all four levels on it
d3     4ce93b7   the read lead, read rate and encoder blanking runs
                 with their bad inputs
s19    a300050   release run: ``make -j3 signoff`` of all four levels
                 on a clean clone
i2     785f566   ``.ci/run`` on a clean clone with an empty HOME
n3     a67b22c   the ECO stage again, with the removed port buffers put
                 back
x2     a67b22c   the sign-off command's frozen, electrical, slack and
                 clocks checks on n3
x3     a67b22c   ``make eco-signoff-run`` and the ECO's project checks,
                 power runs and hand-off on n3, after s19
=====  ========  ======================================================

The faults before and after
---------------------------

Each run ends in ``BENCH PASS`` or ``BENCH FAIL`` with its first error. On
the RTL of release 1.3 (d1) every run failed, and on the mended RTL (d2)
all but the two credit runs pass:

==============  =============================================  ===========================
Run             9d512f5 (d1)                                   c2d1580 (d2)
==============  =============================================  ===========================
credit_seven    ``wr_abort`` after 394 of line 0's 864 words,  the same (open)
                second update frame, credit at most 448
credit_raw      ``wr_abort`` after 727 of line 0's 977 words,  the same (open)
                first update frame
line_debt       header 150 to 330 cycles late: 402 of 1,247    written whole at 100,
                words wrong from word 1 of line 2, no          abandoned with ``wr_abort``
                ``wr_abort``                                   from 150, no word wrong
short_blank     0 to 15 cycles of blanking: line 1 wrong from  abandoned up to 15, whole
                word 1, no flag                                from 16
reset_ports     a transfer at the third edge on ``str_rd``     no transfer from the
                or ``str_wr`` in all six resets, and on        third edge on
                ``node_rd`` in one
==============  =============================================  ===========================

The credit runs hold ``str_wr_ready`` to the credit in three patterns: 64
cycles low each time the count is back at 0 and then 224 high, one 64-cycle
stall at each line end, and random stalls that keep the count at or under
448. The bench fails the run if the count passes 448, and a 65-cycle stall
was seen to fail it. The cycling pattern overflows the buffer, the other two
do not. The abort counts differ from the 592 and 1,007 words that first
showed the fault, since they depend on where the pattern falls in each frame.

The bad cases (``make fault-bench-bad``) undo one mend each on a copy of the
RTL: without the overrun abort ``short_blank``, ``line_debt`` and
``blank_escapes`` fail on wrong words with ``wr_abort`` clear, and without
the reset gate, of all three ports or of ``node_rd_ready`` alone,
``reset_ports`` fails on a transfer at the third edge. The same runs pass on
the sources of 1.1 and of the derivative (``make eco-fault-bench``,
``make compact-fault-bench``), and the locked testbench passes on all three.

Close lines
~~~~~~~~~~~

The encoder now counts the entries written into the segment delay and not
yet read, and an entry that would replace an unread one abandons the stream.
The count is exact: in ``short_blank`` 15 cycles of blanking abandon the
stream and 16 write it whole, and no run saw a wrong word with ``wr_abort``
clear. ``blank_escapes`` (d3) builds lines whose every chunk ends in
escapes, which keeps the emitters five cycles longer at the line end: 21
cycles of blanking are written whole and 20 are abandoned. The
specification gives 21 with the decoder off.

Ports in reset
~~~~~~~~~~~~~~

The top gates ``str_rd_ready``, ``str_wr_valid`` and ``node_rd_ready`` with
the synchronized core reset, which falls on the second edge after
``core_rst_n``. The sign-off command's port and reset checks passed on every
level with the gate (s19). The reset paths check still finds the reset port
reaching only its synchronizer's first stage.

Write credit
~~~~~~~~~~~~

Probe p4 gave the encoder a 32-word FIFO after the write buffer, read while
``str_wr_ready`` is low, which is what the credit needs on raw lines
(``doc/spec.rst``, write stall tolerance). Synthesis with 1.0's script gave
70,891 cells against 64,607, 25,137 registers against 21,283 and 17,646
against 16,188 um2 of area, about five points of starting utilization on the
fixed outline, where the floorplan check allows 1.5. The locked testbench's
``write_stall`` run failed on it::

    ERROR 28446.987 ns cycle 30199 [write_stall]: str_wr word 97 sent after the write overflow

because its model places the overflow of a stall that breaks the credit
where the present drain overflows. The probe was not kept, and the fault
stays open.

Read stream figures
-------------------

Run d3 measured the rules that ``doc/interface.rst`` now gives (Memory DMA
requirements):

- ``read_lead``: a line's first 9 words taken 29 cycles before its first
  pixel pass, and 28 underflow 5,673 pixels from pixel 29 of line 0, on
  lines whose coded chunks carry the most bits first. Smooth lines need 11,
  raw lines 17 and the escape patterns 19. The run with its figure set to 28
  fails, as it should.
- ``read_rate``: on 12 consecutive raw lines a DMA that offers a word in 19
  of every 20 ready cycles from the previous line's last pixel passes. At 17
  in 18 pixels underflow from x = 1915 of line 1, and at 19 in 20 from 80
  cycles before the line from x = 1851 of line 0. A raw line leaves
  ``str_rd_ready`` high in 1,028 to 1,033 cycles for its 977 words. The bad
  case ``bad_fault_read_gap`` drops ``str_rd_ready`` one cycle in 32 and
  fails the run.

These figures are the worst of the line content built, not proven bounds.

Layouts
-------

The flows ran from the mended RTL with 1.0's scripts and settings. Slacks
in ps from each flow's own extraction of its final database, setup at SS
and hold at FF:

=============  ======  ======  =======  =====  ======================
Level          Setup   Hold    Cells    SLVT   Cell area
=============  ======  ======  =======  =====  ======================
1.0 (n1)       +17.7   +5.0    72,140   9.0%   13,401 um2
ECO (n1)       -68.2   +5.1    72,578   9.4%   13,456 um2
ECO (n2)       +0.5    +5.1    72,642   9.4%   13,463 um2
ECO (n3)       +0.1    +5.1    72,644   9.4%   13,463 um2
Grade (n1)     +17.9   +9.9    73,943   11.6%  13,625 um2
Derivative     +17.2   +6.1    64,203   7.5%   10,958 um2
=============  ======  ======  =======  =====  ======================

ECO stage
~~~~~~~~~

The netlist change of the 1.1 patch on the new 1.0 layout tied new gates of
the stress update's multiply to released registers and repair buffers. The
``weight2[5]`` register went from 6 loads to 22 and the inverter
``rebuffer690`` from 15 to 25, and since released cells keep their size,
the repair rounds went from -255.0 ps after the first routing to -124.6,
-88.7 and then -68.2 ps, where they stalled (TNS -1,892 ps) on
``u_upd.weight2[5]`` to ``u_upd.in_stress[3]``::

    21   16.2  203.8  156.1  454.6 ^ u_upd.weight2[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    24   19.8  198.5  117.7  572.2 v rebuffer690/Y (INVx1_ASAP7_75t_SL)
    19   16.4   81.8  100.0  672.2 v _076450_/Y (AO33x2_ASAP7_75t_SL)

The stage now moves the new loads of a released driver that gains four or
more behind a new buffer at their centre (62 nets, 634 loads). The first
routing then read -228.7 ps, and three rounds closed it:

=====  ==========  ===========  ===========  =============
Round  SLVT swaps  Setup WNS    Setup TNS    Hold WNS (FF)
=====  ==========  ===========  ===========  =============
-      -           -228.7 ps    -13,772 ps   -17.1 ps
1      120         -69.1 ps     -1,730 ps    +5.0 ps
2      9           -11.1 ps     -37 ps       +5.1 ps
3      5           +0.5 ps      0            +5.1 ps
=====  ==========  ===========  ===========  =============

858 cells were added (goal 1,440), 356 removed, 134 released cells swapped
to SLVT in place and none moved. The netlist change brought 745 cells on
this layout, against 720 on release 1.0's first.

The release run s19 then failed the ECO's ``electrical`` check, the only
miss of its 29 checks::

    port_buffers: 2 ports meet logic with no buffer or pad between: ahb_haddr[14], ahb_haddr[15]

On this layout the netlist change removed the released port buffers
``input3336`` and ``input3337`` with the last of their released loads in the
bus decode, and new gates met the ports directly, so the step that moves new
loads behind a port's buffer had none to use. The stage now records each
input port's buffer before the change and puts a removed one back with its
master, name, site and orientation (n3). It restored the two, moved 20 new
loads behind port buffers and closed setup in four rounds (-228.8, -62.0,
-34.7, -0.5 and +0.1 ps) with hold +5.1 ps at FF, adding 858 cells,
removing 354 and moving none. The frozen table's exceptions are n3's
``removed_cells.txt``. The sign-off command's frozen, electrical, slack and
clocks checks passed on it (x2: setup +12.0 ps, hold +2.9 ps at FF), and x3
is its whole sign-off.

Sign-off
--------

Run s19 was ``make -j3 signoff SIGNOFF_ARGS=--record`` on a fresh clone of
a300050 beside the lock, with ``build/`` a link to an empty cache folder,
from 01:45 to 04:36 UTC (``wall 10229.22 s``). It rebuilt 1.0 and the ECO
byte for byte as the working build of n1 and n2 (1.0's synthesized netlist,
final DEF, GDS, Verilog and slow SPEF, the ECO's final DEF, GDS, Verilog and
removed cells, by SHA-256), then the grade and the derivative, whose
synthesized netlists and final DEF, GDS and Verilog equal n1's. The
verdicts::

    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL spittal_osc_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spittal_osc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's one miss is the port buffers above, mended in a67b22c. Run x3 ran
``make eco-signoff-run`` with ``--record``, the ECO's project checks, power
runs and hand-off on the working build of n3, whose 1.0 files equal s19's::

    SIGNOFF PASS spittal_osc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All 46 project checks of the four levels passed, in s19 for 1.0, the
grade and the derivative and in x3 for the ECO: the floorplan and scan
rules, gated flops, SLVT share, reset X at RTL and on the netlist, reset
paths, the clock tree at SS and FF, the scan shift through all eight chains
and the power ratios. Figures of the sign-off command's reports:

==================================  ==================  ==================  ==================  ==================
Figure                              1.0 (s19)           ECO (x3)            Grade (s19)         Derivative (s19)
==================================  ==================  ==================  ==================  ==================
Setup slack, SS                     +25.9 ps            +12.0 ps            +21.3 ps            +22.5 ps
Hold slack, FF                      +2.9 ps             +2.9 ps             +4.9 ps             +3.3 ps
Mean core clock arrival, SS         274.9 ps            275.0 ps            288.7 ps            252.6 ps
Port registers from the mean, SS    21.0 ps             21.1 ps             16.9 ps             20.8 ps
Static IR drop, worst rail          1.54%               1.54%               1.73%               1.69%
Power in the IR check               61.6 mW             61.7 mW             69.1 mW             74.4 mW
Macro power in the IR check         39.4 mW             39.4 mW             44.3 mW             53.3 mW
Cell area                           13,401 um2          13,463 um2          13,624 um2          10,958 um2
Cells as placed                     72,140              72,644              73,943              64,203
Wire length                         529,429 um          535,593 um          524,471 um          436,844 um
Line and branch coverage            98.5, 96.9%         98.5, 96.7%         98.5, 96.7%         98.4, 96.5%
Mutants caught (all, control)       96.7, 100%          93.3, 100%          93.3, 100%          93.3, 100%
==================================  ==================  ==================  ==================  ==================

The grade's port registers now lie within 16.9 ps of the mean clock arrival
at SS, where release 1.2's lay up to 32.7 ps from it.

The mutants check left survivors that the locked testbench cannot kill. On
every level the synchronized reset stuck at 1 in ``node_rd_ready``'s gate
survives, since the locked testbench never resets the core while the node
DMA offers a word. The fault bench's ``reset_ports`` run kills it, and the
bad case ``bad_fault_node_reset_gate`` shows that. On the ECO, the grade and the
derivative a bit of the saturation count's running clock-gate enable survives as well,
which is release 1.1's mutant 14 again, proved to change no output by
``make eco-mutant-proof``. Each level's draw of 30 caught every other mutant.

``runs/signoff.csv`` holds the rows that s19 recorded for 1.0, the grade and
the derivative and that x3 recorded for the ECO.

What was not run
----------------

- The release bars of the four levels (``--release``) were not run on 1.4.
- No single ``make signoff`` passed all four levels on one commit. s19's
  ECO failed, and x3 signed off the mended ECO alone on a working build.
- The credit runs fail, and the credit stays open (F1).
- The DRC windows of the ECO were not drawn with other seeds on this layout.
