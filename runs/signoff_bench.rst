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
