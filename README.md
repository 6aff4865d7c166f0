# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level of release 1.4 (T30, signed off in TS13)](runs/pictures/lpa_top_small.png)

The routed top of release 1.4 is in `runs/pictures/lpa_top_route.png` and the
routed lane in `runs/pictures/lpa_lane_route.png` (L14).

**Status: release 1.4 is not signed off at every target. Both levels pass
sign-off (SIGNOFF PASS for the lane in L14 and for the top in TS13, and in the
release run R8), and every project check passes but one: at the outline
delivered at RTL freeze, the lane's routed cells fill 68.7% of its rows against
the target of 60% (floorplan check on L14). That miss stays open in
`signoff/pending`.** Release 1.4 is a base built from RTL at both levels, with
the outlines delivered at RTL freeze (lane 264.96 x 1,379.04 um, block 3,339.14
x 1,648.32 um) and the lane's pins in the places delivered then. Its RTL holds
STATUS bit 12, DROPPED, which reads 1 exactly when one of DROPS0..3 is not 0
(interface specification, section Drop flag), and the tile drop counts
TILE_DROPS0..3. Both levels carry clusters of spare cells (specification,
section Spare cells): 16 in each lane and 20 at the top, two of them on `hclk`.

The RTL was frozen at commit 89f9a48. Four changes followed, each for the reason
given in the specification: the reset retiming stage (release 1.0), clock
gating of the registers that clocked without loading (release 1.1), the tile
drop counts (release 1.2, in the RTL from release 1.3) and the drop flag
(release 1.3.1, in the RTL from release 1.4). Releases 1.0 to 1.3.1 had a wider
lane (299.92 um) and block (3,478.98 um) and other pin places; release 1.4
returns to the delivered ones. Both levels' outlines and pin plans, the clocks,
port budgets, resets, power, scan, BIST and spares are in the integration notes
(`doc/integration.rst`), and `make handoff` gathers the hand-off views (see
Release below).

## Targets and results

| Target | Specification | Release 1.4 | Run | Release 1.3.1 | Run |
|---|---|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | every mode and corner met: lane setup +0.424 ns, hold +0.045 ns; top setup +0.291 ns, hold +0.047 ns; flat func setup +0.457 ns at ss, hold +0.041 ns at ff | L14, TS13 | lane +0.369 / +0.008 ns; top +0.526 / +0.052 ns; flat +0.552 / +0.025 ns | L13, ES12 |
| Power, workload at tt | (no limit; the 6 mW a macro estimate included) | 191.7 mW (lane 10.83 mW) | TS13, L14 | 189.6 mW (lane 10.89 mW) | ES12, L13 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | TS13 bench | 2000 | ES12 bench |
| Drain | 256 cycles a tile | 256 cycles | TS13 bench | 256 | ES12 bench |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,127 cycles from the fall of `bist_done`; 5,344 from a CTRL write during INIT, with the rest of INIT; every macro passes, and a stuck cell sets exactly its macro's flag | TS13 bench, CI | 5,344 from such a write | ES12 bench |
| Size | about 104,000 cells | 93,963 cells as placed, 92,619 without the 1,344 spares | T30, L14 | 93,482 cells | T27, L13 |
| Outline | a rectangle, fixed at RTL freeze; within 7 mm2 | as delivered at RTL freeze: 3,339.14 x 1,648.32 um (5.50 mm2); lane 264.96 x 1,379.04 um | TS13, L14 | 3,478.98 x 1,648.32 um; lane 299.92 x 1,379.04 um, not the delivered outlines | ES12, L13 |
| Lane pin order | delivered at RTL freeze | every lane pin at its delivered place; block slices in bit order over their lanes' pins | floorplan check on T30, L14 | pin plans of release 1.0 | T27, L13 |
| Partition utilization | 60% | **missed: 68.7%** (68.1% without spares), listed as open | floorplan check on L14 | 60.4% | L13 |
| Channels between partitions | at most 30 um | 29.44 um | T30 | 29.44 um | T27 |
| Clock insertion | at most 6.8 ns; 3.3 ns inside a lane | 6.460 ns at ss; 3.067 ns inside a lane | checks on TS13 | 6.448 ns; 3.220 ns | checks on ES12 |
| Clock skew | within 0.7 ns | 0.601 / 0.322 / 0.192 ns at ss, tt and ff | checks on TS13 | 0.696 / 0.368 / 0.230 ns | checks on ES12 |
| SRAM path slack | 0.48 ns in func | read 0.584 ns at ss (estimate, typical-only macro view); captures at most 0.067 ns after their macro clock | checks on TS13 | read 0.685 ns | checks on ES12 |
| Static IR drop | 1% in a lane, 2% at the top | top 0.656%, lane 0.020% | TS13, L14 | top 0.646%, lane 0.031% | ES12, L13 |
| Scan | chains within 10%, through all lanes | 16 chains of 1,453 or 1,454 flops, 0.07% apart; shift simulation passes on every chain | scan check on T30, L14 | 16 chains of 1,453 or 1,454 flops | T27, L13 |
| Coverage, mutants | 90%; 85% and 70% caught | lines 99.3%, branches 99.1%; mutants 28 of 30 and 19 of 20 | TS13 | the same, on the patched design | ES12 |
| Sign-off | SIGNOFF PASS at every level | PASS at the lane and the top, with one project target missed (utilization) | L14, TS13, R8 | PASS at the lane and the ECO'd top, with the release bars | R7 |

The runs are in `runs/runs.rst`, each with a short record beside it; release
1.4's base is in `runs/outline.rst`, release 1.3.1's ECO in `runs/dropped.rst`,
release 1.3's base and spares in `runs/spares.rst`, the ECO of releases 1.2 and
1.2.1 in `runs/eco.rst`, release 1.1's work in `runs/recovery.rst`.

## Release

Releases are named by commit. Release 1.4 is commit 861259d: one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, with an empty build folder
(run R8, `runs/release.rst`), rebuilt L14's lane and T30's top byte for byte,
gave SIGNOFF PASS for the lane and the top with the release bars, and passed
every project check, with the lane's utilization reported as the listed miss.
`make handoff` on the same build read back every view. The documents and run
records of release 1.4 came in the commits after it.

Release 1.3.1 is commit 15f4884, signed off at the lane and the ECO'd top with
the release bars (R7); release 1.3 is commit 055e3c5 (R6); release 1.2.1 is
commit 01bc1f6, signed off at the lane and the ECO'd top (R5); release 1.2 is
commit 0e614dd, not signed off (its ECO'd top missed its goal on nets rerouted,
R4); release 1.1 is commit 970f46a (R2) and release 1.0 commit 07e3ed9 (R1).
Each builds from its own commit with `make signoff`. Release 1.3.1's ECO stage
and patches (`eco/`, `flow/eco/`, `flow/eco.mk`, `tools/eco.mk` and
`signoff/lpa_top_eco.toml`) stay in the tree as its record, outside this
release's build and CI: they run from commit 15f4884, and its RTL patch no
longer applies to release 1.4's RTL, which already holds the change.

`make signoff` rebuilds both levels from a clean checkout to GDS, signs off the
lane and the top (`signoff/lpa_lane.toml`, `signoff/lpa_top.toml`), and runs the
project's checks: flat timing, clock tree at ss, tt and ff and in shift, SRAM
paths, the floorplan check, the scan check and the shift simulation through
every chain, the four-state reset check and the BIST run and its fault test.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars.

Open and weak items:

- The lane's utilization is 68.7% against 60% within 1.5 points (L14), at the
  outline delivered at RTL freeze. The lane's logic and flops alone fill 60.6%
  of its rows, so no layout of the present logic meets the target there
  (`runs/outline.rst`). The floorplan check reports it as a listed miss.
- The flat hold at ff is +0.019 ns, on the path to `ahb_resp` in `shift`
  (TS13), and the top's and lane's own holds are +0.047 and +0.045 ns.
- The top's worst setup, from `pix_ready` to a clock gate of the sequencer's
  store, fell from +0.409 ns with the block's pixel slices straight across
  (TS11, on T28) to +0.291 ns with them in bit order (TS13); the cause was not traced.
  The flow's last stage reads less setup slack than sign-off at both levels
  (+0.12 against +0.291 ns at the top), also not traced.
- The 32 spare flops of a lane take every clock edge, so the lane's power rose
  by 0.74 mW in release 1.3.
- The insertion delay at ss is 6.460 ns against 6.8 ns. The gated branches of
  both levels are later than the ungated ones, and the tree pads every other
  branch to the latest.
- Two commit messages of the test clock's route say that it leaves the
  signed-off tree as it was; a trial build without the tap trim (X1) showed
  0.780 ns of skew, so that claim is wrong (`runs/recovery.rst`).
- The macros' Liberty charges every clock edge alike, so their 48.2 mW does not
  fall with use, and the macros' clocks are not gated.
- The block's pins moved with the narrower outline, and a neighbour placed for
  releases 1.0 to 1.3.1 must follow them (integration notes, section Pin order).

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
prints `N passed, N failed`. The bench's sign-off checks run beside the layout
flow. It passed 27 of 27 in 16.9 minutes on 861259d, beside a sign-off run.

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
| `eco/` | release 1.3.1's RTL, testbench and model patches, its design file, and the digests of release 1.3's released layouts, kept as its record and run from its commit |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow (setup, floorplan, grid, scan, placement with spare cells, clock, routing, repair), and release 1.3.1's ECO stage in `flow/eco/`, run from its commit |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `checks/` | the project's own checks across both levels |
| `scripts/` | CI summary, flow gate, generators of the feed points and pin tables |
| `tools/` | everything that names a particular tool |
