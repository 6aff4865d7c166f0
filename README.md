# Estoril-LPA

Estoril-LPA is the light-point multisample accumulator of one display channel of
a simulator image generator. It takes light fragments two a cycle, clears the
samples that a nearer surface hides, merges each pixel's light into at most two
stored fragments, and resolves every pixel of a 32x32 tile to 16-bit linear RGB
when the tile drains. It is built in sky130 (sky130_fd_sc_hd) at 104 MHz as four
copies of one hardened lane partition (`lpa_lane`), twelve 256x32 SRAM macros and
a top level (`lpa_top`) with the fragment distributor, tile sequencer, AHB-Lite
registers and memory BIST.

![Top level after routing (run TS1)](runs/pictures/lpa_top_small.png)

The routed top and lane are in `runs/pictures/lpa_top_route.png` and
`runs/pictures/lpa_lane_route.png`.

**Status: not signed off.** Both levels pass their whole sign-off run: the lane
partition `lpa_lane` (SIGNOFF PASS, run L4) and the top `lpa_top` (run TS1, on
the layout that a clean checkout rebuilds). The project's own clock tree check
still fails by 4 ps (skew 0.704 ns against 0.7 at ss, flat across both levels),
so the block as a whole is not signed off. That miss and the flow's own timing
figure stand in `signoff/pending`.

The RTL is frozen at commit 89f9a48. The outline and pin order of both levels
are in the integration notes (`doc/integration.rst`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | every mode and corner met at both levels: lane setup +0.342 ns, hold +0.080 ns; top setup +0.019 ns, hold +0.061 ns (sign-off, one mode and corner at a time); flat across both levels func setup +0.209 ns at ss, hold +0.063 ns at ff | L4, TS1 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | B1 (testbench `test=workload`) |
| Drain | 256 cycles a tile | 256 cycles | B1 |
| MBIST | within 8,000 cycles, all 12 macros, both ports | 5,343 cycles, every macro passes; a stuck cell sets exactly its macro's flag | B1, `make bist-fault` |
| Size | about 104,000 cells | 75,725 synthesized at `RESOLVE_CHANNELS` = 3, before buffering and scan | S1 |
| Outline | within 7 mm2, a rectangle | 3,339.14 x 1,648.32 um, 5.50 mm2 | P1 |
| Partition utilization | 60% | sized at 60%; 66% of the lane's core after the tree, repair and diodes | P1, L4 |
| Channels between partitions | at most 30 um | 29.44 um | P1 |
| Clock insertion | at most 6.8 ns, 3.0 ns inside a lane | 5.30 ns at ss, 2.76 ns inside a lane | TS1 |
| Clock skew | within 0.7 ns | 0.704 ns at ss (misses by 4 ps), 0.262 ns at ff | TS1 |
| SRAM path slack | 0.48 ns in func | read 0.800 ns, address 2.93 ns, write 4.22 ns at worst; read capture at most 0.062 ns after its macro clock (estimates, typical-only macro view) | TS1 |
| SRAM pin slew | 0.04 ns (macro's limit) | 0.044 to 0.049 ns at ss, within 0.04 ns at tt and ff; listed with these figures | TS1 |
| Static IR drop | 1% in a lane, 2% at the top | lane 0.03%; top 0.92%, fed at the strap ends on the die edges, 6 mW a macro | L4, TS1 |
| Scan | chains within 10%, through all lanes | 16 chains of 1,433 or 1,434 flops, each through all four lanes; shift simulation passes on every chain of the final layout | `make scan-shift` |
| Coverage, mutants | 90%; 85% and 70% caught | 99.1% lines, 98.1% branches; 26 of 30 and 19 of 20 | B1, TS1 |
| Sign-off | SIGNOFF PASS at every level | lane PASS (L4); top PASS (TS1); the project's clock tree check fails by 4 ps | L4, TS1 |

The runs are in `runs/runs.rst`, each with a short record beside it.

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
