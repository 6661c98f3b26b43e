Runs
====

Each row is a run that decided something. Slacks are setup and hold at the
slow corner unless noted, in ps. Area is standard-cell area. Overflow is the
global route's after repair, and DRC the router's markers.

=====  ========  ================  ========  =====  ===========  ========  =====  ========  ======  ==============================
Run    Commit    Stage reached     WNS       TNS    Hold         Overflow  DRC    Area um2  Cells   Record
=====  ========  ================  ========  =====  ===========  ========  =====  ========  ======  ==============================
p1     3282c5e   detail place      +29.8     0      -7.5         1         -      13,246    70,001  ``01-first-placement.rst``
r1     f74738c   final, GDS        +28.4     0      +4.9 (FF)    0         0      13,392    71,859  ``05-first-signoff.rst``
s1     27123e7   sign-off, full    +42.9     0      +1.8 (FF)    0         0      13,392    71,859  ``05-first-signoff.rst``
r2     b042281   final, GDS        +20.2     0      +5.1 (FF)    0         0      13,458    72,938  ``06-second-signoff.rst``
s3     0ce0c55   sign-off, full    +27.0     0      +4.0 (FF)    0         0      13,458    72,938  ``06-second-signoff.rst``
r3     4bfb7ee   final, GDS        +7.0      0      +5.1 (FF)    0         0      13,417    72,218  ``08-second-reading.rst``
s4     6856d4c   sign-off, full    +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``08-second-reading.rst``
s5     928084b   sign-off, full    +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``08-second-reading.rst``
s6     ca80f5a   sign-off, clone   +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``10-release.rst``
s7     abbe722   sign-off, clone   +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``10-release.rst``
s8     abbe722   release bars      +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``10-release.rst``
s9     65c1c8a   sign-off, clone   +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``10-release.rst``
e1     (work)    ECO, final        -50.3     -637   +3.0 (FF)    0         0      -         72,923  ``11-eco-1.1.rst``
t1     (work)    sign-off, part    +9.8      0      +3.2 (FF)    0         -      -         -       ``11-eco-1.1.rst``
f1     (work)    sign-off, part    -34.7     -357   -            0         -      13,469    72,632  ``11-eco-1.1.rst``
e7     69a7ffd   ECO, final        +5.8      0      +5.1 (FF)    0         0      13,497    72,936  ``11-eco-1.1.rst``
f2     69a7ffd   sign-off, full    +18.0     0      +2.7         0         0      13,497    72,936  ``11-eco-1.1.rst``
s10    c32db33   sign-off, clone   -         -      -            -         -      13,417    72,218  ``11-eco-1.1.rst``
e8     b51cc9c   ECO, final        +1.0      0      +5.1 (FF)    0         0      13,499    72,945  ``11-eco-1.1.rst``
s11    b51cc9c   sign-off, ECO     +13.7     0      +3.2 (FF)    0         0      13,499    72,945  ``11-eco-1.1.rst``
s12    bea3616   sign-off, 1.0     +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``11-eco-1.1.rst``
s12    bea3616   sign-off, ECO     +13.7     0      +3.2 (FF)    0         0      13,499    72,945  ``11-eco-1.1.rst``
s13    bea3616   release bars      +13.7     0      +3.2 (FF)    0         0      13,499    72,945  ``11-eco-1.1.rst``
g1     7e04180   grade, final      +15.0     0      +5.1 (FF)    0         0      13,579    73,593  ``12-grade-1200.rst``
s14    7e04180   sign-off, grade   +21.9     0      -0.8 (FF)    0         0      13,579    73,593  ``12-grade-1200.rst``
g2     94aa01d   grade, final      +21.6     0      +5.1 (FF)    0         0      13,648    73,853  ``12-grade-1200.rst``
g3     8c400df   grade, final      +21.6     0      +10.0 (FF)   0         0      13,667    74,104  ``12-grade-1200.rst``
t3     8c400df   sign-off, slack   +21.1     0      +7.5 (FF)    -         -      13,667    74,104  ``12-grade-1200.rst``
s15    8c400df   sign-off, 1.0     +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``12-grade-1200.rst``
s15    8c400df   sign-off, ECO     +13.7     0      +3.2 (FF)    0         0      13,499    72,945  ``12-grade-1200.rst``
s15    8c400df   sign-off, grade   +21.1     0      +7.5 (FF)    0         0      13,667    74,104  ``12-grade-1200.rst``
s16    8c400df   release bars      +21.1     0      +7.5 (FF)    0         0      13,667    74,104  ``12-grade-1200.rst``
k1     9444097   1.3, final        +22.8     0      +5.2 (FF)    0         0      -         -       ``13-compact.rst``
k2     8925c01   sign-off, 1.3     +27.0     0      +4.0 (FF)    0         0      10,917    63,682  ``13-compact.rst``
k3     6d380e4   1.3, final        +22.8     0      +6.1 (FF)    0         0      10,917    63,682  ``13-compact.rst``
s18    6d380e4   sign-off, 1.0     +22.0     0      +3.2 (FF)    0         0      13,417    72,218  ``13-compact.rst``
s18    6d380e4   sign-off, ECO     +13.7     0      +3.2 (FF)    0         0      13,499    72,945  ``13-compact.rst``
s18    6d380e4   sign-off, grade   +21.1     0      +7.5 (FF)    0         0      13,667    74,104  ``13-compact.rst``
s18    6d380e4   sign-off, 1.3     +27.0     0      +4.0 (FF)    0         0      10,917    63,682  ``13-compact.rst``
b1     (work)    release bars      +27.0     0      +4.0 (FF)    0         0      10,917    63,682  ``13-compact.rst``
n1     c6e0fb8   1.0, final        +17.7     0      +5.0 (FF)    0         0      13,401    72,140  ``14-port-faults.rst``
n1     c6e0fb8   ECO, final        -68.2     -1892  +5.1 (FF)    0         0      13,456    72,578  ``14-port-faults.rst``
n1     c6e0fb8   grade, final      +17.9     0      +9.9 (FF)    0         0      13,625    73,943  ``14-port-faults.rst``
n1     e91469b   1.3, final        +17.2     0      +6.1 (FF)    0         0      10,958    64,203  ``14-port-faults.rst``
n2     a300050   ECO, final        +0.5      0      +5.1 (FF)    0         0      13,463    72,642  ``14-port-faults.rst``
x1     a300050   sign-off, 1.0     +25.9     0      +2.9 (FF)    0         0      13,401    72,140  ``14-port-faults.rst``
s19    a300050   sign-off, 1.0     +25.9     0      +2.9 (FF)    0         0      13,401    72,140  ``14-port-faults.rst``
s19    a300050   ECO, failed       +13.9     0      +2.9 (FF)    0         0      13,463    72,642  ``14-port-faults.rst``
s19    a300050   sign-off, grade   +21.3     0      +4.9 (FF)    0         0      13,625    73,943  ``14-port-faults.rst``
s19    a300050   sign-off, 1.3     +22.5     0      +3.3 (FF)    0         0      10,958    64,203  ``14-port-faults.rst``
n3     a67b22c   ECO, final        +0.1      0      +5.1 (FF)    0         0      13,463    72,644  ``14-port-faults.rst``
x3     a67b22c   sign-off, ECO     +12.0     0      +2.9 (FF)    0         0      13,463    72,644  ``14-port-faults.rst``
s20    3ddd335   rtl failed, 1.0   +24.4     0      +3.6 (FF)    0         0      15,164    78,804  ``15-drain-queue.rst``
n5     c03e454   ECO, final        -84.6     -2059  +5.1 (FF)    0         0      15,232    79,316  ``15-drain-queue.rst``
s21    c03e454   sign-off, 1.0     +30.1     0      +4.0 (FF)    0         0      15,181    78,928  ``15-drain-queue.rst``
s21    c03e454   sign-off, grade   +17.3     0      +6.5 (FF)    0         0      15,497    81,342  ``15-drain-queue.rst``
s21    c03e454   sign-off, 1.3     +23.3     0      +2.2 (FF)    0         0      12,648    69,492  ``15-drain-queue.rst``
n6     93470b1   ECO, final        -84.6     -2059  +5.1 (FF)    0         0      15,232    79,316  ``16-eco-graft.rst``
n7     (work)    ECO, stage        +2.1      0      +5.1 (FF)    0         0      -         79,274  ``16-eco-graft.rst``
n9     a674e73   ECO, final        +11.6     0      +5.1 (FF)    0         0      15,229    79,267  ``16-eco-graft.rst``
q3     a674e73   sign-off, slack   +26.9     0      +4.0 (FF)    -         -      15,229    79,267  ``16-eco-graft.rst``
s22    61caa31   sign-off, 1.0     +30.1     0      +4.0 (FF)    0         0      15,181    78,928  ``16-eco-graft.rst``
s22    61caa31   ECO, failed       +26.9     0      +4.0 (FF)    0         0      15,229    79,267  ``16-eco-graft.rst``
s23    d2fb73c   sign-off, 1.0     +30.1     0      +4.0 (FF)    0         0      15,181    78,928  ``16-eco-graft.rst``
s23    d2fb73c   sign-off, ECO     +26.9     0      +4.0 (FF)    0         0      15,229    79,267  ``16-eco-graft.rst``
s23    d2fb73c   sign-off, grade   +17.3     0      +6.5 (FF)    0         0      15,497    81,342  ``16-eco-graft.rst``
s23    d2fb73c   sign-off, 1.3     +23.3     0      +2.2 (FF)    0         0      12,648    69,492  ``16-eco-graft.rst``
=====  ========  ================  ========  =====  ===========  ========  =====  ========  ======  ==============================

Run p1 is before the clock tree, with ideal clocks. Runs r1 and s1 read the
same routed database, r1 with the flow's own extraction and s1 with the
sign-off command's, and so do r2 and s3, and r3 with s4 and s5. s3 gave
SIGNOFF PASS on the RTL frozen at eb62e3c. s4 failed its gate-level runs on
a bench fault, and s5 ran after the fix. Runs s6 and s7 are ``make signoff``
on a fresh clone, each with its own flow. Both rebuilt the layout of r3 with
the same cells and slacks, and the files of s7 are byte for byte those of
s6. s8 is the release bars on the build of s7. s7, with its power run w3,
is the release run of 1.0.

s9 is ``make signoff`` on a clean checkout of 65c1c8a with ``build/`` a link
to an empty cache folder and no lock beside the checkout: SIGNOFF PASS in
60.7 minutes, every project check passing with the figures of s7, the record
check 20 of 20 and the lock check not applicable. Runs e1, e7 and e8 are the
ECO stage of release 1.1 on 1.0's final database, each timed by the flow's
own extraction, and t1, f1, f2 and s11 the sign-off command on the ECO; f1 and
f2 ran on the working build, and s11 on a fresh clone with the 1.0 build of
s10, which rebuilt 1.0 byte for byte as from 65c1c8a and was stopped during
its sign-off. s12 is ``make signoff`` on a fresh clone of bea3616 with
``build/`` a link to an empty cache folder: it rebuilt 1.0 byte for byte as
from 65c1c8a and the ECO as in s11, and gave SIGNOFF PASS for both levels
with every project check passing, in 120 minutes. s12 is the release run of
1.1 (``11-eco-1.1.rst``).
s13 is the release bars of the ECO on the build of s12.

The other records cover checks rather than layouts:
``02-reset-x-netlist.rst``, ``03-bench-integration.rst``, ``04-mutants.rst``,
``07-power.rst`` (power run w1) and ``09-open-bench-items.rst``. The power run w2 on r3 is in
``08-second-reading.rst``.

Runs g1 to g3 are the 1,200 MHz grade, timed by the flow's own extraction
at 833.33 ps, and s14, t3 and t4 the sign-off command on g1 and g3. s14
failed on the grade's own pins and on 0.8 ps of hold at the write buffer,
which g2 and g3 mended (``12-grade-1200.rst``). s15 is ``make signoff`` on a
fresh clone of 8c400df: it rebuilt 1.0 and the ECO byte for byte as in s12
and the grade as g3, and gave SIGNOFF PASS for all three levels. It is the
release run of 1.2. s16 is the release bars of the grade on the build of
s15, and s17 the grade's project checks again on that build, after a fix of
the floorplan check, which all passed.

Runs k1 to k3 are the compact derivative, each timed by the flow's own
extraction, and k2 also by the sign-off command, which gave SIGNOFF PASS
for the derivative. c1 compared the two extractions on k1's final database
and set the hold margin of k2 and k3. k3 ran every project check and the
power runs on the derivative, v2 rebuilt 1.0, the ECO and the grade byte for
byte as in s15 after the derivative's changes to shared scripts, and i1 is
``.ci/run`` on a clean clone (``13-compact.rst``). s18 is ``make signoff``
on a fresh clone of 6d380e4: it rebuilt all four levels, the derivative
byte for byte as k3, and gave SIGNOFF PASS for each with every project check
passing. It is the release run of 1.3. b1, the derivative's release bars on
the build of k3, whose files equal those of s18, passed in its fifth
start.

Runs n1 and n2 are release 1.4's layouts of the four levels on the working
build, each timed by the flow's own extraction, and x1 the sign-off command
on n1's 1.0 database. n1's ECO missed setup by 68.2 ps, which n2 mended. s19
is ``make signoff`` on a fresh clone of a300050: it rebuilt all four levels,
1.0 and the ECO byte for byte as n1 and n2, and gave SIGNOFF PASS for 1.0,
the grade and the derivative. Its ECO failed on two port buffers, which n3
put back, and x3 is the sign-off of n3's ECO (``14-port-faults.rst``). The
pictures ``runs/layout.png``, ``runs/layout_1200.png`` and
``runs/layout_compact.png`` are of the layouts that s19 built, and
``runs/eco-cells.png`` of n3. The fault runs d1 to d3 and the probe p4 are
bench runs, in the same record.

Run n5 is release 1.5's layouts of the four levels on the working build,
each timed by the flow's own extraction, after s20 had stopped on 1.0's rtl
check. Its ECO misses setup by 84.6 ps. s21 ran the sign-off command and
every project check of 1.0, the grade and the derivative, in the recipes of
``make signoff``, on a fresh clone of c03e454, and gave SIGNOFF PASS for
each; it did not run the ECO (``15-drain-queue.rst``). The pictures
``runs/layout.png``, ``runs/layout_1200.png`` and
``runs/layout_compact.png`` are of the layouts that s21 built. The fault
runs q1, q2 and d4 are bench runs, in the same record.

Runs n6 to n9 are the ECO stage on release 1.5's 1.0 layout, n6 as
released in 1.5 and n7 to n9 with the graft of the stress update's released
logic, timed by the flow's own extraction; q3 is the sign-off command's
slack check on n9. s22 was ``make signoff`` on a clean clone of 61caa31:
1.0 passed and the ECO failed the equiv check alone, and it was stopped.
s23 is the release run of 1.6, ``make signoff`` on a clean clone of d2fb73c
(``16-eco-graft.rst``). ``runs/eco-cells.png`` shows n9's new cells, which
s23 built again byte for byte.

Runs a1 and a2 are bench runs of the fault run ``pixel_gaps`` and its bad
cases and probes, and i5 is ``.ci/run`` on a clean clone of e24589c
(``17-pixel-gaps.rst``).

Run l1 is ``make final`` and ``make compact-final`` on 5aa7223, whose layout
inputs are those of d2fb73c: it rebuilt 1.0 and the derivative to their GDS
and LEF with s23's cell counts and areas (78,928 cells and 15,181.1 um2;
69,492 and 12,647.6 um2), and pictures that differ in no pixel from
``runs/layout.png`` and ``runs/layout_compact.png`` once cut down as
``make picture`` does. In the pin blocks of VDD and VSS, 1.0's LEF holds 22
and 22 rectangles on M9 and the derivative's 20 and 21, one per strap; the
supply grid stage's database holds the same straps.
