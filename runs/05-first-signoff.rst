First routed design and first full sign-off
===========================================

The flow went on from detailed placement through the clock tree, routing, the
ECO stage and the final views (run r1, commit f74738c). Three sign-off runs of
``slack,electrical,clocks`` on the routed database led to the fixes below,
and then one whole sign-off run (s1) read the same database.

Clock tree. The core tree is built from the southwest corner with the SRAM
clock pins taken off the net and then fed from the ungated tree at the
register mean. Insertion was 286.8 ps at SS with 38.7 ps of skew, and the 443
registers on port paths lay within 21.5 ps (SS), 17.5 ps (TT) and 15.7 ps
(FF) of the mean (finding R3). Reordering the chains by clock leaf after the
tree cut the hold buffers from about 8,700 to 1,600.

Partial sign-off runs, in order:

- First: ``port_buffers`` failed on 25 ports that met logic with no buffer,
  and hold at FF missed by 2.1 ps on an aging-table data input, where the
  flow had read +0.5 ps. The flow now buffers every switching port and the
  ECO repairs hold to a 5 ps margin.
- Second: 40 clock-gate SE pins had 407 ps of slew against 320 ps, because
  the flow's timer saw no slew on the case-analysis net of ``test_mode``. The
  test-port nets are now repaired with their case analysis lifted.
- Third: ``clocks`` and ``electrical`` passed, and so did every func-mode
  slack item. Shift mode still failed: ``core_rst_n`` to
  ``u_bridge.u_core_reset_sync.sync_q1/D`` by 4.6 ns and the reset
  synchronizers' removal by 24 ps, because the shift constraints timed the
  reset ports as data. They now bound the resets as func mode does.

The whole run s1 started at commit 410d18f and read the shift constraints and
bump points of 27123e7, which were committed while it ran. Its verdict::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]]
    FAIL  crossings    1 of 3 items passed
            fail unlisted/func: 3180 crossings with no [[crossing]] entry
            fail reset/core_rst_n: core_rst_n reaches u_aging.u_unit_gate.u_icg.ENA,
                 which is no flip-flop ... and 1135 more
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for spittal_osc
    SIGNOFF FAIL spittal_osc (not signed off): 26 passed; failed: structure, crossings, record

Setup slack was +42.9 ps and hold +1.8 ps, with 60.99 mW in the workload run.

Diagnosis and fixes (commit eb62e3c):

- The unread inputs are the AHB-Lite burst and protection inputs and
  ``ahb_htrans[0]``, which the slave does not need. They are listed with
  that reason.
- The bus bridge's crossings had no entries. They are listed by scheme: the
  request, acknowledge, interrupt, zone toggle and core reset state as
  synchronizers, and the request, acknowledge and zone words as qualified
  data.
- Synthesis had merged the reset synchronizer's test bypass into one OA222
  with the synchronizer output, ``(~test_mode | rst) & (test_mode | stage2)
  & (stage2 | rst)``. Its output no longer depends on the port when
  ``test_mode`` is 0, but the port's pin stays a live arc, so the raw reset
  reached every reset-qualified register and clock-gate enable. The bypass
  is now a kit AND gate of ``test_mode`` and the port, which case analysis
  holds at 0.

Not judged in s1: the scan chains (the sign-off command does not trace
them) and the power ratios, which the project's own checks cover.
