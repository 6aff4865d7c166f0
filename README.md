# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level of release 1.3 (layout run T27, signed off in TS10)](runs/pictures/lpa_top_small.png)

The routed top of release 1.3 is in `runs/pictures/lpa_top_route.png` and the
routed lane in `runs/pictures/lpa_lane_route.png` (T27 and L13).

**Status: release 1.3 signed off: SIGNOFF PASS at the lane and the top with
the release bars (run R6).** Release 1.3 is the base from RTL with spare
cells. Both levels are built again from RTL as release 1.1 was. The tile drop counts of release 1.2
(TILE_DROPS0..3, interface specification, section Tile drop counts) are now
part of the RTL and are synthesized, gated, scanned and laid out with the rest
of the top. Both levels carry clusters of spare cells, so that a fault found
after tape-out can be fixed in metal alone (specification, section Spare
cells): 16 clusters in each lane and 20 at the top, two of them on `hclk`. The
release run R6, one `make signoff` from a clean clone of commit 055e3c5, gave
SIGNOFF PASS for both levels and passed every project check, with the same
layouts byte for byte as the development runs L13 (lane), T27 and TS10 (top)
(`runs/release.rst`).

The RTL was frozen at commit 89f9a48. Three changes followed, each for the reason
given in the specification: the reset retiming stage (release 1.0), clock
gating of the registers that clocked without loading (release 1.1), and the
tile drop counts (release 1.2, in the RTL from release 1.3). Both levels'
outlines and pin plans, the clocks, port budgets, resets, power, scan, BIST and
spares are in the integration notes (`doc/integration.rst`), and `make handoff`
gathers the hand-off views (see Release below).

## Targets and results

| Target | Specification | Release 1.3 | Run | Release 1.2.1 | Run | Release 1.1 | Run |
|---|---|---|---|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | every mode and corner met: lane setup +0.369 ns, hold +0.008 ns; top +0.523 / +0.052 ns; flat func setup +0.552 ns at ss, hold +0.025 ns at ff | L13, TS10 | top +0.061 / +0.038 ns; flat +0.058 / +0.043 ns; lane as in 1.1 | ES10, R5 | lane +0.501 / +0.054 ns; top +0.092 / +0.039 ns; flat +0.230 / +0.039 ns | L8, TS9 |
| Power, workload at tt | (no limit; the 6 mW a macro estimate included) | 189.7 mW (lane 10.89 mW) | TS10, L13 | 186.3 mW | ES10 | 185.8 mW (lane 10.15 mW) | TS9, L8 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | TS10 bench | 2000 | ES10 bench | 2000 | TS9 bench |
| Drain | 256 cycles a tile | 256 cycles | TS10 bench | 256 | ES10 bench | 256 | TS9 bench |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,344 cycles, every macro passes; a stuck cell sets exactly its macro's flag | TS10 bench, CI (`make bist-fault`) | 5,344 | ES10 | 5,344 | TS9 |
| Size | about 104,000 cells | 93,482 cells as placed, 92,138 without the 1,344 spares: 4,307 clock tree cells, 690 hold buffers, 8,773 repair buffers, 2,329 diodes | T27, L13 | 92,604 | E27 | 92,034 | T22, L8 |
| Spare cells | (fixes in metal alone) | 36 clusters of 16 cells: 16 in each lane, 20 at the top (2 on `hclk`), none in a channel; 2,142 um2 a lane, 2,679 um2 at the top | floorplan check on T27, L13 | none | | none | |
| Outline | within 7 mm2, a rectangle | unchanged: 3,478.98 x 1,648.32 um; lane 299.92 x 1,379.04 um | TS10 | unchanged | ES10 | 5.73 mm2 | T22, L8 |
| Partition utilization | 60% | 60.4% with spares, 59.9% without | L13 | 59.7% | L9 | 59.7% | L8 |
| Channels between partitions | at most 30 um | 29.44 um | T27 | 29.44 um | ES10 | 29.44 um | T22 |
| Clock insertion | at most 6.8 ns; 3.3 ns inside a lane | 6.445 ns at ss, 3.520 ns at tt, 2.309 ns at ff; 3.220 ns inside a lane | TS10 | 6.291 / 3.439 / 2.238 ns; 3.046 ns | ES10 | 6.272 / 3.433 / 2.246 ns; 3.047 ns | TS9 |
| Clock skew | within 0.7 ns | 0.695 ns at ss, 0.368 ns at tt, 0.230 ns at ff | TS10 | 0.646 / 0.356 / 0.219 ns | ES10 | 0.634 / 0.353 / 0.217 ns | TS9 |
| SRAM path slack | 0.48 ns in func | read 0.684 ns at ss (estimate, typical-only macro view); captures at most 0.118 ns after their macro clock | TS10 | passes | ES10 | read 0.781 ns | TS9 |
| Static IR drop | 1% in a lane, 2% at the top | top 0.65%, lane 0.031% | TS10, L13 | top 0.63%, lane 0.018% | ES10, L9 | top 0.63%, lane 0.018% | TS9, L8 |
| Scan | chains within 10%, through all lanes | 16 chains of 1,453 or 1,454 flops, spares counted, each through all four lanes; shift simulation passes on every chain | T27, L13 | 1,443 or 1,444 | R5 | 1,434 or 1,435 | T20 |
| Coverage, mutants | 90%; 85% and 70% caught | top lines 99.3%, branches 99.1%; mutants 28 of 30 and 19 of 20; lane 28 of 30 and 19 of 20 | TS10, L13 | 28 of 30, 19 of 20 | ES10 | 28 of 30, 19 of 20 | TS9 |
| Sign-off | SIGNOFF PASS at every level | PASS at the lane and the top from a clean clone, with the release bars | R6 | PASS at the lane and the ECO'd top | R5 | PASS at both levels | R2 |

The runs are in `runs/runs.rst`, each with a short record beside it; release
1.3's base and spares are in `runs/spares.rst`, the ECO of releases 1.2 and
1.2.1 in `runs/eco.rst`, release 1.1's work in `runs/recovery.rst`.

## Release

Releases are named by commit. Release 1.3 is commit 055e3c5: one `make
signoff SIGNOFF_FLAGS=--release` from a clean clone of it, with an empty build
folder, gave SIGNOFF PASS for the lane and the top, every project check passed,
and `make handoff` on the same build read back every view (run R6,
`runs/release.rst`). Release 1.2.1 is commit 01bc1f6, signed off at the
lane and the ECO'd top (R5); release 1.2 is commit 0e614dd, not signed off
(its ECO'd top missed its goal on nets rerouted, R4); release 1.1 is commit
970f46a (R2) and release 1.0 commit 07e3ed9 (R1). Each builds from its own
commit with `make signoff`. The ECO stage of releases 1.2 and 1.2.1 works only
on release 1.1's database, so it is not on this branch and builds from their
commits.

`make signoff` rebuilds both levels from a clean checkout to GDS, signs off the
lane and the top (`signoff/lpa_lane.toml`, `signoff/lpa_top.toml`), and runs
the project's checks: flat timing, clock tree at ss, tt and ff and in shift,
SRAM paths, the floorplan check with the spares, the scan check and the shift
simulation through every chain, the four-state reset check, and the BIST run
and its fault test. `make signoff SIGNOFF_FLAGS=--release` applies the release
bars.

Open and weak items:

- The clock skew at ss is 0.695 ns against the 0.7 ns limit (TS10), against
  0.634 ns in release 1.1. The latest sink is the `clk1` pin of the top right
  surface macro, whose tap already has the smallest buffers; the flow's own
  report gave a wider spread on the top without spares (T23) than with them
  (T27). Why the macro taps came out later than in release 1.1 was not
  measured (`runs/spares.rst`).
- The lane's hold is +0.008 ns, on the shift path from `scan_in[14]` to its
  chain's first flop at ff (L13); the flow reads +0.050 ns on its own view,
  and where the two part was not traced. The flat hold at the top is +0.025 ns
  at ff.
- The spares were not used in a trial fix, so no metal-only change has been
  made with them yet. A fix stays within one level's pins, because every lane
  output is in use.
- Repair resized one spare flop at the top (`sdfrtp_2` for `sdfrtp_1`), since
  spare flops may not be dont_touch; the floorplan check notes it.
- The router's antenna repair left one gate load at the top (`antload1`, a
  `buf_1` with its output open).
- The 32 spare flops of a lane take every clock edge, so the lane's power rose
  by 0.74 mW.
- The insertion delay at ss is 6.445 ns against 6.8 ns. The gated branches of
  both levels are later than the ungated ones, and the tree pads every other
  branch to the latest.
- Two commit messages of the test clock's route say that it leaves the
  signed-off tree as it was; a trial build without the tap trim (X1) showed
  0.780 ns of skew, so that claim is wrong (`runs/recovery.rst`).
- The macros' Liberty charges every clock edge alike, so their 48.2 mW does not
  fall with use, and the macros' clocks are not gated.
- CI is close to its 30 minutes: 28.8 minutes on ab7d052, with the testbench's
  sign-off checks beside the layout flow (41 minutes one after another on
  c032c29).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the testbench with coverage and mutants
through the sign-off command, synthesis and equivalence of both levels, the
layout flow of both levels through detailed routing and GDS, the equivalence
proof of each routed netlist with its own fault test, a gate on the slack, DRC
and antenna figures of each level's last stage, the early constraint checks,
the floorplan and scan-chain checks, the scan shift simulation and the
project's own tests (BIST fault detection, the four-state reset check), and
prints `N passed, N failed`. The testbench's sign-off checks run beside the
layout flow. It took 28.8 minutes on this machine (ab7d052).

`make checks` runs the project's checks across both levels (flat timing,
clock tree, SRAM paths) on the routed databases, or with `CHECK_STAGE=signoff`
on the sign-off run's netlists and parasitics; they are not in CI.

`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off of both levels and the project's checks (see Release). Other targets: `make bench`, `make synth-lane`,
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
| `flow/` | layout flow (setup, floorplan, grid, scan, placement with spare cells, clock, routing, repair) |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `checks/` | the project's own checks across both levels |
| `scripts/` | CI summary, flow gate, generators of the feed points and pin tables |
| `tools/` | everything that names a particular tool |
