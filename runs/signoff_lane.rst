===========================================
Whole sign-off of the lane (L1, L2, L3, L4)
===========================================

.. figure:: pictures/lpa_lane_route.png
   :height: 600px

   The lane as released in 1.1 (run R2), not as routed in these runs.

L1 was the first whole ``signoff run`` of ``lpa_lane`` on a routed lane (routed
at 21:41, run at 21:45). It passed 21 checks and failed seven:

::

    FAIL  structure    fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    FAIL  antenna      fail nets: 56 nets break an antenna rule: drain_hold on met4 at hold5461/A (ratio 2819.91, at most 2773.88), ...
    FAIL  rtl          fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
    FAIL  electrical   fail port_buffers: 178 ports meet logic with no buffer or pad between: mem_read_addr[1], ...
    FAIL  slack        fail output_setup/func/ss_100C_1v60: -2.9172 ns (at least 0), scan_lockup_2/Q to scan_out[2]
                       fail hold/shift/ss_100C_1v60: -0.12491 ns (at least 0), mem_read_data[11] to u_hazard.read_capture[11]$_DFF_P_/D
    FAIL  drc          fail rule/npc.2: 9 of 'npc.2 : min. npc spacing ...'
    ERROR record       error run: runs/signoff.csv has no row for lpa_lane

The causes and fixes:

- The lockup latches at the chain ends are intended, and are now listed with
  their reason. The design file wrongly called the lane's reset synchronous.
- The chain's last element is a lockup that opens on the low phase, so in
  ``func`` it was timed against the functional output budget. Nothing samples
  ``scan_out`` outside shift, and with ``scan_en`` at 0 no scan-in pin is
  selected, which the equivalence proof with scan held off shows. The lane's
  ``func`` constraints now leave ``scan_out`` out, with that reason.
- In shift the read data come from the top's shadow registers, so their earliest
  arrival is a flop's clock-to-output. The shift constraints now give them the
  same 0.2 ns minimum as in ``func``.
- The layout flow now buffers every port, repairs antennas with diodes after
  routing, pads the tie cells against npc.2 before each legalization, and
  repairs hold again after routing.

L2, on the lane routed again at 23:30, passed 26 checks, among them slack in
every mode and corner, antenna, DRC, LVS, IR drop, gate simulation, coverage and
mutants:

::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 9 pins over; worst antload188/A 1.794 ns (at most 1.5), u_ctrl.surf_mem_data[3]$_DFF_P_/D 1.794 ns (at most 1.5)
                       fail capacitance/func/ss_100C_1v60: 3 pins over; worst hold2175/X 97.59 fF (at most 81.49), hold2179/X 89.02 fF (at most 81.49)
    ERROR record       error run: runs/signoff.csv has no row for lpa_lane
    SIGNOFF FAIL lpa_lane (not signed off): 26 passed; failed: electrical, record

=========  ==========  ==========  ==========  ==========
Run         Setup       Hold        Checks      Failed
=========  ==========  ==========  ==========  ==========
L1          -2.917      -0.129      21 passed   7
L2          met         met         26 passed   2
=========  ==========  ==========  ==========  ==========

The slew and capacitance misses sit on nets that the antenna repair loaded with
diodes after the last resize, and on a few hold buffers. The record check needs
a whole run with ``--record`` once the others pass. Not checked at this level:
the lane's timing in the top's context, which the project's flat timing check
judges.

L3
==

The slew and capacitance misses were mended in the flow (a resize after the
antenna repair). L3 ran the whole sign-off with ``--record`` on the lane
finished at 23:51 and gave the lane's first pass, with every check passing or
not applicable:

::

    PASS  slack        36 of 36 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  drc          3 of 3 items passed, 528 s
    PASS  lvs          8 of 8 items passed, 368 s
    PASS  ir           2 of 2 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 582 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2.364e+05 wire_length_um=8.0058e+05 power_mw=23.847 period_ns=9.615 setup_slack_ns=0.33625 hold_slack_ns=0.079565
    SIGNOFF PASS lpa_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The recorded figures are in ``runs/signoff.csv``. The lane's slack here is its
own, against the port budgets; the top's flat timing across both levels does
not pass yet and is listed in the pending items.

L4
==

After L3 the lane's GDS was streamed again (the merge script had changed), and
the top's ``levels`` check then refused it, because no run of the lane had judged
that GDS. The GDS is now written without time stamps, so the same DEF gives the
same bytes, and each level's flow depends only on its own constraints. L4 ran the
whole sign-off again with ``--record`` on the lane's final DEF from the
working build (its hash did not change when the flow's dependencies were
narrowed) and its reproducible GDS, at 02:31 on commit 4610322:

::

    PASS  slack        36 of 36 items passed, 236 s
    PASS  lvs          8 of 8 items passed, 602 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 888 s
    figures: ... cell_area_um2=2.364e+05 wire_length_um=8.0045e+05 power_mw=23.849 period_ns=9.615 setup_slack_ns=0.34208 hold_slack_ns=0.079677
    SIGNOFF PASS lpa_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The wire length and slack differ slightly from L3, because the lane was routed
again by a later state of the flow between the two runs.
