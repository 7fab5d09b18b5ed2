# Jacamar-GEMM

Jacamar-GEMM is an activation-sparse INT8 matrix engine for a phone NPU. It
multiplies a K x 32 block of signed INT8 weights (K up to 1,024) by the
activation vectors of two tokens and returns 64 exact INT32 sums, skipping
every K position at which both tokens are zero. It is built for ASAP7 at
1.0 GHz as one L-shaped hierarchical macro: the top holds the feeder, the
crossbar, the register file and six SRAMs, and eight hardened `jg_tile`
copies hold the 256 multipliers. Peak throughput is 256 MACs a cycle.

![Routed top, run P14 after its fifth ECO round (signed off)](runs/top_final.png)

Both levels have **SIGNOFF PASS**, each recorded in `runs/signoff.csv`:
the tile in run T4 (rebuilt the same from an empty build folder in the
clean builds P14 and P15 and signed off again), and the top in run P14
after its fifth ECO round (commit 243f393; 30 checks passed, DRC and LVS
among them). The top's last timing fixes were made by five scripted ECO
rounds on P14's routed database, kept as one list, `flow/top/eco.changes`
at that commit, that the final stage applies; see
[runs/top_closure_5.rst](runs/top_closure_5.rst) and
[runs/top_closure_6.rst](runs/top_closure_6.rst). Our own flat timing of
both levels is met at SS and FF in both modes, and `signoff/pending` is
empty. `signoff run --release` on both levels of that build folder also
gives SIGNOFF PASS (29 and 31 checks), but that folder is not a clean
build, so it is not release 1.0.

Still open: release 1.0, which needs `make signoff` and `signoff run
--release` from a clean checkout with an empty build folder. The clean
builds P15 and P16 did not reproduce P14, because `optimize_mirroring`
gave one of several results inside a stage's session; the flow now runs
it in a fresh session of its own (commit caf5692). Two clean builds of
that flow, P17 and P17b, gave the same databases up to the top's hold
stage on global routes, where P17b stopped (from global routing on the
same DEF and guides, in files a few bytes apart), and the tile's equal to
T4's (see
[runs/top_closure_7.rst](runs/top_closure_7.rst)). The committed ECO list,
`flow/top/eco.changes`, is now P17's first three rounds as one list
(commit 4df727c), written on P17's recovered top, whose digest
`flow/top/eco.database` holds. Round 1 left sign-off setup 39.3 ps short
on two endpoints from `scan_in[13]`; round 2 met setup and left FF hold
1.5 ps short on one endpoint that it had not touched; round 3 adds hold
cells at FF up to 8 ps. On P17, round 3 routed with no violation, its
sign-off timing alone passes every mode and corner (setup +2.4 ps at SS,
hold +3.8 ps at FF) and our flat timing is met; its full sign-off has not
run. The release candidate R3, `make signoff` from an empty build folder
at commit 4df727c, has signed off the tile (SIGNOFF PASS, 28 checks,
recorded, and `--release` SIGNOFF PASS, 29 checks), and its top was in
detailed routing when this was written. P14 after its fifth ECO round stays the
signed-off layout, at commit 243f393. The RTL is frozen at commit f2e410c
(see the specification, section Floorplan).

## Targets and results

| target | specification | result | commit, run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, recorded with `--record` (`runs/signoff.csv` unchanged); rebuilt from an empty build folder in P14, P15, P17 and P17b with the same database, netlist, GDS and views as T4, and signed off again in P17 | 6d1f275, T4; f283688, P14; 243f393, P15; 0d3b8a0, P17 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, recorded with `--record`; DRC, LVS, routing, IR, power, bench, gate-level simulation and mutants pass | 243f393, P14 ECO round 5 |
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +26.1 ps; top +5.5 ps in func at SS, +115.1 ps at TT, +175.2 ps at FF (sign-off) | T4; 243f393, P14 ECO round 5 |
| hold at SS and FF, 8 ps | met | tile +4.9 ps (FF); top +3.3 ps at FF and +8.1 ps at TT in both modes, +12.3 ps at SS in shift and +15.5 ps in func (sign-off) | T4; 243f393, P14 ECO round 5 |
| window pick | one cycle | +160.9 ps, a single-cycle path in the flat timing of the routed levels at SS (excerpt in [runs/top_closure_6.rst](runs/top_closure_6.rst)) | 243f393, P14 ECO round 5, flat timing |
| activation read to accumulator | at most 12 cycles | 10 cycles, the bench figure `read_to_accumulator_cycles` of `test=directed`, from `r_valid` at t0+13+W | 39dbcac, bench of runs/bench_resets.rst |
| dense throughput | at least 0.95 of 64 C MACs a cycle | 250.50 MACs a cycle, 0.979 at C = 4 | f2e410c, `test=workload` |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 100% RVT; top 93.66% RVT, 6.11% LVT, 0.23% SLVT on the final database, with setup and hold met at sign-off (own Vt report) | T4; 243f393, P14 ECO round 5 |
| leakage | reported before and after recovery | standard cells at TT: tile 1.765 uW before, 1.740 uW after; top 19.80 uW before (routed), 12.14 uW on the final database (at SS 182.5 and 135.2 uW; the SRAMs add 773 uW) | T4; 243f393, P14 ECO round 5 |
| IR sum of both levels | 3% a rail | 2.542% (VDD), 2.432% (VSS), `scripts/ir_sum.py` | T4 and 243f393, P14 ECO round 5 |
| utilization on the scan netlist | tile 58%, top 52% on the L | tile 57.94%, top 51.96% (own measure, `make floorplan-check`) | T4; 243f393, P14 ECO round 5 |
| channel between tile rows | at most 10 um | 10.0 um | P8 |
| static IR drop per rail | 0.5% tile, 2.5% top, 3% in all | tile 0.098% (VDD), 0.092% (VSS); top 2.444% (VDD), 2.340% (VSS) fed at the NPU's bumps | T4; 243f393, P14 ECO round 5 |
| scan chains | 4 a tile, 32 at the top, flushed | tile 4 chains of 362 and 363 flops pass the flush (491 cycles); top 32 chains of 187 or 188 top flops behind a tile chain, 14 lock-up latches, all pass the flush (678 cycles) | T4; 243f393, P14 ECO round 5 |
| flat timing, both levels | met at SS and FF, both modes | **met**: func SS setup +14.0 ps, func FF hold +3.3 ps, shift SS hold +12.3 ps, shift FF hold +3.3 ps (`make flat-timing`: FLAT TIMING PASS); complete, with 1,603 drivers that drive no net left out and counted | 243f393, P14 ECO round 5 |
| bench, coverage, mutants | every run passes, 90% coverage, mutant bars | 12 of 12 runs, resets at their minimum length in [runs/bench_resets.rst](runs/bench_resets.rst); lines 100%, branches 99.3%; top 30 of 30 and 20 of 20 caught; tile 30 of 30 and 19 of 20, survivor 94 argued equivalent in [runs/mutant_94.rst](runs/mutant_94.rst) | 39dbcac, bench of runs/bench_resets.rst |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff` wrote all of them for the macro and the tile, each Liberty corner (SS, TT, FF) in a session of its own; `make handoff-check` passes (notch clear, no unconstrained endpoint, top func setup +5.5 ps at SS) | 243f393, P14 ECO round 5 |
| four-state reset check | no control output unknown after reset | passes (`make reset-check`) | f2e410c, CI |
| release 1.0 | `make signoff` and `signoff run --release` from a clean checkout with an empty build folder, nothing open | **open**: `signoff run --release` passes on both levels of P14 after ECO round 5 (29 and 31 checks), which is not a clean build; the clean builds P17 and P17b of the current flow agree up to the top's hold stage on global routes, the three ECO rounds written on P17 (one list) pass sign-off timing and flat timing on P17, and the release candidate R3 from an empty build folder at 4df727c has signed off the tile with `--release`, its top not yet built | 243f393, P14 ECO round 5; 4df727c, P17 E3 and R3 |

Runs are recorded in [runs/runs.rst](runs/runs.rst). `signoff/pending`,
the list of open sign-off items, is empty; release 1.0 is open (see above).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. It also needs
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and
Python 3 with NumPy for the layout pictures.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | bench, coverage and mutants; the reset check; the tile to global placement with its floorplan and scan check; early sign-off of both levels |
| `make tile-final` / `make top-final` | each level from RTL to its routed database, SPEF, netlist and GDS |
| `make handoff` | GDS, LEF, one Liberty a corner, netlists, SPEF and SDC of the macro in `build/handoff/` |
| `make handoff-check` | the LEF's notch, and each hand-off SDC in a fresh `sta` session on the hand-off netlists and SPEF |
| `make top-eco-list` | the ECO lists of the routed top (setup swaps, hold cells in each sign-off mode at FF and SS, slew fixes) merged into `build/jacamar_gemm/eco/input.changes` |
| `make top-eco ECO_CHANGES=FILE` | the top's ECO stage: the list applied to the recovered database, routed, extracted and timed |
| `make top-final` | the top's final stage, from the ECO of the committed list `flow/top/eco.changes` (`TOP_ECO_CHANGES=` leaves it out) |
| `make top-eco-digest` | the digest of the recovered top database into `flow/top/eco.database`, which the ECO stage checks its input against before it applies the committed list |
| `make -k signoff` | both levels to GDS, `signoff run` on the tile and then the top, and the project's own checks |
| `make checks` | the own checks alone: scan flush, Vt mix and leakage, clock trees, flat timing, IR sum, reset check |
| `make bumps` | the drop analysis's feed points under the NPU's bumps, into `signoff/jacamar_gemm.bumps.toml` |
| `make tile-report top-report` | timing, utilization and Vt reports of the placed levels |

Every stage saves its database under `build/<level>/` and reruns only when
the content of its inputs changes. Detailed routing and the top's ECO run on 8
threads and every other stage on 4; the router repeats exactly only at a fixed count.

## Layout of the repository

- `rtl/`: the SystemVerilog, one module per file; `jg_pkg.sv` holds the sizes.
- `tb/`: the top-level testbench, the SRAM models and the clock gate model;
  `model/`: the Python reference model and the vector generator for
  `tests/cases/`.
- `constraints/`: SDC files by level and mode (`flow`, `func`, `shift`).
- `flow/`: ORFS synthesis settings and our own Tcl stages for each level,
  the hand-off views and the own checks.
- `signoff/`, `designs/`: sign-off configurations, the locked limits, the
  bump feed points and the pending list.
- `doc/`: the specification, the interface description, the integration
  notes and the design review.
- `scripts/`: the floorplan and scan check, the four-state reset check, the
  scan flush, flat timing, the IR sum and the bump feed points; `tests/faults/`:
  the damaged inputs that each own check was seen to fail on; `runs/`: run
  records.
