# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level of release 1.3.1 (ECO run E36 on the top of T27, signed off in ES12)](runs/pictures/lpa_top_small.png)

The routed top of release 1.3.1 is in `runs/pictures/lpa_top_route.png`, the
wires that the ECO added in `runs/pictures/lpa_top_eco_changes.png` (E36, met1
red, met2 green, met3 blue, the spares taken yellow), and the routed lane in
`runs/pictures/lpa_lane_route.png` (L13).

**Status: release 1.3.1 signed off: SIGNOFF PASS at the lane and the ECO'd top with the release bars (run R7).** Release 1.3.1 adds STATUS bit 12,
DROPPED, which reads 1 exactly when one of DROPS0..3 is not 0 (interface
specification, section Drop flag). It is release 1.3's routed top changed in
metal alone: the register is a spare reset flop and its logic is made of spare
gates of four clusters, rewired in met1 to met3 with no cell added, removed,
moved or resized (`runs/dropped.rst`). The RTL, testbench and model changes are
patches in `eco/`, and `rtl/`, `tb/` and `model/` stay release 1.3's. Release
1.3 is the base from RTL with spare cells and with the tile drop counts of
release 1.2 (TILE_DROPS0..3, interface specification, section Tile drop counts)
in its RTL. Both levels carry clusters of spare cells (specification, section
Spare cells): 16 in each lane and 20 at the top, two of them on `hclk`.

The RTL was frozen at commit 89f9a48. Four changes followed, each for the reason
given in the specification: the reset retiming stage (release 1.0), clock
gating of the registers that clocked without loading (release 1.1), the tile
drop counts (release 1.2, in the RTL from release 1.3) and the drop flag
(release 1.3.1, a patch and an ECO). Both levels' outlines and pin plans, the
clocks, port budgets, resets, power, scan, BIST, spares and the ECO's spares and
masks are in the integration notes (`doc/integration.rst`), and `make handoff`
gathers the hand-off views (see Release below).

## Targets and results

| Target | Specification | Release 1.3.1 | Run | Release 1.3 | Run |
|---|---|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | every mode and corner met: top setup +0.526 ns, hold +0.052 ns; flat func setup +0.552 ns at ss, hold +0.025 ns at ff; lane as in 1.3 | ES12, R7 | lane setup +0.369 ns, hold +0.008 ns; top +0.523 / +0.052 ns; flat +0.552 / +0.025 ns | L13, TS10 |
| New paths of the change | (the same clock) | into the flag's register setup +2.446 ns at ss, hold +0.369 ns at ff; flag to the read data register +5.808 ns, +0.743 ns | checks on ES12 (`make eco-paths`) | none | |
| Power, workload at tt | (no limit; the 6 mW a macro estimate included) | 189.6 mW | ES12, R7 | 189.7 mW (lane 10.89 mW) | TS10, L13 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | ES12 bench | 2000 | TS10 bench |
| Drain | 256 cycles a tile | 256 cycles | ES12 bench | 256 | TS10 bench |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,344 cycles, every macro passes; a stuck cell sets exactly its macro's flag | ES12 bench, CI | 5,344 | TS10 bench |
| Size | about 104,000 cells | 93,482 cells as placed, as in 1.3: 0 added, removed, moved or resized; 13 spares taken up | ES12 (frozen, goals) | 93,482 cells, 92,138 without the 1,344 spares | T27, L13 |
| Change in metal | met1 to met3 alone | 35 pin moves, 24 nets changed (12 new, 6 tapped, 6 rerouted); shapes changed on mcon, met1, via, met2, via2 and met3 alone, every other GDS layer the same | E36, ES12, mask comparison | | |
| Spare cells | (fixes in metal alone) | 13 of the top's 320 taken (spare08, 09, 11, 14), the rest judged as spares | floorplan check on E36 | 36 clusters of 16 cells, none in a channel | T27, L13 |
| Outline | within 7 mm2, a rectangle | unchanged: 3,478.98 x 1,648.32 um; lane 299.92 x 1,379.04 um | ES12 | the same | TS10 |
| Partition utilization | 60% | lane as in 1.3 | | 60.4% with spares, 59.9% without | L13 |
| Channels between partitions | at most 30 um | 29.44 um | ES12 | 29.44 um | T27 |
| Clock insertion | at most 6.8 ns; 3.3 ns inside a lane | 6.448 ns at ss; 3.220 ns inside a lane | checks on ES12 | 6.445 ns at ss, 3.520 ns at tt, 2.309 ns at ff; 3.220 ns | TS10 |
| Clock skew | within 0.7 ns | 0.696 ns at ss, 0.368 ns at tt, 0.230 ns at ff | checks on ES12 | 0.695 / 0.368 / 0.230 ns | TS10 |
| SRAM path slack | 0.48 ns in func | read 0.685 ns at ss (estimate, typical-only macro view); captures at most 0.118 ns after their macro clock | checks on ES12 | read 0.684 ns | TS10 |
| Static IR drop | 1% in a lane, 2% at the top | top 0.646%, lane as in 1.3 | ES12 | top 0.65%, lane 0.031% | TS10, L13 |
| Scan | chains within 10%, through all lanes | as in 1.3, the flag's flop in its place; shift simulation passes on every chain | scan check on E36 | 16 chains of 1,453 or 1,454 flops | T27, L13 |
| Coverage, mutants | 90%; 85% and 70% caught | patched design: lines 99.3%, branches 99.1%; mutants 28 of 30 and 19 of 20 | ES12 | 99.3%, 99.1%; 28 of 30, 19 of 20 | TS10 |
| Sign-off | SIGNOFF PASS at every level | PASS at the lane and the ECO'd top from a clean clone, with the release bars | R7 | PASS at the lane and the top from a clean clone, with the release bars | R6 |

The runs are in `runs/runs.rst`, each with a short record beside it; release
1.3.1's ECO is in `runs/dropped.rst`, release 1.3's base and spares in
`runs/spares.rst`, the ECO of releases 1.2 and
1.2.1 in `runs/eco.rst`, release 1.1's work in `runs/recovery.rst`.

## Release

Releases are named by commit. Release 1.3.1 is commit 15f4884: one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of it, with an empty build folder,
rebuilt release 1.3's layouts byte for byte, made the ECO on the top, gave
SIGNOFF PASS for the lane and the ECO'd top, passed every project check, and
`make handoff` on the same build read back every view (run R7,
`runs/release.rst`), once commit 0ce382f had pointed it at the ECO'd top's
check reports. Its ECO'd top is E36's byte for byte. The new-path check
and the picture of the change came in later commits and were run on R7's build
and E36.
Release 1.3 is commit 055e3c5: one `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of it, with an empty build folder, gave SIGNOFF PASS for the lane and
the top, every project check passed, and `make handoff` on the same build read
back every view (run R6, `runs/release.rst`). Release 1.2.1 is commit 01bc1f6,
signed off at the lane and the ECO'd top (R5); release 1.2 is commit 0e614dd,
not signed off (its ECO'd top missed its goal on nets rerouted, R4); release 1.1
is commit 970f46a (R2) and release 1.0 commit 07e3ed9 (R1). Each builds from its
own commit with `make signoff`. From this branch `make signoff-top` still signs
off release 1.3's own top, whose layout the ECO stage checks against R6's
digests.

`make signoff` rebuilds both levels from a clean checkout to GDS, checks that
the rebuilt layouts are release 1.3's (`eco/release_1.3.sha256`), applies the
patches of `eco/` to copies in `build/eco/src`, makes release 1.3.1's change on
the top (`flow/eco.mk`), signs off the lane and the ECO'd top
(`signoff/lpa_lane.toml`, `signoff/lpa_top_eco.toml`), and runs the project's
checks on the ECO'd top: flat timing, clock tree at ss, tt and ff and in shift,
SRAM paths, the new paths of the change, the floorplan check with the spares
that the change took up, the mask comparison with release 1.3's GDS, the scan
check and the shift simulation through every chain, and on the patched RTL the
four-state reset check and the BIST run and its fault test. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars.

The ECO'd top's frozen table excepts the 24 changed nets from its li1 rule. The
check files each new mcon via on a cell pin under li1, though the via's li1
landing lies on the pin's own li1. Every pin that a change in metal reaches needs
such a via. The project's mask comparison (`make eco-masks`) stands in for the
li1 rule and found li1 and every base layer unchanged (`runs/dropped.rst`).

Open and weak items:

- The clock skew at ss is 0.696 ns against the 0.7 ns limit (ES12), 1 ps more
  than release 1.3's 0.695 ns (TS10). The clock tree is release 1.3's, but the
  new wires' coupling moved every sink by 1 to 3 ps. The latest sink is the
  `clk1` pin of the top right surface macro, whose tap already has the smallest
  buffers. Why the macro taps came out later than in release 1.1 (0.634 ns) was
  not measured (`runs/spares.rst`).
- The lane's hold is +0.008 ns, on the shift path from `scan_in[14]` to its
  chain's first flop at ff (L13); the flow reads +0.050 ns on its own view,
  and where the two part was not traced. The flat hold at the top is +0.025 ns
  at ff. The lane is release 1.3's and was not laid out again.
- One drop pulse's repeater stands beyond the stacks, so its branch runs some
  1.5 mm round them on met1 to met3, through spare08's buffer, and enters the
  drop logic through an AOI21 with all three inputs on it, for gate area under
  the antenna rule (`runs/dropped.rst`, E31 to E36).
- A tapped net's branch joins its old wiring at its driver's pin, which then
  carries two vias. Sign-off's routing and LVS checks pass on that.
- The flag's register keeps its spare name, `spare11_flop_reset`; the proofs
  pair it with `u_regs.dropped` by its behaviour.
- Repair resized one spare flop at the top (`sdfrtp_2` for `sdfrtp_1`), since
  spare flops may not be dont_touch; the floorplan check notes it.
- The router's antenna repair left one gate load at the top (`antload1`, a
  `buf_1` with its output open).
- The 32 spare flops of a lane take every clock edge, so the lane's power rose
  by 0.74 mW in release 1.3.
- The insertion delay at ss is 6.448 ns against 6.8 ns. The gated branches of
  both levels are later than the ungated ones, and the tree pads every other
  branch to the latest.
- Two commit messages of the test clock's route say that it leaves the
  signed-off tree as it was; a trial build without the tap trim (X1) showed
  0.780 ns of skew, so that claim is wrong (`runs/recovery.rst`).
- The macros' Liberty charges every clock edge alike, so their 48.2 mW does not
  fall with use, and the macros' clocks are not gated.
- CI passed 39 of 39 in 25.9 minutes on bc39c58 on an otherwise idle
  machine (36.7 minutes on 9cfca25 beside a sign-off run). Release 1.3.1 added
  its patched bench with coverage and mutants beside the flow, and about 3
  minutes of ECO stage, proofs and self-tests after it. CI leaves out the mask
  comparison with release 1.3's GDS (6 minutes), the sign-off of the ECO'd top
  and the checks on it, which `make signoff` runs.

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
prints `N passed, N failed`. For release 1.3.1 it also runs the patched
model's tests, the patched bench's sign-off checks with coverage and mutants,
the patched top's synthesis and proof, the ECO stage through its held route, the
proof of the ECO'd top, the floorplan check of the ECO'd top and the ECO's
self-tests. Both benches' sign-off checks run beside the layout flow. It took
25.9 minutes on this machine (bc39c58).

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
| `eco/` | release 1.3.1's RTL, testbench and model patches, its design file, and the digests of release 1.3's released layouts |
| `constraints/` | SDC by level and mode |
| `flow/` | layout flow (setup, floorplan, grid, scan, placement with spare cells, clock, routing, repair) and the ECO stage in `flow/eco/` |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout pictures |
| `checks/` | the project's own checks across both levels |
| `scripts/` | CI summary, flow gate, generators of the feed points and pin tables |
| `tools/` | everything that names a particular tool |
