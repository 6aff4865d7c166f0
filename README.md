# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level as released (release run R2)](runs/pictures/lpa_top_small.png)

The routed top and lane of the release run R2 are in `runs/pictures/lpa_top_route.png` and
`runs/pictures/lpa_lane_route.png`.

**Status: release 1.1 signed off.** One `make signoff` from a clean clone of
commit 970f46a, with an empty build folder and the release bars, gave SIGNOFF
PASS at both levels, the lane partition `lpa_lane` and the top `lpa_top`, and
every project check across both levels passed on its netlists and parasitics
(run R2). Its figures equal those of the development runs L8 (lane) and TS9
(top), which the table below gives. `signoff/pending` is empty. The thinnest
margins are listed under Release below.

The RTL was frozen at commit 89f9a48. Two changes followed, each for the reason
given in the specification: the reset retiming stage (release 1.0) and clock
gating of the registers that clocked without loading (release 1.1). Both levels'
outlines and pin plans, the clocks, port budgets, resets, power, scan and BIST
are in the integration notes (`doc/integration.rst`), and `make handoff` gathers
the hand-off views (see Release below).

## Targets and results

| Target | Specification | Release 1.1 | Run | Release 1.0 | Run |
|---|---|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | every mode and corner met at both levels: lane setup +0.501 ns, hold +0.054 ns; top setup +0.092 ns, hold +0.039 ns; flat func setup +0.230 ns at ss, hold +0.039 ns at ff | L8, TS9 | lane +0.412 / +0.048 ns, top +0.521 / +0.062 ns, flat +0.411 / +0.058 ns | L6, TS2 |
| Power, workload at tt | (no limit; the 6 mW a macro estimate included) | 185.8 mW (lane 10.15 mW, macros 48.2 mW by Liberty and 72 mW estimate) | TS9 | 255.7 mW (lane 24.00 mW) | TS2 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | TS9 bench | 2000 | B3 |
| Drain | 256 cycles a tile | 256 cycles | TS9 bench | 256 | B3 |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,344 cycles, every macro passes; a stuck cell sets exactly its macro's flag | TS9 bench, `make bist-fault` | 5,344 | TS2 |
| Size | about 104,000 cells | 92,034 cells as placed: 4,001 clock tree cells, 877 hold buffers, 8,601 repair buffers, 2,871 diodes | T22, L8 | 102,634: 3,462 clock tree cells, 1,004 hold buffers, 8,919 repair buffers, 10,572 diodes | T14, L6 |
| Outline | within 7 mm2, a rectangle | 3,478.98 x 1,648.32 um, 5.73 mm2; lane 299.92 x 1,379.04 um (unchanged) | T22, L8 | same | T14, L6 |
| Partition utilization | 60% | 59.7% of the lane's rows as routed | L8 | 60.0% | L6 |
| Channels between partitions | at most 30 um | 29.44 um | T22 | 29.44 um | T14 |
| Clock insertion | at most 6.8 ns; 3.3 ns inside a lane (3.0 ns up to 1.0) | 6.272 ns at ss, 3.433 ns at tt, 2.246 ns at ff; 3.047 ns inside a lane | TS9 | 5.41 ns at ss; 2.91 ns inside a lane | TS2 |
| Clock skew | within 0.7 ns | 0.634 ns at ss, 0.353 ns at tt, 0.217 ns at ff (0.634 ns on TS7, 0.579 ns on TS3, 0.565 ns on K1) | TS9 | 0.686 ns at ss, 0.183 ns at ff | TS2 |
| Test clock trees (shift) | no limit | fabric tree -0.055 ns from the main tree's mean at ss | TS9 | -0.920 ns at ss | TS2 |
| SRAM path slack | 0.48 ns in func | read 0.781 ns at worst; read capture at most 0.136 ns after its macro clock (estimates, typical-only macro view) | TS9 | read 0.969 ns; offsets at most 0.164 ns | TS2 |
| SRAM pin slew | 0.04 ns (macro's limit) | at most 0.049 ns at ss; listed under the sign-off configuration's macro pins | TS9 | 0.049 ns | TS2 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.018%; top 0.63%, 6 mW a macro added | L8, TS9 | lane 0.019%, top 0.90% | L6, TS2 |
| Scan | chains within 10%, through all lanes | 16 chains of 1,434 or 1,435 flops, each through all four lanes; shift simulation passes on every chain | `make scan-shift` on T20 | 1,433 or 1,434 | TS2 |
| Coverage, mutants | 90%; 85% and 70% caught | lines 99.5% (lane), 99.1% (top); mutants 27 of 30 and 19 of 20 (lane), 28 of 30 and 19 of 20 (top) | L8, TS9 | 99.1%; 28 of 30, 19 of 20 | B3 |
| Sign-off | SIGNOFF PASS at every level | lane PASS, top PASS, with the release bars, from a clean clone; the project's checks pass on the same run (and on L8 and TS9) | R2 | PASS | R1 |

The runs are in `runs/runs.rst`, each with a short record beside it; release
1.1's work is in `runs/recovery.rst`.

## Release

Release 1.1 is commit 970f46a (tag `v1.1` on the commit that adds its record).
One `make signoff SIGNOFF_FLAGS=--release` ran from a clean clone of that commit
with an empty build folder, in 26 minutes, and gave SIGNOFF PASS at both levels
with every project check passing (run R2, `runs/release.rst`). Its record check
compared its figures with `runs/signoff.csv` (L8 and TS9) and passed at both
levels, and slacks and power equal those runs' to the last digit. `make handoff`
on the same build wrote 83 files and read back 62 views with no problem. Against
release 1.0 it draws 69.9 mW less on the workload, places 10,600 fewer cells
(diodes and hold buffers by far the most), and its hand-off constraints are plain
SDC that name no other file, with timing models of the top for every mode.

Release 1.0 is commit 07e3ed9 (tag `v1.0` on the commit that adds its record),
and it still builds from its own commit.

Open and weak items, none of them a failing check:

- The top's setup slack at ss is +0.092 ns and its hold slack +0.039 ns (sign-off, TS9 and R2), down from
  +0.521 ns, on the path from lane 3's pixel output into the sequencer's store.
- The insertion delay at ss is 6.272 ns against 6.8 ns. The gated branches of
  both levels are later than the ungated ones, and the tree pads every other
  branch to the latest.
- The lane's share of the insertion was raised from 3.0 to 3.3 ns for release
  1.1, with the reason in the specification; the lane reaches 3.047 ns.
- A fourth lane mutant survives (29, in the merge unit's weakness compare). It
  needs a near-tie against slot 1, which the lane's sign-off bench, the workload
  run, never makes; the testbench is locked, so no test was added
  (`runs/recovery.rst`).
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
project's own tests (BIST fault detection, the four-state reset check), and
prints `N passed, N failed`. It takes about 30 minutes.

`make checks` runs the project's checks across both levels (flat timing,
clock tree, SRAM paths) on the routed databases, or with `CHECK_STAGE=signoff`
on the sign-off run's netlists and parasitics; they are not in CI.

`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off, lane first. Other targets: `make bench`, `make synth-lane`,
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
| `flow/` | layout flow (setup, floorplan, grid, scan, placement, clock, routing, ECO) |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `checks/` | the project's own checks across both levels |
| `scripts/` | CI summary, flow gate, generators of the feed points and pin tables |
| `tools/` | everything that names a particular tool |
