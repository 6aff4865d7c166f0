====================================
Whole sign-off of the top (TS0, TS1)
====================================

.. figure:: pictures/lpa_top_route.png
   :width: 100%

   The top as released in 1.1 (run R2), not as routed in these runs.

The first whole run of ``lpa_top``, at 01:00 on the route of 00:50, failed
equiv, rtl, structure, crossings, lvs, slack, electrical, levels and record. Its
causes and the layout fixes are in the record of runs T2 to T11. The
configuration gained in the same time:

- a ``capture`` mode (``test_clk`` on both trees, ``scan_en`` 0), second files
  for the modes on ``clk`` and ``hclk`` that bound the scan hops between the
  trees and take the lanes' scan inputs out of them, and a slew limit for the
  whole top in every mode;
- ``[[crossing]]`` entries for the register bridge (four synchronizers and the
  held fields on each side) and for the AHB-Lite front end's direct reset;
- ``[[allow]]`` for the unread bus and padding inputs, and a hold of the lanes'
  ``scan_in`` pins at 0 for the equivalence proofs;
- the supplies fed at the 726 strap ends on the die edges
  (``signoff/lpa_top.sources.toml``) instead of over every strap;
- the 240 SRAM address and mask pins under ``[[timing.macro_pin]]``.

TS0 (05:44, on T10) gave SIGNOFF PASS, but on a netlist that a clean checkout
does not rebuild (see T11), so it is not counted. TS1 ran the whole
sign-off with ``--record`` on T11's final DEF and GDS, which ``make final-top``
builds from the committed files, at 06:28:

::

    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    12 of 12 items passed, 143 s
    PASS  rtl          6 of 6 items passed, 304 s
    PASS  electrical   37 of 37 items passed, 453 s
    PASS  slack        84 of 84 items passed, 461 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  clocks       26 of 26 items passed, 817 s
    PASS  lvs          11 of 11 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1590 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=2.9743e+05 wire_length_um=2.6249e+06 power_mw=254.81 period_ns=9.615 setup_slack_ns=0.019127 hold_slack_ns=0.061221
    SIGNOFF PASS lpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

======================  ==========================================================
Item                    TS1
======================  ==========================================================
setup, func at ss       +0.019 ns, u_rst_sync.stage2 to u_lane0/rst_n
hold, shift at ff       +0.061 ns, u_reg_bridge.held_addr[5] to reg_addr[5]
hold, func at ff        +0.184 ns
IR drop                 0.82% VGND, 0.92% VPWR (limit 2%), fed at the strap ends
power                   254.8 mW on test=workload (tt, 6 mW a macro, estimate)
port skew at ss         0.226 ns on clk (limit 0.5), 0.087 ns on hclk (0.6)
======================  ==========================================================

A CI rehearsal from a clean clone of commit 8d1bfa4 then built the same
netlist, final DEF and GDS, byte for byte. The recorded figures are in
``runs/signoff.csv``. The project's own checks ran
on this run's netlists and parasitics (``make checks CHECK_STAGE=signoff``) and
the scan checks on the final layouts:

::

    func       0.209        0.00     0.432        0.00  PASS     (flat timing at ss)
    capture   17.631        0.00     0.063        0.00  PASS     (flat timing at ff)
    skew 0.704 ns (limit 0.7) from u_regs.g_palette[9].b_value[9]$_DFF_PP0_/CLK to u_stack0.u_mem_surf.u_sram.u_macro/clk1  FAIL
    skew 0.262 ns (limit 0.7) ...  PASS     (ff)
    PASS SRAM paths at ss_100C_1v60          (read >= 0.800 ns, offsets <= 0.062 ns, pin slew <= 0.049 ns)
    SCAN SHIFT PASS                          (16 chains)

Not signed off, then: the clock tree check misses by 4 ps at ss, and stays in
the pending items. Sign-off's own clock check counts only the top's own
registers and passes. The worst setup path, the synchronized reset into lane
0, has 19 ps, so this layout closes with almost no margin there.

make signoff from a clean clone
===============================

``make -j2 signoff`` from a clean clone of fca8d81 (07:06) rebuilt both levels
and ran both whole sign-offs side by side. The lane passed (27 passed, its
record within 2% of L4). The top failed lvs, levels and record, all because its
run read the lane's run before that one had finished: LVS and levels found no
passing lane run, and the power left out the four lanes (159.4 mW against
254.8). ``make signoff`` now runs the two one after the other. Run again on the
same clone at 07:39 with the lane's run in place, ``--only
lvs,levels,power,record`` passed all four. The project's flat timing and clock
tree checks on the clone's sign-off views gave the same figures as on TS1 (flat
timing PASS, skew 0.704 ns at ss FAIL). A whole sequential ``make signoff`` has
not been run yet.

TS2: the closed top
===================

TS2 is the whole sign-off run of T14 (commit caecfdf) on the lane of L6, with
``--record``. It passed every check that applies, among them the outline goals
(die 5.7345 mm2 against at most 5.75 mm2)::

    PASS  slack        84 of 84 items passed, 437 s
    PASS  crossings    12 of 12 items passed, 228 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.52088 hold_slack_ns=0.06229 power_mw=255.73 ...
    SIGNOFF PASS lpa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The drop was 0.90% on ``VPWR`` (16.2 mV at stack 1's slot 0 macro) and 0.79% on
``VGND``, fed only at the 746 strap ends on the die edges. The project's checks on
the run's netlists and parasitics are in the closing record
(``close_block.rst``): flat timing passes in every mode at ss and ff, the clock
tree passes with 0.686 ns of skew at ss, and the SRAM paths pass.

An earlier sign-off run of T13 stopped in parasitics, slack, power and IR: the
clock gates' trim buffers carried escaped brackets in their names, and the
extraction's SPEF did not parse at the first of them. T14 renamed them and
changed nothing else.
