# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level after placement (run P1)](runs/pictures/lpa_top_small.png)

The lane after routing is in `runs/pictures/lpa_lane_route.png`.

**Status: not signed off.** The lane partition `lpa_lane` has passed a whole
sign-off run (SIGNOFF PASS, run L3). The top level is routed but misses timing,
antenna and its own checks, and has had no whole sign-off run, so the block as a
whole is not signed off. Every miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | lane: met at every corner in every mode (+0.336 ns setup, +0.080 ns hold); top: routed setup WNS -1.23 ns, hold -0.94 ns (router's extraction); flat across both levels: func -1.008 ns setup at ss | L3, T1 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | B1 (testbench `test=workload`) |
| Drain | 256 cycles a tile | 256 cycles | B1 |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,343 cycles, every macro passes; a stuck cell sets exactly its macro's flag | B1, `make bist-fault` |
| Size | about 104,000 cells | 75,725 synthesized at `RESOLVE_CHANNELS` = 3, before buffering and scan | S1 |
| Outline | within 7 mm2, a rectangle | 3,339.14 x 1,648.32 um, 5.50 mm2 | P1 |
| Partition utilization | 60% | 63.5% placed | P1 |
| Channels between partitions | at most 30 um | 29.44 um | P1 |
| Clock insertion | at most 6.8 ns | 5.40 ns at ss (lanes 4.93 ns, 2.69 ns of it inside) | T1 |
| Clock skew | within 0.7 ns | 0.746 ns at ss, 0.227 ns at ff | T1 |
| SRAM path slack | 0.48 ns in func | read 0.607 ns, write 4.35 ns at worst (estimates, typical-only macro view) | T1 |
| SRAM pin slew | 0.04 ns (macro's limit) | 0.18 to 0.21 ns on 192 of 240 address pins | T1 |
| Static IR drop | 1% in a lane, 2% at the top | lane passes; top not run | L3 |
| Scan | chains within 10%, through all lanes | 16 chains of 1,433 or 1,434 flops, each through all four lanes; shift simulation passes on every chain | `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% caught | 99.1% lines, 98.1% branches; 26 of 30 and 19 of 20 | B1 |
| Sign-off | SIGNOFF PASS at every level | lane PASS; top not run | L3 |

The runs are in `runs/runs.rst`, each with a short record beside it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the testbench with mutants through the
sign-off command, synthesis and equivalence of both levels, the layout flow of
the lane through routing and GDS and the top through placement, with a gate on
the slack, DRC and antenna figures of each level's last stage, the early constraint checks, the floorplan and scan-chain checks, the
scan shift simulation and the project's own tests (BIST fault detection, the
four-state reset check), and prints `N passed, N failed`. The equivalence proof
covers the synthesized netlists, not yet the routed ones.

`make checks` runs the project's checks across both levels (flat timing,
clock tree, SRAM paths) on the routed databases; they are not in CI yet.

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
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records, layout pictures |
| `tools/` | everything that names a particular tool |
