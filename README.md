# Jacamar-GEMM

Jacamar-GEMM is an activation-sparse INT8 matrix engine for a phone NPU. It
multiplies a K x 32 block of signed INT8 weights (K up to 1,024) by the
activation vectors of two tokens and returns 64 exact INT32 sums, skipping
every K position at which both tokens are zero. It is built for ASAP7 at
1.0 GHz as one L-shaped hierarchical macro: the top holds the feeder, the
crossbar, the register file and six SRAMs, and eight hardened `jg_tile`
copies hold the 256 multipliers. Peak throughput is 256 MACs a cycle.

![Routed top of run P19 after ECO round G6, the signed-off layout of this commit's RTL](runs/top_final_p19g6.png)

**This commit's RTL mends the configuration reset entry** (commit 7a21b66):
the AXI4-Lite slave acts on a transfer only at an edge where both VALID and
READY are high, and a START taken at the first edge of a configuration
reset is lost with the aborted state. Its layout is run P19, built from an
empty build folder and closed by the ECO rounds G1 to G6 of
[runs/top_closure_13.rst](runs/top_closure_13.rst). **Both levels are
signed off on it.**

- The tile is unchanged: its databases, GDS and views are T4's byte for
  byte, and `signoff run` gave SIGNOFF PASS (28 checks, recorded, with
  `runs/signoff.csv` unchanged).
- The top, round G6 (the committed `flow/top/eco.changes`): `signoff run
  signoff/jacamar_gemm.toml --record` gave SIGNOFF PASS jacamar_gemm with
  30 checks passed, its row in `runs/signoff.csv`: setup +2.5 ps at SS,
  hold +6.7 ps at FF, port skew of `clk` 49.7 ps at SS (50 allowed), 0 DRC
  markers. Setup and port skew are both close to their limits. The own
  checks pass (flat timing, scan flush, Vt mix, clock trees, floorplan,
  reset check, IR sum), and so does `make handoff handoff-check`.
- **Release 1.2 is commit 1061ad1.** From a fresh clone with an empty
  build folder (run R10), `make signoff` gave SIGNOFF PASS on `jg_tile`
  (28 checks) and on `jacamar_gemm` (30 checks), both recorded with
  `runs/signoff.csv` unchanged, the project's own checks passed, `signoff
  run --release` gave SIGNOFF PASS on both levels (29 and 31 checks), and
  `make handoff handoff-check` passed ([runs/release.rst](runs/release.rst)).
  R10 wrote P19 G6's final DEF, netlist and GDS byte for byte. Its clone
  moved from a85ddfa to 1061ad1 before the ECO, over commits that change no
  input of the stages before it.

**Release 1.1 is commit 5af25c1**, the release before, on the RTL
before the mend. From a clean checkout with an empty build folder (run R9),
`make signoff` gave SIGNOFF PASS on `jg_tile` (28 checks) and on
`jacamar_gemm` (30 checks), both recorded, the project's own checks passed,
`signoff run --release` gave SIGNOFF PASS on both levels (29 and 31
checks), and `make handoff handoff-check` passed
([runs/release.rst](runs/release.rst)). Its top held 1,594 hold cells and
signed off with setup +12.1 ps at SS and hold +5.2 ps at FF, estimates on
the SRAMs' typical view. Its ECO list and digest are kept in
`runs/release_1.1_eco/` and apply at commit 5af25c1, where they stood in
`flow/top/`.

The last timing fixes are scripted ECO rounds kept as one list,
`flow/top/eco.changes`, that the top's ECO stage applies to the recovered
database after checking its digest (`flow/top/eco.database`); see
[runs/top_closure_7.rst](runs/top_closure_7.rst) for the mechanism. The
clean builds repeat exactly at the fixed thread counts: R4 and R5 wrote
P17's databases, R8 and R9 P18's, P19 wrote T4's tile, and R10 wrote P19
G6's final DEF, netlist and GDS, byte for byte.
The RTL was frozen at commit f2e410c and changed since only by the
configuration reset mend (see the specification, section Floorplan).
The routing allowance and skew target settings of
[runs/top_closure_12.rst](runs/top_closure_12.rst) are in the flow and off.

## Targets and results

| target | specification | result | commit, run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, recorded (`runs/signoff.csv` unchanged); the tile's GDS and views are T4's byte for byte in R4, R5, R9, P19 and R10 (MD5 in [runs/release.rst](runs/release.rst) and [runs/top_closure_13.rst](runs/top_closure_13.rst)); `--release` SIGNOFF PASS, 29 checks, in R10 and R9 | 1061ad1, R10 (release 1.2); 7a21b66, P19; 5af25c1, R9 (release 1.1); 6d1f275, T4 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, recorded (row in `runs/signoff.csv`), on round G6 of P19, the committed ECO list (its rounds in [runs/top_closure_13.rst](runs/top_closure_13.rst)). Release 1.2 (R10, the same layout): SIGNOFF PASS, 30 checks, recorded, and `--release` SIGNOFF PASS, 31 checks; release 1.1 (R9) the same | 1061ad1, R10 (release 1.2); 701dd78, P19 G6; 5af25c1, R9 (release 1.1) |
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | tile +26.1 ps; top +2.5 ps in func at SS on P19 G6 (`r_ready` into `u_result_collect.r_data[5]`), +126.9 ps at TT, +189.5 ps at FF, from the sign-off's `slack`, estimates on the SRAMs' typical view; release 1.1 +12.1 ps at SS (`scan_in[12]` into `u_tile3`), +119.6 ps at TT, +169.8 ps at FF (sign-off, estimates) | 701dd78, P19 G6; 5af25c1, R9 |
| hold at SS and FF, 8 ps | met | tile +4.9 ps (FF); top +6.7 ps at FF in shift (`r_data[16]` into the scan input of `r_data[11]`), +8.3 ps in func at FF, +18.7 ps at SS (sign-off's `slack`, estimates); release 1.1 +5.2 ps at FF (`bend_weight[720]` into `issue_weight[848]`), +10.6 ps at TT and +17.2 ps at SS in both modes (sign-off, estimates) | 701dd78, P19 G6; 5af25c1, R9 |
| window pick | one cycle | +78.4 ps (estimate) on P19 G6, a single-cycle path over the loop's 16 registers in the flat timing of the routed levels at SS; release 1.1 +152.0 ps (estimate, excerpt in [runs/release.rst](runs/release.rst)) | 701dd78, P19 G6 flat timing; 5af25c1, R9 |
| activation read to accumulator | at most 12 cycles | 10 cycles, the bench figure `read_to_accumulator_cycles` of `test=directed`, from `r_valid` at t0+13+W | 39dbcac, bench of runs/bench_resets.rst |
| dense throughput | at least 0.95 of 64 C MACs a cycle | 250.50 MACs a cycle, 0.979 at C = 4 | f2e410c, `test=workload` |
| Vt mix after recovery | SLVT at most 25%, RVT at least 35% | tile 100% RVT; top 89.50% RVT, 7.71% LVT, 2.79% SLVT on P19 G6's final database (own Vt report, `Vt mix PASS`); release 1.1 90.70%, 8.70%, 0.60% | 701dd78, P19 G6; 5af25c1, R9 |
| leakage | reported before and after recovery | standard cells at TT: tile 1.765 uW before, 1.740 uW after; top 26.37 uW before (routed) and 24.38 uW on P19 G6's final database (at SS 226.8 and 215.7 uW; the SRAMs add 773.4 uW); release 1.1 21.37 and 13.50 uW | 701dd78, P19 G6; 5af25c1, R9 |
| IR sum of both levels | 3% a rail | 2.543% (VDD), 2.436% (VSS) on P19 G6, `scripts/ir_sum.py` (`IR SUM PASS`); release 1.1 2.541% and 2.431% | 701dd78, P19 G6; 5af25c1, R9 |
| utilization on the scan netlist | tile 58%, top 52% on the L | tile 57.94%, top 51.96% (own measure, `make floorplan-check`, 0 faults at both levels) | 701dd78, P19 G6; 5af25c1, R9 |
| channel between tile rows | at most 10 um | 10.0 um between the rows of each arm (106.64 to 116.64 um and 251.16 to 261.16 um in y), read from the final database by an OpenROAD session | 3aa355a, R4; 962b0e5, P8 |
| static IR drop per rail | 0.5% tile, 2.5% top, 3% in all | tile 0.098% (VDD), 0.092% (VSS); top 2.445% (VDD), 2.344% (VSS) on P19 G6, fed at the NPU's bumps (estimates: the SRAMs' power is their Liberty's); release 1.1 2.444% and 2.339% | 701dd78, P19 G6; 5af25c1, R9 |
| scan chains | 4 a tile, 32 at the top, flushed | tile 4 chains of 362 and 363 flops pass the flush (491 cycles); top 32 chains of 187 or 188 top flops behind a tile chain, stitched by clock group, all pass the flush (678 cycles) | 701dd78, P19 G6; 5af25c1, R9 |
| flat timing, both levels | met at SS and FF, both modes | met on P19 G6 (`FLAT TIMING PASS`): func SS setup +11.7 ps, func FF hold +8.0 ps, shift SS hold +18.7 ps, shift FF hold +5.0 ps, all estimates; release 1.1 met (func SS setup +4.3 ps, func FF hold +5.2 ps) | 701dd78, P19 G6; 5af25c1, R9 |
| bench, coverage, mutants | every run passes, 90% coverage, mutant bars | 12 of 12 runs, with the withdrawn handshakes and the START at the reset's first edges in `test=axil` and `test=resets`; lines 100%, branches 98.6%; top 30 of 30 and 20 of 20 caught; tile 30 of 30 and 19 of 20, survivor 94 argued equivalent in [runs/mutant_94.rst](runs/mutant_94.rst) | 701dd78, P19 G6 sign-off; tile 5af25c1, R9 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff` wrote all of them for the macro and the tile, each Liberty corner (SS, TT, FF) in a session of its own; `make handoff-check` passes (notch clear, no unconstrained endpoint, top func setup +2.5 ps and hold +18.7 ps at SS, estimates); release 1.1 the same with top func setup +17.9 ps | 701dd78, P19 G6; 5af25c1, R9 |
| hold cells at the top | in the hundreds (clock-tree goal) | **not met**: P19 G6 2,171 (1,778 from the flow's repair, 393 from the ECO lists); release 1.1 1,594 (1,241 and 353), release 1.0 4,813. Trials S4 to S9 in [runs/top_closure_9.rst](runs/top_closure_9.rst) to [runs/top_closure_12.rst](runs/top_closure_12.rst) | 701dd78, P19 G6; 5af25c1, R9 |
| four-state reset check | no control output unknown after reset | passes (`make reset-check`) | 7a21b66, P19 and CI |
| release | `make signoff` and `signoff run --release` from a clean checkout with an empty build folder, nothing open | **release 1.2**: R10 from an empty build folder, `make signoff` SIGNOFF PASS on both levels (recorded) and `signoff run --release` SIGNOFF PASS on both (29 and 31 checks), own checks and hand-off check passed; release 1.1 the same from R9 at 5af25c1 and release 1.0 from R5 at 3aa355a, with R4 giving its layout again ([runs/release.rst](runs/release.rst)) | 1061ad1, R10; 5af25c1, R9; 3aa355a, R5 |

The top's timing figures marked as estimates rest on the SRAMs' only
Liberty view, which is typical and derated by 10% at every corner, and many
of the top's near-critical paths start or end at an SRAM pin.

Runs are recorded in [runs/runs.rst](runs/runs.rst). `signoff/pending`,
the list of open sign-off items, is empty.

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
| `make top-clock-allowance TOP_ALLOWANCE_RUN=NAME` | each held clock pin's routed arrival less its placement estimate, at SS and FF, from this build into `flow/top/clock_allowance.txt`; `TOP_CLOCK_ALLOWANCE=flow/top/clock_allowance.txt` makes the balance and the repair on the placement estimate count it, and `TOP_CLOCK_SKEW=flow/top/clock_skew.txt` sets the chains' skew targets (both off by default) |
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
