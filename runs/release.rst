========
Releases
========

Release 1.4
===========

Release 1.4 is commit 861259d, the base built from RTL at both levels at the
outlines delivered at RTL freeze, with the lane's pins in their delivered
places and STATUS.DROPPED in the RTL, and the views that ``make signoff`` and
``make handoff`` build from it (run R8). Both levels give SIGNOFF PASS with the
release bars. One project target is missed and listed in ``signoff/pending``:
the lane's utilization, 68.7% against 60%, so the block is not signed off at
every target.

Run R8
------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 861259d
with an empty build folder (16:17 to 17:02), beside a CI run of the same commit.
It built both levels from RTL, signed off the lane and the top with the release
bars, and ran the project's checks; make exited 0.

::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    skew 0.601 ns (limit 0.7) from u_lane0/u_merge.drop$_DFF_PN0_/CLK to u_sequencer.g_store[5].entry_data[116]$_DFF_P_/CLK  PASS
    PENDING lane utilization: 68.7% (target 60 +- 1.5) (listed as floorplan-lane-utilization)
    PASS: 0 of the checks above failed, 1 listed miss open
    SCAN SHIFT PASS

The lock check has nothing to compare in a clean clone; ``signoff lock`` in the
working checkout passed. Sign-off passed with the release bars while
``signoff/pending`` listed the project's own key for the utilization miss, so
that miss is reported by the floorplan check alone. The final DEF and GDS of both levels equal those of L14 and T30
byte for byte (SHA-256 prefixes 32fe2b6c91f3 for the lane's DEF, 31e9ce8e5f1b
and 11898fdb0d07 for the top's DEF and GDS), so the figures are those of L14
and TS13: lane setup +0.424 ns and hold +0.045 ns, top +0.291 ns and +0.047 ns,
power 191.7 mW, static drop 0.656% on ``VPWR``.

The project's checks passed on the same build: flat timing (``func`` setup
+0.457 ns at ss, hold +0.041 ns at ff, +0.019 ns in ``shift``), the clock tree
at ss, tt and ff (skew 0.601, 0.322 and 0.192 ns) and in shift, SRAM paths at
ss and ff, the floorplan check of both levels with the utilization miss
listed, the scan check and the shift simulation through every chain, the
four-state reset check, and the BIST run and its fault test.

``make handoff`` on R8's build wrote 83 files and read back every view
(``handoff: 83 files at 861259d0b4a0 (clean), 0 problems``), and ``make
handoff-selftest`` failed the read-back of the constraint file that sources
another, as it must. ``.ci/run`` with an empty ``HOME`` passed 27 of 27 checks
on 861259d in 16.9 minutes, beside R8.

Release 1.3.1
=============

Release 1.3.1 is commit 15f4884, release 1.3's top with STATUS.DROPPED made
from spare cells in met1 to met3 alone, and the views that ``make signoff`` and
``make handoff`` build from it (run R7). It is signed off: SIGNOFF PASS for
``lpa_lane`` and ``lpa_top_eco`` with the release bars.

Run R7
------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 15f4884
with an empty build folder (06:12 to 07:21), beside the development checks on
ES12; the pending list was empty. It built both
levels from RTL, checked them against release 1.3's digests, applied the
patches, synthesized and proved the patched top, ran the ECO stage, signed off
the lane and the ECO'd top with the release bars, and ran the project's checks
on the ECO'd top; make exited 0.

::

    base: build/lpa_top/pnr/final.def is release 1.3's (95adeba6d54b)
    base: build/lpa_top/final.gds is release 1.3's (c18b5d103cf0)
    base: build/lpa_lane/pnr/final.def is release 1.3's (c82efa4cc70b)
    base: build/lpa_lane/final.gds is release 1.3's (d8152204a95b)
    plan: 35 edits, 24 nets touched, 13 spares used
    edit: 35 pins moved, 24 nets touched, 211547 cells as before
    held route: 21666 nets held as 509018 special shapes, 24 nets to route, 6 of them branches
    splice: 12 new, 6 rerouted and 6 tapped nets of 21684 from build/lpa_top_eco/pnr/routed.def
    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  frozen       12 of 12 items passed
    PASS  goals        9 of 9 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lpa_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    masks: 52 layers compared, 0 changed outside the allowed ones

The lock check has nothing to compare in a clean clone; ``signoff lock`` in the
working checkout passed (2 of 2 locked files unchanged). The rebuilt release
1.3 layouts matched R6's digests, and the ECO'd top is that of the development
run E36 byte for byte (SHA-256 prefixes ab61204c793a for the DEF and
deb754b8f55a for the GDS). The figures equal ES12's: top setup +0.526 ns and
hold +0.052 ns, lane +0.369 ns and +0.008 ns, power 189.65 mW, static drop
0.646% on ``VPWR``, cells added, removed, moved and resized 0, nets rerouted 24.

The project's checks passed on the same build: flat timing (``func`` setup
+0.552 ns at ss, hold +0.025 ns at ff), the clock tree at ss, tt and ff (skew
0.696, 0.368 and 0.230 ns) and in shift, SRAM paths at ss and ff, the floorplan
check of the lane and the ECO'd top (13 spares used, every input of them off its
tie net, the rest judged as spares), the mask comparison with release 1.3's GDS,
the scan check and the shift simulation through every chain, and on the patched
RTL ``xcheck``, the BIST run and the BIST fault test (stuck cells found as flags
7 and 0). The new-path check, added in a later commit, ran on R7's views from
the working checkout: setup +2.446 ns and hold +0.369 ns into the flag's
register, +5.808 and +0.743 ns from it to the read data register.

``make handoff`` at 15f4884 stopped on a missing report: it still took the
flat timing and clock reports from release 1.3's checks (``build/checks/signoff``),
which a build of release 1.3.1 does not make. Commit 0ce382f takes them from the
ECO'd top's checks, and ``make handoff`` of 0ce382f on R7's build wrote 83 files and read back every view with no problem (``handoff: 83 files at 0ce382f25210 (clean), 0 problems``).
``make handoff-selftest`` failed the read-back of the constraint file that
sources another, as it must. ``.ci/run`` with an empty ``HOME`` passed 38 of 38
checks on 9cfca25 in 36.7 minutes, beside a sign-off run of the ECO'd top, and
39 of 39 on bc39c58 in 25.9 minutes on an otherwise idle machine.

Release 1.3
===========

Release 1.3 is commit 055e3c5, the base built from RTL at both levels with the
tile drop counts in the RTL and spare cells at both levels, and the views that
``make signoff`` and ``make handoff`` build from it (run R6). It is signed
off: SIGNOFF PASS for ``lpa_lane`` and ``lpa_top`` with the release bars.

Run R6
------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of 055e3c5
with an empty build folder (00:11 to 01:26); the pending list was empty. It
built both levels from RTL, signed off the lane and the top with the release
bars, and ran the project's checks; make exited 0. ``make handoff`` and
``make handoff-selftest`` followed on the same build.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  slack        84 of 84 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS lpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clean clone, which holds no locked
copy beside it; ``signoff lock`` in the working checkout passed (2 of 2 locked
files unchanged). Both layouts are those of the development runs L13 and T27
byte for byte: SHA-256 prefixes 95adeba6d54b (top DEF), c18b5d103cf0 (top
GDS), c82efa4cc70b (lane DEF) and d8152204a95b (lane GDS). The figures equal
those of L13 and TS10: lane setup +0.369 ns and hold +0.008 ns, top setup
+0.523 ns and hold +0.052 ns, power 189.67 mW, top cell area 282,637 um2.

The project's checks passed on the same build: flat timing (``func`` setup
+0.552 ns at ss, hold +0.025 ns at ff), the clock tree at ss, tt and ff (skew
0.695, 0.368 and 0.230 ns) and in shift, SRAM paths at ss and ff, the
floorplan check on both levels' placed and final DEFs with the spares (20
clusters at the top, 16 in the lane, none in a channel, lane utilization
60.4%), the scan check (16 chains of 1,453 or 1,454 flops, each through all
four lanes) and the shift simulation through every chain, ``xcheck``, the BIST
run and the BIST fault test (stuck cells found as flags 7 and 0).

``make handoff`` wrote 83 files and read back every view with no problem
(``handoff: 83 files at 055e3c5c7c29 (clean), 0 problems``), and the
self-test failed the read-back of the constraint file that sources another,
as it must. ``.ci/run`` with an empty ``HOME`` passed 27 of 27 checks on
c032c29 (41 minutes, the same DEFs as L13 and T27) and on ab7d052, which runs
the testbench's sign-off checks beside the layout flow (28.8 minutes).

Release 1.2.1
=============

Release 1.2.1 is commit 01bc1f6, release 1.2 with the ECO stage routed with
release 1.1's wires held, and the views that ``make signoff`` and
``make handoff`` build from it (run R5). Its function, patches and tests are
release 1.2's. It is signed off: SIGNOFF PASS at the lane and the ECO'd top.

Run R5
------

One ``make signoff`` ran from a clean clone of 01bc1f6 with an empty build
folder (19:00 to 20:33, beside a CI run), without the release bars, as R4; the
pending list was empty. It built release 1.1's levels, the patched sources and
their synthesis, ran the ECO stage, signed off the lane and the ECO'd top, and
ran the project's checks on the ECO'd top; make exited 0. ``make handoff`` and
``make handoff-selftest`` followed on the same build.

::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed
    PASS  goals        9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    SIGNOFF PASS lpa_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The ECO'd top's layout is the development run E27's byte for byte (final DEF
and GDS SHA-256 prefixes df2bea05e67d and 7b7a606df130), and its figures equal
ES10's: setup +0.0610 ns, hold +0.0383 ns, power 186.26 mW, 570 cells added,
none removed, moved or resized, 651 nets rerouted against 660. Release 1.1's
top and lane GDS in the same build are R2's (63e7abb69de4 and b93a00e3e426).
The record check compared the figures with ``runs/signoff.csv``, which still
holds ES6's, and passed within its 2%.

The project's checks passed on the same build: flat timing (``func`` setup
+0.058 ns at ss, hold +0.043 ns at ff), the clock tree at ss, tt and ff (skew
0.646, 0.356 and 0.219 ns) and in shift, SRAM paths at ss and ff, the
floorplan check (lane utilization 59.7%, channels 29.44 um, every pin as
planned), the scan check (16 chains of 1,443 or 1,444 flops, each through all
four lanes) and the shift simulation through every chain, ``xcheck``, the BIST
run and the BIST fault test (stuck cells found as flags 7 and 0).

``make handoff`` wrote 83 files and read back every view with no problem
(``handoff: 83 files at 01bc1f6a455b (clean), 0 problems``), and the self-test
failed the read-back of the constraint file that sources another, as it must.
``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``, passed
35 of 35 checks (19:33 to 20:17, beside R5).

Release 1.2
===========

Release 1.2 is commit 0e614dd, release 1.1 with the tile drop registers added
to its routed top by an ECO, and the views that ``make signoff`` and
``make handoff`` build from it (run R4). It is not signed off: the ECO'd top's
goal on nets rerouted is open (1,722 against 660), and every other check passes.

Run R4
------

One ``make signoff`` ran from a clean clone of 0e614dd with an empty build
folder (09:11 to 09:49, beside a CI run), without the release bars, which fail
on any open item by design. It built release 1.1's levels, the patched sources
and their synthesis, ran the ECO stage, signed off the lane and the ECO'd top,
and ran the project's checks on the ECO'd top. ``make handoff`` and
``make handoff-selftest`` followed on the same build.

::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed
    OPEN  goals        8 of 9 items passed
            fail nets_rerouted: 1722 (at most 660) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN lpa_top_eco (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults

The figures equal R3's and ES6's (setup +0.0825 ns, hold +0.0365 ns, power
186.23 mW; 593 cells added, none removed, moved or resized; 1,722 nets
rerouted), and the layouts are R3's (GDS SHA-256 prefixes: ECO'd top
05cdd1063776, release 1.1's top 63e7abb69de4 and lane b93a00e3e426, the last two
as in R2). The project's checks passed as in R3: flat timing, the clock tree
(skew 0.647, 0.360 and 0.220 ns), SRAM paths, floorplan, the scan check (1,443
to 1,444 flops) and the shift simulation, ``xcheck``, the BIST run and its fault
test. ``make handoff`` wrote 83 files and read back 62 views with no problem
(``handoff: 83 files at 0e614dd5a300 (clean), 0 problems``), and the self-test
failed the sourcing file as it must. ``.ci/run`` on the same commit, with an
empty ``HOME``, passed 35 of 35 checks (about 23 minutes of check time).

Run R3
------

R3 was the same release run on commit 7178d35. It failed gate-level simulation
of the ``tile_drops`` run, which the testbench fix of 0e614dd cleared (the ECO's
run record gives the cause).

One ``make signoff`` ran from a clean clone of that commit with an empty build
folder (08:29 to 08:57), without the release bars, which fail on any open item
by design. It built release 1.1's lane and top, the patched sources and their
synthesis, ran the ECO stage, and signed off the lane and the ECO'd top. The
ECO'd top's run failed, so make stopped there, and a second make on the same
build ran the rest of the target's steps: the project's checks on the ECO'd
top, the floorplan and scan checks, the shift simulation, the four-state reset
check, and the BIST run and its fault test on the patched RTL.

R3 sign-off
-----------

::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=tile_drops: fails from ones: ... read sweep: the copy never fell among the reads
            fail final/test=tile_drops: fails from seed2, seed3, ones: ... read sweep: the copy never fell among the reads
    OPEN  goals        8 of 9 items passed
            fail nets_rerouted: 1722 (at most 660) [open: ...]
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL lpa_top_eco (not signed off): 29 passed; failed: gatesim; open: goals; not applicable: lock, rebuilt, faults

Every other check of the ECO'd top passed, among them frozen (ports, pins, pin
order, outline and placement unchanged; 593 cells added, none removed, moved or
resized), equiv and rtl against the patched RTL, slack in every mode and
corner, clocks, electrical, DRC, LVS, IR, bench (12 runs), coverage and mutants.
The record check compared the figures with ``runs/signoff.csv``, which holds
ES6's, and passed; setup +0.0825 ns, hold +0.0365 ns and power 186.23 mW equal
ES6's. The lock check does not apply in a clone without the locked limits beside
it; it passed in the checkout.

The project's checks on the same build all passed: flat timing (``func`` setup
+0.224 ns at ss, hold +0.041 ns at ff, ``shift`` hold +0.037 ns), the clock
tree (skew 0.647, 0.360 and 0.220 ns at ss, tt and ff), SRAM paths at ss and
ff, the floorplan check, the scan check (16 chains of 1,443 or 1,444 flops) and
the shift simulation through every chain, ``xcheck``, the BIST run and the
BIST fault test (stuck cells found as flags 7 and 0).

Release 1.1's layouts in the same build are R2's: its top and lane GDS have the
SHA-256 prefixes 63e7abb69de4 and b93a00e3e426. The ECO'd top's GDS is
05cdd1063776.

R3 hand-off
-----------

``make handoff`` on the same build wrote 83 files and read back 62 views with no
problem (``handoff: 83 files at 7178d355b806 (clean), 0 problems``), with the
ECO'd top's views from its sign-off run and the lane's of release 1.1.
``make handoff-selftest`` failed the read-back of a constraint file that sources
another, as it must.

R3 CI
-----

``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``, passed
35 of 35 checks in about 20 minutes of check time; the ECO's checks in it (the
patched sources, their model tests, the ECO configuration's lock, design,
bench, coverage and mutants, and the patched synthesis with its equivalence)
took about 8 minutes.

Release 1.1
===========

Release 1.1 is commit 970f46a and the views that ``make signoff`` and
``make handoff`` build from it (run R2). One
``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of that commit
with an empty build folder (02:51 to 03:17), and ``make handoff`` ran on the
same build. The build folder of the development runs was not on the machine, so
the layouts were not compared byte for byte with L8 and TS9. The record check
compared the run's figures with ``runs/signoff.csv``, which holds L8's and TS9's,
and passed at both levels; the slacks, power, cell area and wire length equal
theirs to every printed digit, and the lane's layout picture equals L8's byte for
byte.

Sign-off
--------

::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars were applied (``--release``), with no pending item. The lock
check does not apply in a clone without the locked limits beside it; it passed
in L8 and TS9. The same run passed the project's checks: flat timing, clock tree
(ss, tt, ff and the shift mode's trees) and SRAM paths on the sign-off runs'
netlists and parasitics, the floorplan check (lane utilization 59.7%, channels
29.44 um, every pin as planned), the scan check (16 chains of 1,434 or 1,435
flops, each through all four lanes) and the shift simulation on every chain on
the final layouts, and the four-state reset check.

=======  =============  =============  ====================================
Level    Setup at ss    Hold at ff     Power, workload at tt
=======  =============  =============  ====================================
lane     +0.501 ns      +0.054 ns      10.15 mW
top      +0.092 ns      +0.039 ns      185.8 mW (the 6 mW a macro estimate in)
=======  =============  =============  ====================================

Timing
------

Worst slack flat across both levels, in ns, from the project's flat timing check
on the sign-off parasitics:

=======  ============  ============  ============  ============
Mode     Setup at ss   Hold at ss    Setup at ff   Hold at ff
=======  ============  ============  ============  ============
func     +0.230        +0.242        +3.033        +0.045
shift    +12.902       +0.144        +17.412       +0.039
mbist    +0.230        +0.246        +3.033        +0.045
capture  +12.902       +0.144        +17.412       +0.039
=======  ============  ============  ============  ============

::

    func setup u_sequencer.g_store[0].entry_data[120]$_DFF_P_/SCD   (ss)
    func hold  u_sequencer.g_store[4].entry_data[129]$_DFF_P_/SCD   (ff)
    shift hold u_stack2.u_mem_surf.shadow[15]$_DFF_P_/SCD           (ff)
    skew 0.634 ns (limit 0.7) from u_lane1/u_resolve.g_datapath[1].stage3_valid$_DFF_PN0_/CLK to u_stack0.u_mem_slot0.u_sram.u_macro/clk0  PASS

Clock insertion from the ``clk`` port, from the clock tree check:

=======  ============  ===========  ==========================
Corner   Insertion     Skew         Inside a lane (limit 3.3)
=======  ============  ===========  ==========================
ss       6.272 ns      0.634 ns     3.047 ns
tt       3.433 ns      0.353 ns     1.682 ns
ff       2.246 ns      0.217 ns     1.123 ns
=======  ============  ===========  ==========================

In the shift mode the fabric tree's mean is 0.055 ns ahead of the main tree's
at ss. The slowest SRAM read keeps 0.781 ns of slack at ss (stack 2, slot 0),
and a read capture comes at most 0.136 ns after its macro clock; both rest on the
macros' typical-only view and are estimates.

Static drop
-----------

=======  ======  ============================  ====================================
Level    Rail    Worst drop                    Where
=======  ======  ============================  ====================================
top      VPWR    0.63% (11.4 mV), limit 2%     stack 1's slot 0 macro
top      VGND    0.55% (9.97 mV), limit 2%     stack 2's slot 0 macro
lane     VPWR    0.018% (0.33 mV), limit 1%    an input buffer at (4.14, 908.48)
lane     VGND    0.013% (0.23 mV), limit 1%    a clock buffer at (94.30, 563.04)
=======  ======  ============================  ====================================

Hand-off
--------

``make handoff`` wrote 83 files in 38 s and read back all 62 views, and
``make handoff-selftest`` failed the read-back on a view that sources the
sign-off command's SDC helper, as it must::

    READ build/handoff/lpa_top.gds: top cell lpa_top, 3478.98 x 1648.32 um, 361 cells, blocks lpa_lane, sky130_sram_1kbyte_1rw1r_32x256_8 merged
    READ build/handoff/lpa_lane_ff_n40C_1v95.lib: cell lpa_lane, 500 pins linked, clocks clk, 498 setup and 498 hold ends timed (worst 4.270 and 0.058 ns at a 10 ns period)
    READ build/handoff/lpa_top_shift_ss_100C_1v60.lib: cell lpa_top, 593 pins linked, clocks test_clk, 572 setup and 571 hold ends timed (worst 5.639 and 0.881 ns at a 10 ns period)
    handoff: 83 files at 970f46a2fded (clean), 0 problems, manifest build/handoff/manifest.csv

Each timing view was written in a session with one corner loaded, so the fast
views carry the fast corner's delays (the lane's hold ends read 0.058 ns at ff
against 0.188 ns at ss). CI runs (``.ci/run``, empty home folder) on clean
clones of 970f46a and of the commit that records this release passed 27 of 27
checks each.

Release 1.0 was rebuilt on the same machine after R2, by one ``make signoff``
from a clean clone of 07e3ed9 (03:20 to 03:45). Both levels gave SIGNOFF PASS
and every project check passed, with the lane at +0.412 ns setup and +0.048 ns
hold, the top at +0.521 ns and +0.062 ns, and 255.7 mW, as in R1.

Open items
----------

No item is pending. The thin margins and the weak points are listed in the
README and in ``recovery.rst``.

Release 1.0
===========

Release 1.0 is commit 07e3ed9 and the views that ``make signoff`` and
``make handoff`` build from it. One ``make signoff`` ran from a clean clone of
that commit with an empty build folder (13:05 to 13:59), and ``make handoff``
ran on the same build. The clone rebuilt both levels' GDS byte for byte as in
runs L6 and TS2, and every figure below equals theirs.

Sign-off
--------

::

    SIGNOFF PASS lpa_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check does not apply in a clone without the locked limits beside it; it
passed in TS2. The record check compared the run's figures with
``runs/signoff.csv`` and passed at both levels. The same run passed the
project's checks: flat timing, clock tree and SRAM paths on the sign-off runs'
netlists and parasitics, the floorplan check (lane utilization 60.0%, channels
29.44 um, every pin as planned), the scan check and the shift simulation on the
final layouts, and the four-state reset check.

Timing
------

Worst slack flat across both levels, in ns, from the project's flat timing check
on the sign-off parasitics:

=======  ============  ============  ============  ============
Mode     Setup at ss   Hold at ss    Setup at ff   Hold at ff
=======  ============  ============  ============  ============
func     +0.411        +0.457        +3.259        +0.091
shift    +14.172       +0.167        +17.749       +0.058
mbist    +0.411        +0.463        +3.221        +0.091
capture  +14.172       +0.167        +17.749       +0.058
=======  ============  ============  ============  ============

::

    func setup u_lane2/u_resolve.g_datapath[2].stage3_product[0][19]$_DFF_P_/D   (ss)
    shift hold  ahb_rdata[25]                                                    (ff)
    skew 0.686 ns (limit 0.7) from u_lane0/u_ctrl.read_pointer[4]$_DFFE_PN0P_/CLK to u_stack2.u_mem_slot1.u_sram.u_macro/clk0  PASS

Shift and capture give the same worst paths, because neither runs through the
scan multiplexers' selected inputs. Sign-off's own figures, one mode and corner
at a time: the lane +0.412 ns setup and +0.048 ns hold, the top +0.521 ns and
+0.062 ns.

Static drop and power
---------------------

=======  ======  ============================  ====================================
Level    Rail    Worst drop                    Where
=======  ======  ============================  ====================================
top      VPWR    0.90% (16.2 mV), limit 2%     stack 1's slot 0 macro
top      VGND    0.79% (14.3 mV), limit 2%     stack 2's slot 0 macro
lane     VPWR    0.019% (0.33 mV), limit 1%    a clock buffer at (11.04, 810.56)
lane     VGND    0.017% (0.31 mV), limit 1%    a clock buffer at (100.28, 535.84)
=======  ======  ============================  ====================================

The top is fed only at the 746 strap ends on its die edges, the lane at its
supply pins. The workload at tt draws 255.7 mW in the block, of which 24.0 mW in
each lane. Macro power is an estimate: sign-off adds 6 mW to each macro's
typical Liberty figure.

Hand-off
--------

``make handoff`` wrote 53 files in 41 s and read back all 32 views::

    READ build/handoff/lpa_top.gds: top cell lpa_top, 3478.98 x 1648.32 um, 360 cells, blocks lpa_lane, sky130_sram_1kbyte_1rw1r_32x256_8 merged
    READ build/handoff/lpa_top.lef: macro lpa_top 3478.98 x 1648.32 um, 593 signal pins as in the netlist, supplies VGND on met4/met5, VPWR on met4/met5
    handoff: 53 files at 07e3ed9776dd (clean), 0 problems, manifest build/handoff/manifest.csv

A CI run (``.ci/run``) on a clean clone of b0b6614, whose layout inputs equal
07e3ed9's, passed 27 of 27 checks.

Open items
----------

No item is pending. The thin margins and the weak points are listed in the
README and in ``close_block.rst``.
