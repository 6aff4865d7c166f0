====================================================
Testbench, coverage and mutants through the sign-off
====================================================

Run B1 is the sign-off command's function group on the RTL of commit 6636a32
(``--only lock,design,bench,mutants,coverage``, four cores). All ten testbench
runs passed, coverage reached 99.1% of lines and 98.1% of branches, and the
mutants met both bars.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  mutants      2 of 2 items passed, 633 s
    figures: bench_fragments_per_kcycle=2000 bench_drain_cycles=256 bench_cycles=6660 bench_mbist_cycles=5343

==================  ==========  =============================
Item                Result      Bar
==================  ==========  =============================
lines               99.07%      90% (852 of 860)
branches            98.09%      90% (308 of 314)
mutants, all        26 of 30    85% (1 more proved equivalent)
mutants, control    19 of 20    70% (1 more proved equivalent)
==================  ==========  =============================

Five mutants survived and each needs a better test:

::

    survivor 6 (all): rtl/lpa_reg_bridge.sv:127: u_reg_bridge.reg_access is never reset
    survivor 7 (all): rtl/lpa_distributor.sv:119: u_distributor.end_pending is never reset
    survivor 16 (all): rtl/lpa_reset_sync.sv:13: u_rst_sync.stage1 is never reset
    survivor 18 (all): rtl/lpa_lane.sv:186: u_lane2.u_hazard.c_drain stuck at 1 in 'c_valid & c_drain', in the logic of u_lane2.u_resolve.drain_valid
    survivor 97 (control): rtl/lpa_tile_sequencer.sv:228: u_sequencer.lane_surf_write is never reset

Four are lost resets, which only a reset asserted while the register holds its
other value can show. Each survivor was rebuilt by hand as a copy of the RTL and
run through all ten testbench runs, with resets of minimum length placed where
the register holds 1:

- 6, 7 and 97 change no output under any reset that the specification allows.
  Each of these flops is fed a 0 during reset from logic that is itself held in
  reset, and everything that reads it is in reset as well, so it returns to 0 at
  the first clock edge inside the reset. The reset synchronizer holds the main
  domain in reset for at least two edges after any ``rst_n`` pulse.
- 16 and 18 change only the length of INIT: from the release of ``rst_n`` to
  ``surf_ready`` takes 269 clock edges on the RTL, 268 with mutant 16 (the domain
  leaves reset one edge early) and 270 with mutant 18 (lane 2 runs INIT's clear
  writes through its resolve unit, whose extra ``pix_valid`` pulses are ANDed
  with the other lanes' and never reach a port). The specification does not fix
  that latency, and a test of the RTL's present count would test its timing
  rather than the specification, so no test was added.

Two tests were added to the ``ahb`` run while looking for these: six transfers
back to back with a word transfer queued behind each of three ERROR responses,
and a DROP_CLEAR written while every lane drops fragments. Each catches a bug
planted in a copy that the earlier bench missed. Run B2 (the same command with
these tests) gave the same five survivors and the same bars.

The lines left uncovered are listed in the run's ``coverage/uncovered.txt``; they
include two lines of the lane's control and two of the memory wrapper's BIST
compare. The testbench does not run ``test_mode`` or scan, and the
``test_clk`` clock is never toggled, which the bench check notes.

Run B3: retimed reset, INIT at the ports
========================================

Run B3 is the same command on commit 7fcc167, whose RTL retimes the synchronized
main reset once more (``lpa_reset_stage``, one flop for the control logic and one
beside each lane), with the testbench changes below. A run of design, bench,
coverage and mutants on the same RTL with the B2 testbench, from an exported copy
of the commit (so without the lock check), gives the column "before" in the table.

INIT length
-----------

The retiming flop releases the ``clk`` domain one edge later, so ``surf_ready``
now rises at the 270th rising ``clk`` edge after ``rst_n`` is released (269 on the
RTL of B2, at every release in every run). The interface specification gives this
count, and what it does not depend on, in section Start after a reset. The
testbench counts the edges after every release of ``rst_n`` and fails a run in
which ``surf_ready`` rises at any other edge. The only INIT it skips is the one in
which the ``bist`` run requests a BIST start on purpose. A run that measured no
INIT at all fails too. ``make init-bad`` runs reset_main expecting 271 edges and
must see it fail:

::

    ERROR 2735.8 ns (cycle 285): surf_ready rose 270 clk edges after the release of rst_n, expected 271
    BENCH FAIL 12 errors, first: surf_ready rose 270 clk edges after the release of rst_n, expected 271

With the new testbench, the RTL of B2 and hand-built copies of the two survivors
that changed only INIT fail all ten runs: u_rst_sync.stage1 never reset (269
edges) and lane 2's ``c_drain`` stuck at 1 (271 edges).

Reset lengths
-------------

Every reset in the three reset runs now has the minimum length. The accesses
made during a reset used pulses of 30 ``clk`` and 15 ``hclk`` cycles, which are
now 10 and 5, and the read that must start during ``rst_n`` is made inside the
10-cycle pulse. The testbench counts each pulse in edges of its own clock and
fails one that is shorter than the minimum. From the B3 logs:

==============  ===========================  ============================
Run             ``rst_n`` pulses             ``hresetn`` pulses
==============  ===========================  ============================
reset_main      26, 10 edges (one of 12)     1, 5 edges
reset_bus       1, 10 edges                  25, 5 edges
reset_both      25, 10 edges                 25, 5 edges
==============  ===========================  ============================

The pulse of 12 edges is the reset in test mode below, of which 10 edges come
after test mode ends. INIT was measured after 12, 1 and 11 of these releases.
Other releases were followed by another reset before INIT ended.

Survivors
---------

The new RTL changed the draw. The mutant on u_rst_sync.stage1 is no longer drawn,
lane 2's ``c_drain`` is now number 19, and survivor 13 is new. It holds
u_rst_sync's test-mode path at 1, so that ``rst_n`` no longer reaches the ``clk``
domain in test mode. reset_main now ends with a reset in test mode. The bench
raises ``test_mode`` while ``clk`` and ``hclk`` are low and asserts ``rst_n`` with
the design's clocks stopped. It then checks that ``surf_ready``, ``frag_ready``
and ``pix_valid`` fall at once, and holds ``rst_n`` for 10 more ``clk`` cycles
after leaving test mode. ``test_clk`` is still never toggled. A copy with mutant
13 fails reset_main with
``rst_n in test mode with the clocks stopped left surf_ready 1``.

Survivors 6, 7 and 97 each lose the asynchronous reset of one flop. With
``test_mode`` low, ``rst_n`` pulls ``rst_core_n`` and every ``rst_lane_n`` low at
once, and they rise together at the third ``clk`` edge after the release, so every
``clk`` flop is held in reset through at least 13 edges. In the B1 record we
claimed that none of the three changes an output. That holds for 7 and 97, in
their registers as well as at the ports. For 6 it holds at the ports only.

- 7, ``u_distributor.end_pending``: its input is ``last_accepted``, which is reset,
  and its only reader is ``lane_end``, which is reset by the same signal. At the
  first edge inside the reset the mutant loads 0 as the RTL does, and every
  register agrees from then on. Before that edge only ``end_pending`` itself
  differs, and ``lane_end`` is held at 0.
- 97, ``u_sequencer.lane_surf_write``: its input is ``surf_valid & surf_ready``,
  and ``surf_ready`` is reset, so it loads 0 at the first edge inside the reset.
  Its only readers are the four lanes' ``surf_mem_write`` flops, which are reset
  by ``rst_lane_n``. That reset falls and rises with ``rst_core_n``, because the
  stage flops share clock, input and reset. Only the mutated flop differs, and
  only until that edge.
- 6, ``u_reg_bridge.reg_access``: its input ``access_start`` is 0 in reset, since
  ``clk_up`` is reset. But ``reg_access`` also enables ``read_data``, which has no
  reset. If ``rst_n`` is asserted in the one cycle of an access where
  ``reg_access`` is high, the mutant loads ``read_data`` at the first edge inside
  the reset with the registers' reset value, while the RTL keeps the data of the
  access before. A copy that read 0xdeadbeef and was then reset during the next
  access held 0xdeadbeef in ``read_data`` on the RTL and 0 in the mutant. No port
  can show it. The access that was cut off gets no acknowledge and ends with
  ERROR, ``ahb_rdata`` loads ``host_rdata`` only when an access is done, and every
  acknowledge is raised at the edge where ``reg_access`` loads ``read_data`` anew.
  The clock-gate latches of ``lpa_regs`` may also open for that one edge, but the
  palette and drop counter flops behind them are held in reset. No test at the
  ports can catch 6, so it remains a survivor.

The arguments were checked by simulation only, and no formal proof was run.
Copies of 6, 7 and 97 pass all ten runs. Dumps of the whole design in reset_main
differ from the RTL only in the mutated flop, for one ``clk`` edge in one reset,
with 6 and 97. With 7 they do not differ at all, because no reset in that run
falls in the cycle after a ``frag_last`` beat. The ``read_data`` difference of 6
was seen only in the copy built for it, since the bench's resets meet accesses
whose previous data was 0.

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  mutants      2 of 2 items passed, 576 s
    figures: bench_fragments_per_kcycle=2000 bench_drain_cycles=256 bench_cycles=6660 bench_mbist_cycles=5344

==================  ===============  ===============  ===============  ============
Item                B2               Before           B3               Bar
==================  ===============  ===============  ===============  ============
lines               99.07%           99.08%           99.08%           90%
                    (852 of 860)     (858 of 866)     (858 of 866)
branches            98.09%           97.80%           99.06%           90%
                    (308 of 314)     (311 of 318)     (315 of 318)
mutants, all        26 of 30         26 of 30         28 of 30         85%
mutants, control    19 of 20         19 of 20         19 of 20         70%
survivors           6, 7, 16,        6, 7, 13,        6, 7, 97
                    18, 97           19, 97
==================  ===============  ===============  ===============  ============

In B3, 13 is caught by reset_main and 19 by merge, although every run now
catches 19. One more mutant of each draw is proved equivalent in all three runs.
The bars are unchanged.

Not checked: ``test_clk`` is never toggled and scan never runs, and the length of
the INIT that follows a BIST run is not checked. The run "before" had no lock
check, since it ran outside the working tree.


Runs L9 and ES6: the lane's merge run and the tile drop tests
=============================================================

Lane mutant 29 (``lpa_merge.sv``, line 82, bit 1 of the weakness compare
stuck at 0) survived release 1.1's lane bench, which ran the workload alone and
never makes a near-tie against slot 1. The lane's design file now also runs
``+test=merge``, the top bench's merge run, which makes that case; the workload
run, its figures and the power workload are unchanged. In the lane's mutant run
(L9) 29 is caught by the merge run:

.. code-block:: text

    29,all,caught,test=merge,"rtl/lpa_merge.sv:82: bit 1 of '~{2'b0, b[WEAK_BITS-1:0]}' stuck at 0, ..."

==================  ===============  ===============
Item (lane)         L8               L9
==================  ===============  ===============
mutants, all        27 of 30         28 of 30
mutants, control    19 of 20         19 of 20
survivors           25, 26, 29, 97   25, 26, 97
==================  ===============  ===============

Release 1.2's bench is the patched testbench of ``eco/tb.patch``, with two more
runs, ``tile_drops`` and ``tile_drops_saturate``, on the patched RTL. On the
ECO'd top's configuration the mutants are 28 of 30 and 19 of 20, and the lines
and branches 99.3% and 99.1% (ES6).

From release 1.3 the patch is part of ``tb/`` and the two runs are in the main
bench on the RTL with the tile drop unit. On the sign-off runs of release
1.3 the top's mutants are 28 of 30 and 19 of 20, its lines and branches 99.3%
and 99.1% (TS10), and the lane's mutants 28 of 30 and 19 of 20 (L13).
