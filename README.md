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

**Status: not signed off.** Both levels are placed at full size; the clock trees,
routing, scan stitching and the sign-off runs are in progress. Every miss stands
in `signoff/pending` or in the table below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Main clock | 104 MHz (9.615 ns) | placed WNS +0.64 ns (lane), +1.29 ns (top), ideal clocks | P1, d57b648 |
| Fragment rate | 2 fragments a cycle | 2000 fragments per kcycle | testbench `test=workload`, 6636a32 |
| Drain | 256 cycles a tile | 256 cycles | testbench `test=workload`, 6636a32 |
| MBIST | within 8,000 cycles, all 12 macros | 5,342 cycles, every macro passes | testbench `test=bist`, 6636a32 |
| Size | about 104,000 cells | 75,725 synthesized (before buffering and scan) | S1 |
| Outline | within 7 mm2, a rectangle | 3,339.14 x 1,648.32 um, 5.50 mm2 | P1 |
| Partition utilization | 60% | 63.5% placed | P1 |
| Channels between partitions | at most 30 um | 29.44 um | P1 |
| Clock insertion, skew | at most 6.8 ns, 0.7 ns | open: 14.9 ns to the macros with the stock tree | R1 |
| SRAM path slack | 5% (0.48 ns) in func | not measured yet | |
| Static IR drop | 3% per rail (2% top, 1% lane) | not measured yet | |
| Scan | chains within 10%, through all lanes | not stitched yet | |
| Sign-off | SIGNOFF PASS at every level | not run yet | |

The runs are in `runs/runs.rst`, each with a short record beside it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the testbench with mutants through the
sign-off command, synthesis and equivalence of both levels, the layout flow of
both levels, the early constraint checks, the floorplan check and the project's
own tests (BIST fault detection, the four-state reset check), and prints
`N passed, N failed`.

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
