First synthesis and placement
=============================

The first complete RTL (``INC_DEPTH = 16``) went through synthesis, the
floorplan, the scan swap, the grid, global placement, scan stitching and
detailed placement. Timing is at the slow corner with ideal clocks, 5% OCV
and 3% setup uncertainty.

=============  ======  ======  =====  ========  ========  =========
Stage          Time    Cells   Util.  WNS (ps)  TNS (ps)  Hold (ps)
=============  ======  ======  =====  ========  ========  =========
synthesis      20 s    66,469  -      -149.6    -16,576   -
floorplan      3 s     66,460  49%    -         -         -
scan swap      2 s     66,460  53%    -         -         -
global place   26 s    68,875  54%    -197.4    -1,970    -7.3
scan stitch    3 s     69,094  54%    -205.8    -2,115    -7.3
detail place   26 s    70,001  54%    +29.8     0         -7.5
=============  ======  ======  =====  ========  ========  =========

The synthesis figure comes from wire-load estimates on high-fanout nets and
is not a real miss. At global placement the worst path ran from
``u_pix_in.s0_data`` into ``u_zone.luma1``, the sum of four weighted
subpixels, and after repair in detailed placement the worst paths were
``u_apply.pixel5`` to ``part_high6`` (+29.8 ps) and the same luminance path
(+41.9 ps, about 20 levels). Global routing overflowed by one track, with
12.3% of the resources used and 83% at the busiest spot.

Decision. The placed count was 70,001 against the planned 50,000 (finding
R6). The codec alone is about 38,600 cells where the plan counted 24,000.
``INC_DEPTH`` went to 8, the smallest accepted depth, which took synthesis to
64,574 cells, and the specification's planned size follows the measured one.
Nothing was padded or cut.

Not checked in this run: the clock tree, hold repair and routing.
