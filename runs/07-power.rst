Power at three loads
====================

Standard-cell power at TT (0.7 V, 25 C) with the extracted parasitics, from
the activity of three testbench runs on the routed netlist (finding R5). The
netlist is an intermediate routed one of the back-end work, 71,375 cells,
written before run r1. It has the same synthesis netlist, the same 350 clock
gates and 21,275 flops as r1, and about 500 fewer buffers. ``make power``
repeats the steps on the current final netlist in about 45 minutes. On r2 it
had written two of the three reports when this record was made: 26.668 mW
at full load and 14.322 mW at 60 Hz (53.7%), standard cells only. The idle
report of r2 was not finished, so the r2 ratios are not complete.

Each run was simulated on the netlist with the kit's cell models, passed
with BENCH PASS, and was then run again to record SAIF over its video window
(``video_start_ns`` to ``video_end_ns``, the same eight line periods for the
idle run). All 324,480 pins were annotated in each run. The macros draw
26.9 mW at every load and are left out of the ratios.

===============  ==========  =========  ===========  =========  ==========  ======
Load             Total (mW)  Internal   Switching    Leakage    Clock tree  Share
===============  ==========  =========  ===========  =========  ==========  ======
120 Hz, update   25.938      15.407     10.383       0.148      6.073       100%
60 Hz, update    13.913      8.216      5.545        0.153      3.736       53.6%
idle             1.498       0.689      0.630        0.180      1.319       5.8%
===============  ==========  =========  ===========  =========  ==========  ======

::

    CHECK power_ratios PASS idle=5.8%,rate60=53.6% idle<=15%,rate60<=58%

At idle every one of the 350 clock gates stayed shut through the window, so
only the trunk up to the gates toggled: buffers on the trunk drew 84% of the
idle power and the clock pins of the 60 ungated flops most of the rest. The
60 Hz share sits close to the plan's ``0.5 + i / 2`` (52.9%), and an average
of 5,190 flops were clocked a cycle at full load against 2,617 at 60 Hz.

Not checked: glitch power (zero-delay simulation), random start states on
the netlist, and a trimmed copy of the kit's cell models (timing checks
removed) was used for the simulation because the full models did not build in
Verilator within two hours. The SRAM power rests on typical-only views and
is an estimate.
