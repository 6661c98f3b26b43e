Release 1.0: one sign-off from a fresh clone (s7) and the release bars (s8)
===========================================================================

Release 1.0 comes from commit abbe722. On a fresh clone of it, with
``build/`` a link to an empty cache folder, one command rebuilt every level
from the committed files to GDS, the hand-off folder and the power reports,
and ran the sign-off command and every project check (run s7)::

    make -j3 signoff SIGNOFF_ARGS=--record

It started at 12:17 UTC and ended after 4,499 s (75 minutes), at 13:32 UTC.
The flow's stages took 5.5 minutes to the views, which were written at
12:25. The sign-off command then ran beside the checks and the activity
runs. Its last check ended 4,007 s after it started, most of that in the
gate-level runs of ``tall``. The sign-off command's
release bars (run s8) then ran on the same build and the same checkout::

    make signoff-release

A first start of s8 at 12:26, beside s7, was killed by the kernel 16 minutes
in, when the two sign-off runs, the activity runs and a CI run of the same
commit had used up the machine's 47 GB. Every check that it had finished
had passed. s8 was started again alone at 13:37 and ended after 2,929 s (49 minutes), with SIGNOFF PASS and the record check within its bounds.
s7 shared the machine with that first start and with CI, so its time is that
of a loaded machine.

Verdicts
--------

The sign-off command's lines of s7::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  bench        16 of 16 items passed, 273 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 359 s
    PASS  crossings    8 of 8 items passed, 427 s
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 466 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  grid         7 of 7 items passed, 539 s
    PASS  lvs          7 of 7 items passed, 1314 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  placement    4 of 4 items passed, 1417 s
    PASS  macros       15 of 15 items passed, 1824 s
    PASS  electrical   13 of 13 items passed, 1911 s
    PASS  parasitics   3 of 3 items passed, 1924 s
    PASS  slack        36 of 36 items passed, 1936 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1936 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  drc          3 of 3 items passed, 2574 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x128
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
            note: 53096 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2586 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1152 of 64714 compare points rest on 20000 random cycles (u_aging.aging_gain[0], u_aging.aging_gain[10], u_aging.aging_gain[11] and 1149 more)
    PASS  mutants      2 of 2 items passed, 2654 s
    PASS  routing      6 of 6 items passed, 2842 s
    PASS  power        4 of 4 items passed, 2918 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 3237 s
            note: static, with ideal supplies: VDD at the 117 points of power.sources; VSS at the 117 points of power.sources
    PASS  exceptions   3 of 3 items passed, 3540 s
    PASS  constrained  19 of 19 items passed, 3541 s
    PASS  clocks       16 of 16 items passed, 3541 s
    PASS  sdc          23 of 23 items passed, 3542 s
    PASS  gatesim      24 of 24 items passed, 4007 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spittal_osc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars of s8::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  placement    4 of 4 items passed, 124 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  crossings    8 of 8 items passed, 232 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 656 s
    PASS  parasitics   3 of 3 items passed, 921 s
    PASS  macros       15 of 15 items passed, 921 s
    PASS  electrical   13 of 13 items passed, 922 s
    PASS  corners      11 of 11 items passed, 927 s
    PASS  slack        36 of 36 items passed, 929 s
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  routing      6 of 6 items passed, 1457 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  rtl          7 of 7 items passed, 1592 s
    PASS  power        4 of 4 items passed, 1831 s
    PASS  ir           2 of 2 items passed, 2093 s
    PASS  exceptions   3 of 3 items passed, 2209 s
    PASS  constrained  19 of 19 items passed, 2209 s
    PASS  clocks       16 of 16 items passed, 2209 s
    PASS  sdc          23 of 23 items passed, 2210 s
    PASS  gatesim      24 of 24 items passed, 2912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spittal_osc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is that of runs s6 and r3 cell for cell: the DEF, the netlist,
the SPEF and the three Liberty views of s7 are byte for byte those of s6, as
their checksums show. Setup slack is +22.0 ps at SS, hold slack +3.2 ps at
FF, the IR drop 1.54% of VDD, and the die 229.554 x 154.44 um (35,452 um2)
against the goal of 35,500 um2. The figures that s7 recorded equal those of
the committed ``runs/signoff.csv``, so ``--record`` left the file unchanged,
and s8 compared its own figures with that file.

Project checks
--------------

Every project check printed its line in s7::

    CHECK floorplan_rules PASS 0 0            (global_place)
    CHECK floorplan_rules PASS 0 0            (detail_place)
    CHECK floorplan_rules PASS 0 0            (final)
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK vt_share PASS 0.069 <=0.32
    CHECK reset_x PASS 0 0                    (RTL)
    CHECK reset_x PASS 0 0                    (final netlist)
    CHECK reset_paths PASS outside=0 outside=0
    CHECK scan_shift PASS 0 0
    CHECK clock_tree_slow PASS insertion=288.4,skew=56.0,port=27.1 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=20.3 report
    CHECK power_ratios PASS idle=5.3%,rate60=53.4% idle<=15%,rate60<=58%

The scan shift ran 3,243 cycles through all eight chains (seven of 2,986 or
2,987 flops and the fabric chain of 370) and read all 21,276 flops at each
of the last 16.

Power
-----

The hand-off power table of s7 (power run w3, on the final netlist with its
extraction, activity from the eight-line runs at each load)::

    Load                                Total  Internal  Switching  Leakage  Clock tree   Share   Limit
    8K 120 Hz, update frame            26.154    15.491     10.512    0.151       6.135  100.0%       -
    8K 60 Hz, updates                  13.962     8.204      5.602    0.156       3.704   53.4%     58%
    Idle, clock running, no pixels      1.381     0.582      0.613    0.186       1.193    5.3%     15%

The macros draw about 26.9 mW at each load by the SRAM views alone, an
estimate. The sign-off command's own power check, which adds the macro
figures of its configuration, read 60.9 mW for its workload window.

First try from a fresh clone (s6)
---------------------------------

Run s6 was ``make -j3 signoff SIGNOFF_ARGS="--record --release"`` on a fresh
clone of ca80f5a with an empty build folder. The flow rebuilt the layout of
r3 cell for cell (72,218 cells, setup +7.0 ps and hold +5.1 ps at the flow's
final report), because neither the RTL nor the layout scripts had changed in
substance. Every project check and the power reports passed in that command::

    CHECK floorplan_rules PASS 0 0
    CHECK gated_flops PASS 0.997 >=0.90
    CHECK vt_share PASS 0.069 <=0.32
    CHECK reset_x PASS 0 0
    CHECK reset_paths PASS outside=0 outside=0
    CHECK scan_shift PASS 0 0
    CHECK clock_tree_slow PASS insertion=288.4,skew=56.0,port=27.1 insertion<=350.0,skew<=80.0
    CHECK clock_tree_fast PASS port=20.3 report
    CHECK power_ratios PASS idle=5.3%,rate60=53.4% idle<=15%,rate60<=58%

The sign-off command itself refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It then ran with ``--record`` alone on the same build and gave SIGNOFF PASS
in 3,081 s (setup +22.0 ps at SS, hold +3.2 ps at FF, IR drop 1.54%).

Two faults of the build had been found before s6 and were fixed in ca80f5a:

- A first try of the same command on 6e86b16 with ``-j3`` started the checks
  before the flow had written the files that they read, because the checks
  do not name those files as prerequisites. It was stopped after the flow.
  ``make signoff`` now builds the views first and runs the rest side by side
  after that.
- Make chose the netlist for the activity runs when it read the makefiles,
  so in a fresh clone, where no final netlist existed yet, a single ``make
  signoff`` would have simulated the placed netlist. The power runs now
  always take the final netlist and its extraction.

The supply points of the sign-off configuration had been copied from an
outline 0.25 um narrower than the frozen one and held nine VDD points that
the power grid stage no longer writes. They were replaced by the stage's own
output (117 points a rail) before s6, which gave the same 1.54%.

Not run or not judged
---------------------

- The sign-off command's notes of s7 list what it left out or estimated:
  the DRC deck on 74 of the die's 368 windows, 1,152 of 64,714 compare
  points of the RTL-to-netlist check on 20,000 random cycles, typical-only
  SRAM views for timing, power and IR drop, and activity without cell
  delays.
- Scan capture is not a timed mode.
- The run started from a fresh clone but on a machine whose tools were
  already installed, so it does not show an installation from nothing.
