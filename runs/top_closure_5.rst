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
