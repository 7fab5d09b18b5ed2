# Jacamar-GEMM

Jacamar-GEMM is an activation-sparse INT8 matrix engine for a phone NPU. It
multiplies a K x 32 block of signed INT8 weights (K up to 1,024) by the
activation vectors of two tokens and returns 64 exact INT32 sums, skipping
every K position at which both tokens are zero. It is built for ASAP7 at
1.0 GHz as one L-shaped hierarchical macro: the top holds the feeder, the
crossbar, the register file and six SRAMs, and eight hardened `jg_tile`
copies hold the 256 multipliers. Peak throughput is 256 MACs a cycle.

![Placed top, run P3](runs/top_place.png)

The design is **not signed off**. Both levels are placed; the clock trees,
routing, GDS and the full sign-off runs are the next work.

## Targets and results

| target | specification | result | commit, run |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 1.0 GHz, 30 ps uncertainty | tile +57.7 ps, top -32.9 ps after placement, ideal clocks | b150543, T2 and P3 |
| hold at FF | 8 ps | tile +1.7 ps, top +3.2 ps before the clock tree, not repaired yet | b150543, T2 and P3 |
| window pick | one cycle | +156.2 ps, `pending` to `pending` | b150543, P3 |
| activation read to accumulator | at most 12 cycles | 10 cycles; `r_valid` at t0+12+W checked in `test=directed` | b150543, bench |
| dense throughput | at least 0.95 of 64 C MACs a cycle | 250.62 MACs a cycle, 0.979 at C = 4 | b150543, `test=workload` |
| output channels per tile | 3 to 4 | 4 (15,710 tile cells at synthesis) | ab24554, T1 |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | recovery not built; at placement tile 100% RVT, top 99.9% RVT, 0.1% SLVT | b150543, T2 and P3 |
| utilization | tile 58%, top 52% on the L | tile 57.94%, top 52.02% (scan netlist, own measure) | b150543, T2 and P3 |
| channel between tile rows | at most 10 um | 10.0 um | b150543, P3 |
| static IR drop | 0.5% tile, 2.5% top | not run with bump feeds yet | |
| bench, coverage, mutants | every run passes, 90% coverage, mutant bars | 10 of 10 runs, coverage and mutants pass with no survivor | b150543, CI |
| four-state reset check | no control output unknown after reset | passes in CI (`make reset-check`); its first run found `r_last` unknown, now reset | see runs/reset_check.rst |
| sign-off | SIGNOFF PASS at both levels | not run past `--early` (SIGNOFF PARTIAL, all early checks pass) | b150543 |

Runs are recorded in [runs/runs.rst](runs/runs.rst). The open items, with
their figures, are in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Python 3
with NumPy for the layout pictures.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make reset-check` | the four-state reset check of the RTL in Icarus |
| `make ci` | bench, coverage and mutants; the reset check; the tile to global placement with its floorplan and scan check; early sign-off of both levels |
| `make tile` / `make top` | each level from RTL to detailed placement |
| `make tile-abstract` | the tile's LEF and one Liberty a corner for the top |
| `make tile-report top-report` | timing, utilization and Vt reports of the placed levels |

Every stage saves its database under `build/<level>/` and reruns only when
the content of its inputs changes.

## Layout of the repository

- `rtl/`: the SystemVerilog, one module per file; `jg_pkg.sv` holds the sizes.
- `tb/`: the top-level testbench and the SRAM models; `model/`: the Python
  reference model and the vector generator for `tests/cases/`.
- `constraints/`: SDC files by level and mode (`flow`, `func`, `shift`).
- `flow/`: ORFS synthesis settings and our own Tcl stages for each level.
- `signoff/`, `designs/`: sign-off configurations, the locked limits and the
  pending list.
- `doc/`: the specification, the interface description and the design
  review.
- `scripts/`: the floorplan and scan check; `runs/`: run records.
