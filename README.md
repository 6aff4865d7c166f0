# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level of release 1.2.1 (stage run E27, signed off in R5)](runs/pictures/lpa_top_small.png)

The routed top of release 1.2.1 is in `runs/pictures/lpa_top_route.png`, the
new cells of its ECO in `runs/pictures/lpa_top_eco_window.png` (both from E27),
and the routed lane in `runs/pictures/lpa_lane_route.png`.

**Status: release 1.2.1 signed off: SIGNOFF PASS at the lane and the ECO'd top
(run R5).** Release 1.2 added four read-only registers, TILE_DROPS0..3, which
give each lane's drops in the last tile whose drain has started with that
tile's number (interface specification, section Tile drop counts). They were
added as a functional ECO on release 1.1's routed top: the RTL, testbench and
model changes are patches in `eco/`, and the stage `flow/eco/tiles.tcl` adds the
new cells to release 1.1's final database without moving, resizing or removing
any of its cells. Release 1.2 missed the ECO's own target on nets rerouted
(1,722 against 660), because the router moved the wires of about 1,060
unchanged nets to make way. Release 1.2.1 keeps release 1.2's function, patches
and tests and routes the stage anew: every detailed route holds release 1.1's
unchanged wires as special wires in a session of its own and splices the new
wiring back, so that 651 nets are rerouted (sign-off's count, ES10 and R5) and
every check passes (`runs/eco.rst`). Releases 1.2, 1.1 (SIGNOFF PASS at both
levels, run R2) and 1.0 still build from their commits.

The RTL was frozen at commit 89f9a48. Three changes followed, each for the reason
given in the specification: the reset retiming stage (release 1.0), clock
gating of the registers that clocked without loading (release 1.1), and the
tile drop counts (release 1.2, as a patch). Both levels' outlines and pin
plans, the clocks, port budgets, resets, power, scan and BIST are in the
integration notes (`doc/integration.rst`), and `make handoff` gathers the
hand-off views (see Release below).

## Targets and results

Release 1.2.1's lane is release 1.1's, signed off again in R5 (and in L9 for
release 1.2). Its top figures come from the sign-off run ES10 of the ECO'd top
of stage run E27 and the project's checks on it; the release run R5 rebuilt the
same layout from a clean clone and passed the same way. Release 1.2's figures
are in `runs/eco.rst`.

| Target | Specification | Release 1.2.1 | Run | Release 1.1 | Run | Release 1.0 | Run |
|---|---|---|---|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | every mode and corner met: top setup +0.061 ns, hold +0.038 ns; flat func setup +0.058 ns at ss, hold +0.043 ns at ff; lane as in 1.1 | ES10, R5 | lane setup +0.501 ns, hold +0.054 ns; top +0.092 / +0.039 ns; flat +0.230 / +0.039 ns | L8, TS9 | lane +0.412 / +0.048 ns, top +0.521 / +0.062 ns, flat +0.411 / +0.058 ns | L6, TS2 |
| Power, workload at tt | (no limit; the 6 mW a macro estimate included) | 186.3 mW | ES10 | 185.8 mW (lane 10.15 mW, macros 48.2 mW by Liberty and 72 mW estimate) | TS9 | 255.7 mW (lane 24.00 mW) | TS2 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | ES10 bench | 2000 | TS9 bench | 2000 | B3 |
| Drain | 256 cycles a tile | 256 cycles | ES10 bench | 256 | TS9 bench | 256 | B3 |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,344 cycles, every macro passes; a stuck cell sets exactly its macro's flag | ES10 bench, R5 (`make bist-fault-eco`) | 5,344 | TS9 | 5,344 | TS2 |
| Size | about 104,000 cells | 92,604 cells as placed: release 1.1's 92,034 and 570 added by the ECO | E27, L8 | 92,034 cells as placed: 4,001 clock tree cells, 877 hold buffers, 8,601 repair buffers, 2,871 diodes | T22, L8 | 102,634 | T14, L6 |
| ECO: cells added | the unit's 440 and an allowance, 774 in all | 570 (as sign-off counts them; no diode) | ES10 | | | | |
| ECO: cells removed, moved, resized | none | none | ES10 | | | | |
| ECO: nets rerouted | 660, the nets that the added cells drive and those whose pins the ECO changes | 651, met (570 new, 67 with changed pins, 14 held nets released) | ES10, E27 | | | | |
| Outline | within 7 mm2, a rectangle | unchanged: 3,478.98 x 1,648.32 um; lane 299.92 x 1,379.04 um | ES10 | 5.73 mm2 | T22, L8 | same | T14, L6 |
| Partition utilization | 60% | 59.7% (lane unchanged) | L9 | 59.7% | L8 | 60.0% | L6 |
| Channels between partitions | at most 30 um | 29.44 um | ES10 | 29.44 um | T22 | 29.44 um | T14 |
| Clock insertion | at most 6.8 ns; 3.3 ns inside a lane | 6.291 ns at ss, 3.439 ns at tt, 2.238 ns at ff; 3.046 ns inside a lane | ES10 | 6.272 / 3.433 / 2.246 ns; 3.047 ns | TS9 | 5.41 ns at ss | TS2 |
| Clock skew | within 0.7 ns | 0.646 ns at ss, 0.356 ns at tt, 0.219 ns at ff | ES10 | 0.634 / 0.353 / 0.217 ns | TS9 | 0.686 ns at ss | TS2 |
| Test clock trees (shift) | no limit | fabric tree -0.003 ns from the main tree's mean at ss | ES10 | -0.055 ns | TS9 | -0.920 ns | TS2 |
| SRAM path slack | 0.48 ns in func | passes at ss and ff (estimates, typical-only macro view) | ES10 | read 0.781 ns; capture at most 0.136 ns after its macro clock | TS9 | read 0.969 ns | TS2 |
| Static IR drop | 1% in a lane, 2% at the top | top 0.63%, lane 0.018% | ES10, L9 | top 0.63%, lane 0.018% | TS9, L8 | top 0.90% | TS2 |
| Scan | chains within 10%, through all lanes | 16 chains of 1,443 or 1,444 flops (0.07% apart), each through all four lanes; shift simulation passes on every chain | R5 (`make scan-shift-eco`) | 1,434 or 1,435 | T20 | 1,433 or 1,434 | TS2 |
| Coverage, mutants | 90%; 85% and 70% caught | top lines 99.3%, branches 99.1% (ES6, same RTL and bench); mutants 28 of 30 and 19 of 20; lane 28 of 30 and 19 of 20 | ES10, L9 | top 28 of 30, 19 of 20; lane 27 of 30, 19 of 20 | TS9, L8 | 28 of 30 | B3 |
| Sign-off | SIGNOFF PASS at every level | PASS at the lane and the ECO'd top from a clean clone | R5 | PASS at both levels from a clean clone | R2 | PASS | R1 |

The runs are in `runs/runs.rst`, each with a short record beside it; the ECO
of releases 1.2 and 1.2.1 is in `runs/eco.rst`, release 1.1's work in
`runs/recovery.rst`.

## Release

Release 1.2.1 is commit 01bc1f6 (tag `v1.2.1` on the commit that adds its
record). One `make signoff` from a clean clone of it, with an empty build
folder, gave SIGNOFF PASS for the lane and the ECO'd top, and every project
check passed (run R5, `runs/release.rst`); `make handoff` on the same build read
back every view. It closes the ECO's target on nets rerouted (651 against 660)
that release 1.2 left open.
Release 1.2 is commit 0e614dd (tag `v1.2`), not signed off: its ECO'd top was
SIGNOFF OPEN on nets rerouted alone (1,722, run R4).
Release 1.1 is commit 970f46a (tag `v1.1` on the commit that adds its record),
and release 1.0 is commit 07e3ed9 (tag `v1.0`). Each builds from its own commit
with `make signoff`; from release 1.2 on, `make signoff-1.1` signs off release
1.1's top from the same build.

`make signoff` from a clean checkout builds release 1.1's lane and top from the
committed sources, synthesizes the patched top and the new unit, runs the ECO
stage on release 1.1's final top, signs off the lane and the ECO'd top
(`signoff/lpa_top_eco.toml`, with the same limits as the top, a frozen table
on release 1.1's final top and the ECO's own targets), and runs the project's
checks on the ECO'd top: flat timing, clock tree at ss, tt and ff and in shift,
SRAM paths, floorplan, the scan check and the shift simulation through every
chain, the four-state reset check, and the BIST run and its fault test on the
patched RTL. It does not sign off release 1.1's top (`make signoff-1.1` does).
CI applies the patches and runs the ECO configuration's lock, design, bench,
coverage and mutants on the patched RTL, the patched synthesis and its
equivalence, and the model tests on the patched model. CI does not run the ECO
stage: with it CI would take about 35 minutes against its 30.

Open and weak items:

- The held wires lengthen the new nets (in E24 the unit's nets were 1.28 times
  their pins' half perimeter in all), so the worst flat `func` setup path at ss
  is now new: the carry chain into lane 3's running count gate enable, +0.058 ns
  (ES10). The stage closes by rounds of repair and routing on extracted wires;
  E27 closed at its fourth round, and E24, before the late nets were routed
  first, did not close in five. Another change may need more rounds.
- 14 held nets of release 1.1 were released to the router where routes knotted,
  four of them clock nets: the trim delay nets of the drop counters' gates
  (`runs/eco.rst`, section Knots).
- The model of pin access past held wires is not exact: the router found two
  pins with no way in at sites that the model had passed, and their cells moved
  again.
- The clock trunks still gain about 3 fF from new wires that cross them
  (`clktrunk_root` +3.2 fF, `clktrunk_east` +2.8 fF at ss), against 7 to 8 fF in
  release 1.2. The skew at ss is 0.646 ns against release 1.1's 0.634, and the
  latest sink 6.291 ns against 6.272; the latest is now a drop counter flop
  behind the delay line on which lane 2's new clock buffer stands, and how much
  that buffer and the released trim delay net add was not measured.
- Hold at the top is +0.038 ns (ES10) on a path of release 1.1, whose nets the
  stage may not repair; the top's setup slack is +0.061 ns.
- The insertion delay at ss is 6.291 ns against 6.8 ns. The gated branches of
  both levels are later than the ungated ones, and the tree pads every other
  branch to the latest.
- Two commit messages of the test clock's route say that it leaves the
  signed-off tree as it was; a trial build without the tap trim (X1) showed
  0.780 ns of skew, so that claim is wrong (`runs/recovery.rst`).
- Most of the top's hold buffers (619 of 769) come from the tree stage's hold
  repair, on 459 ends that missed its margin on placement estimates. That stage
  was not changed, and how many of them the routed top still needs was not
  measured (`runs/recovery.rst`).
- The macros' Liberty charges every clock edge alike, so their 48.2 mW does not
  fall with use, and the macros' clocks are not gated.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the testbench with coverage and mutants
through the sign-off command, synthesis and equivalence of both levels, the
layout flow of both levels through detailed routing and GDS, the equivalence
proof of each routed netlist with its own fault test, a gate on the slack, DRC
and antenna figures of each level's last stage, the early constraint checks,
the floorplan and scan-chain checks, the scan shift simulation and the
project's own tests (BIST fault detection, the four-state reset check), release
1.2's patched sources with their model tests, testbench, coverage, mutants,
synthesis and equivalence, and
prints `N passed, N failed`. It takes about 30 minutes.

`make checks` runs the project's checks across both levels (flat timing,
clock tree, SRAM paths) on the routed databases, or with `CHECK_STAGE=signoff`
on the sign-off run's netlists and parasitics; they are not in CI.

`make signoff` rebuilds every level from a clean checkout, runs the ECO stage
and the whole sign-off of the lane and the ECO'd top (see Release). Other targets: `make bench`, `make synth-lane`,
`make place-top`, `make floorplan-check`; see the makefiles in `tb/`, `flow/`,
`model/` and `tools/`.

Outputs go to `build/`. The layout stages rerun only when the content of their
inputs changes.

## What it needs

- The `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
  counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and which tool runs each
  step.
- OpenROAD, Verilator, Yosys and KLayout, and the sky130A PDK with
  sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.
- Python 3 with pytest and docutils (installed by `.ci/run`).

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow (setup, floorplan, grid, scan, placement, clock, routing, ECO), and release 1.2's ECO stage in `flow/eco/` |
| `eco/` | release 1.2's patches of the RTL, testbench and model, and the design file of the patched top |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `checks/` | the project's own checks across both levels |
| `scripts/` | CI summary, flow gate, generators of the feed points and pin tables |
| `tools/` | everything that names a particular tool |
