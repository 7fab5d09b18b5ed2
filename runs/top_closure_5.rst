Top closure, fifth pass: ECO rounds 2 and 3 of P14
==================================================

P14 is the clean build of the tile and the top (see `Top closure, fourth
pass <top_closure_4.rst>`_). Its first ECO round met setup at sign-off and
left hold and slew. This pass adds two more rounds, each a list written on
the previous round's result and merged into one cumulative list,
``flow/top/eco.changes``, which the ECO stage applies to the recovered
database in one pass. The tile is T4's throughout (signed off, recorded).

ECO round 2 (commit b5a9edc)
----------------------------

Two causes of round 1's hold misses were read from the paths:

- ``u_distribute.issue_weight[6]`` and four more ``issue_weight`` or
  ``bend_weight`` pins (-24.9 ps func FF at sign-off): round 1's slew list
  put ``eco_buffer_28813844`` (``BUFx4``) on the output of
  ``u_distribute.bend_weight[6]``. The hold sessions had not seen it, since
  they make the round's threshold swaps first but no buffer. The flow's FF
  session on round 1's result read the same -24.9 ps, so round 2's list
  covered them.
- ``rst_n`` into ``u_core_reset_sync.stage1`` (-30.7 ps shift SS): the
  list's session read +17.0 ps on the same path. The capture clock was the
  same (521.2 ps) in both; the input's budget was not. It counts from the
  register nearest the mean clock arrival, and the flow's shift session
  (SE pins held at 1) picked ``u_distribute.issue_weight[292]`` at
  533.5 ps, sign-off (``scan_en`` held at 1) ``u_bank_xbar.g_slot[2].weight_q[228]``
  at 485.9 ps; at FF the two lay 32 ps apart. With ``scan_en`` held, the
  installed OpenROAD clocks only 626 of 5,847 registers, so the session
  cannot pick as sign-off does. The shift hold lists now give paths from
  the ``clk`` ports a margin of 50 ps (``HOLD_LIST_PORT_CLOCKS``,
  ``TOP_HOLD_PORT_MARGIN``). Besides ``rst_n`` that took nine ``w_data``
  ports into ``u_weight_loader.bank_write_data``, whose func setup slack
  is 194 ps or more at SS.

Round 2's lists on round 1's result: setup 14 swaps (two endpoints under
5 ps, worst +2.6 ps), slew 17 drivers (15 of them round 1's resizes taken a
size further, one resize and one buffer new), hold 29 cells on 21 pins.
The ECO of the cumulative list (664 lines) routed with no violation in 70
minutes on 8 threads.

``signoff run signoff/jacamar_gemm.toml --record -j 8`` on it (54 minutes,
DRC 3,245 s of it): 28 checks passed, among them DRC, LVS, routing, IR,
power, bench, gate-level simulation, mutants and clocks. It failed on
``slack`` and ``record`` only because their pending rows no longer named a
miss, and left ``electrical`` open:

=========================  ==============================================
item                       P14 after ECO round 2, sign-off
=========================  ==============================================
setup, func SS / TT / FF   +5.1 / +115.7 / +175.8 ps
setup, shift SS            +4,506.0 ps
hold, func SS / TT / FF    +15.0 / +7.5 / +3.8 ps
hold, shift SS / TT / FF   +12.0 / +7.5 / +3.8 ps
slew, SS (320 ps)          7 pins over, worst 483.9 ps at
                           ``u_result_collect.arm_data[89]`` D
slew, TT and FF            the same pin, 472.4 and 467.4 ps
IR drop                    2.44%
power, dense workload      113.6 mW (jg_tile counted at 6.671 mW each)
=========================  ==============================================

The slew pin's net (``net5093``) runs 330 um from a ``BUFx10`` at
(123, 254) to its one load at (313, 114), 40.6 fF of wire. The driver's own
output switched in 27 ps; the wire took 162 ps and the slew. Round 1 and
round 2 had resized that driver from ``BUFx6f`` to ``BUFx10``, and the load's
slew had fallen only from 568 ps to 484 ps. The next miss, ``net7656``
(346 ps at four AND3 and AO21 inputs), is a ``BUFx5`` driving 45 fF over
121 um.

Own checks on round 2's result (``make -k checks``):

=========================  ==============================================
check                      result
=========================  ==============================================
scan flush                 tile 4 of 4, top 32 of 32 chains, PASS
Vt mix after the ECO       top 93.80% RVT, 5.97% LVT, 0.23% SLVT; tile
                           100% RVT; standard-cell leakage 12.05 uW at TT,
                           134.4 uW at SS (SRAMs 773.4 uW apart)
clock report               PASS at both levels; top ``clk`` 5,847
                           registers at 465.8 to 640.7 ps at SS,
                           ``cfg_clk`` 156 at 452.3 to 477.7 ps; tile 1,450
                           at 222.9 to 244.8 ps
flat timing                FAIL: func SS setup -2.1 ps (``scan_out[23]``)
                           and -1.8 ps (``scan_out[6]``), shift FF hold
                           -4.1 ps (``u_tile6`` chain end into
                           ``u_distribute.issue_weight[604]/SI``); func FF
                           and shift SS met; window pick loop +160.9 ps at
                           SS
reset check                PASS
floorplan check            0 faults at both levels
IR sum                     not run: it read the top's sign-off report while
                           that run was still going, and failed on its
                           absence
=========================  ==============================================

ECO round 3 (commits c000fef, a1c6faa)
--------------------------------------

- Slew: the slew list gives every net whose loads' centre lies 60 um or
  more from its driver a ``BUFx4`` repeater (a new ``repeater NET MASTER X
  Y`` line) at the free point nearest half way along either L from the
  driver to the loads' centre, outside the hardened blocks, the SRAMs and
  the notch. On round 2's result it wrote 13 repeaters, one for each net
  over 290 ps in the flow's session; ``net5093`` got its repeater at
  (131.68, 114.34).
- Flat timing: ``flow/top/eco_flat.changes``, written by hand from the
  flat timing report and merged with the generated lists, takes the 16
  wire buffers of the two ``scan_out`` paths to LVT and puts a ``BUFx2`` at
  ``u_distribute.issue_weight[604]/SI``.
- Hold: four more cells, three at pins between +3.8 and +3.9 ps at FF and
  one on the ``w_data[23]`` port path.

The cumulative list has 699 lines.

The ECO of the 699 lines routed with no violation in 77 minutes.
``signoff run`` on it was stopped once its timing checks had read:

=========================  ==============================================
item                       P14 after ECO round 3, sign-off
=========================  ==============================================
slew, every mode/corner    met (13 of 13 items)
setup, func SS             -10.5 ps, 3 endpoints (-19.9 ps in all),
                           ``u_result_collect.result_shift[4]`` to
                           ``arm_data[73]`` D
=========================  ==============================================

The failing path passes through no repeater: ``_20482_`` (``AO22x1``)
drives 14.4 fF at 231 ps, then ``_20483_`` and ``place5061``. Round 3's
reroute of the whole top changed its wires, and round 2 had left it
+5.1 ps. ``make handoff`` and ``make handoff-check`` ran on this round's
views and passed (top func setup -10.5 ps there too, no unconstrained
endpoint, notch clear). The flat timing of this round did not run: a
``make handoff`` with ``-o`` had deleted the levels' netlists and SPEF as
intermediate files (fixed by ``.SECONDARY`` in ``flow/handoff/handoff.mk``)
before ``make checks`` reached it.

ECO round 4 (commit 701e9d4)
----------------------------

The lists on round 3's result: setup 34 cells one threshold down on seven
``u_result_collect.arm_data`` paths under 5 ps (worst -10.5 ps; none left
after one pass in the session), hold 9 cells at FF, slew one repeater
(``u_result_collect.landing_data[107]``, 299.6 ps). The hand-written flat
list's 17 lines were in the list already and were not added again
(``eco_merge.py --once``). The cumulative list holds 310 threshold swaps, 38 resizes, 19 buffers, 14
repeaters and 359 delay cells on 293 pins.
The ECO routed with no violation in 81 minutes on 8 threads.

``signoff run signoff/jacamar_gemm.toml --record -j 10`` on its final
stage (45 minutes, DRC 2,578 s of it), with the pending rows of slack,
electrical and record taken out first::

    PASS  electrical   13 of 13 items passed, 149 s
    PASS  slack        36 of 36 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 508 s
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  drc          3 of 3 items passed, 2578 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jacamar_gemm: 30 passed; not applicable: frozen, antenna, rebuilt, record

=========================  ==============================================
item                       P14 after ECO round 4, sign-off
=========================  ==============================================
setup, func SS / TT / FF   +5.8 / +115.2 / +175.2 ps
setup, shift SS            +4,531.2 ps
hold, func SS / TT / FF    +15.5 / +8.1 / +4.0 ps
hold, shift SS / TT / FF   +12.3 / +8.1 / +4.0 ps
slew, capacitance          met at every mode and corner
port skew                  112.5 ps (the check passes)
IR drop                    2.444% (VDD) and 2.340% (VSS) at the top;
                           with the tile 2.542% and 2.432%
                           (``make ir-sum``: IR SUM PASS)
power, dense workload      113.6 mW (leakage 0.79 mW)
standard-cell area         4,868.8 um2
=========================  ==============================================

Own checks on this result (``make -k checks``, ``make handoff``, ``make
handoff-check``):

=========================  ==============================================
check                      result
=========================  ==============================================
scan flush                 PASS, top 32 of 32 chains in 678 cycles, tile
                           4 of 4 in 491
Vt mix, routed             top 90.76% RVT, 6.87% LVT, 2.37% SLVT
                           before recovery; leakage 19.80 uW at TT,
                           182.5 uW at SS
Vt mix, final              top 93.65% RVT, 6.11% LVT, 0.23% SLVT;
                           leakage 12.14 uW at TT, 135.2 uW at SS; tile
                           100% RVT, 1.740 uW at TT (1.765 uW before
                           recovery)
clock report               PASS at both levels (figures in the
                           integration notes, section Clocks)
flat timing                FAIL: shift FF hold -1.1 ps, one path from
                           ``u_tile7``'s last scan flop into
                           ``u_distribute.issue_weight[755]/SI``; func SS
                           setup +14.3 ps, func FF hold +4.0 ps, shift SS
                           hold +12.3 ps; window pick loop +160.9 ps at
                           SS
hand-off check             PASS: notch clear, no unconstrained endpoint,
                           top func +5.3 / +15.5 ps at SS
reset check, floorplan     PASS, 0 faults
=========================  ==============================================

The flat miss is the same kind as round 3's at ``u_tile6``: a tile's
scan-out into a top flop's SI, 4 to 6 ps worse flat than through the
tile's view. Its delay cell is in ``flow/top/eco_flat.changes`` for a fifth
round, not yet run.

This sign-off is of the clean build P14 (empty build folder at f283688)
taken on by four ECO rounds in the same build folder. ``make signoff``
from a clean checkout has not run since, nor ``signoff run --release``.
