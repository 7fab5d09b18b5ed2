Top closure, eighth pass: hold cells and the scan stitch (S1 and P18)
=====================================================================

The release layout (R5, commit 3aa355a) signs off, but it holds 4,813 hold
cells: 3,136 from the flow's hold repair (1,000 at SS and 1,767 at FF after
the tree, 7 at SS and 362 at FF on global routes) and 1,677 from the ECO
lists. The top's clock-tree goal was a hold cell count in the hundreds.
This pass finds where the cells come from and changes the scan stitch,
which caused most of them.

Where the hold cells come from
------------------------------

``make top-hold-groups`` (``flow/top/hold_groups.tcl``) reads the tree
stage's database, takes that stage's own hold buffers out again, times
hold on placement parasitics at one corner, and sorts every endpoint under
the flow's 4 ps hold margin by its pin and by the clock groups of its
launch and capture registers. A group is the subtree below one clock gate,
or one region's ungated registers. On R5's ``6_cts.odb``:

====================================  =========  =========
endpoints under 4 ps, R5              SS         FF
====================================  =========  =========
D pins, from an input port            555        566
SI pins, launch in another group      421        1,807
SI pins, launch in the same group     0          18
D pins, launch in another group       13         155
all                                   989        2,546
====================================  =========  =========

Scan hops between groups are 71% of the FF misses. The stitch walked each
band of top flops by location, and the groups are interleaved in the
floorplan: the zero detector's four entry gates alone gave 951 such hops,
led by these pairs::

     109  u_zero_detect.g_entry[1].entry_clk -> u_zero_detect.g_entry[0].entry_clk
      98  u_zero_detect.g_entry[3].entry_clk -> u_zero_detect.g_entry[2].entry_clk
      93  u_zero_detect.g_entry[0].entry_clk -> u_zero_detect.g_entry[1].entry_clk

Two flops of different groups share only the trunk, so the derates on the
rest of both trees, some 300 ps at SS, count against the hop's few tens of
ps of clock-to-output and wire. The port misses come from the budget: an
input has 0 ps of minimum input delay from the registers' mean clock
arrival, and hold needs 8 ps of uncertainty and the derates on top.

The stitch by clock group
-------------------------

``flow/top/scan_stitch.tcl`` now takes each band's groups one after
another, in the order in which the band's walk meets them, and walks each
group in the walk's order. The chains keep their bands, tile chains,
lock-up latches and lengths (187 or 188 top flops); the sum of the hops
between flops grows from 26.6 mm to 41.2 mm, wire that only shift uses.

The first version (run S1, stopped after global routing) let a chain end on
whichever group came last, away from its scan output: ``scan_out[9]``
missed its 500 ps output budget by 66.6 ps at global route, the worst path
of that stage. The group of the walk's last flop now goes last, so that
each chain ends on the same flop as before (run P18).

Runs S1 and P18 start from a copy of R5's build folder at the placement
stage; the tile and every stage before placement are R5's. On P18's tree
stage the same report reads:

====================================  =========  =========
endpoints under 4 ps, P18             SS         FF
====================================  =========  =========
D pins, from an input port            555        565
SI pins, launch in another group      4          75
SI pins, launch in the same group     0          29
D pins, launch in another group       9          201
all                                   568        870
====================================  =========  =========

==================================  ============  ============  ============
flow figure (SS unless noted)       R5            S1            P18
==================================  ============  ============  ============
hold buffers, tree stage, SS        1,000         571           571
hold buffers, tree stage, FF        1,767         293           307
hold buffers, global routes, SS     7             not read      91
hold buffers, global routes, FF     362           222           272
setup after the tree                -129.4 ps     -121.5 ps     -109.6 ps
setup on global routes              -0.6 ps       -66.6 ps      -9.4 ps
routing overflow                    0             not read      0
cells after global routing          33,281        not read      31,677
cell area after global routing      4,769.3 um2   not read      4,615.4 um2
detailed routing violations         0             not run       0
setup after recovery                -46.6 ps      not run       -59.2 ps
hold after recovery                 -0.4 ps       not run       -20.2 ps
==================================  ============  ============  ============

The flow's hold buffers fall from 3,136 to 1,241. The setup figures on
global routes are those of the stage's own report; a session that timed
both ``7_hold.odb`` databases alike read -9.37 ps in R5 and -9.40 ps in
P18, both at collector and ``u_tile2/scan_in[2]`` paths.

Seen and left alone: the east register tree of both builds spreads over
110 ps at SS on global routes (530.5 to 640.7 ps in R5). The tree builder
gave two of its second-level buffers leaves 100 um away, at the west end of
the collector, and those leaves arrive last. In S1 the hold repair at FF put
two ``HB4xp67`` cells on ``u_result_collect.arm_data[72]``, captured by such a
leaf, and its setup read -119.3 ps after that repair.

ECO rounds on P18
-----------------

P18's recovered database needed its own lists, since the committed list
names cells of P17's build. Each round ran as P17's did: ``make
top-eco-list`` on the recovered database (round 1) or on a copy of the last
ECO's database with the list as base (later rounds), the ECO of the whole
list on the recovered database, the final stage, and ``signoff run
--only slack`` on it (no sign-off).

======  =====  ==================================  =============================
round   lines  ECO                                 sign-off timing
======  =====  ==================================  =============================
1       2,779  1,121 swaps, 18 resizes, 17         setup +5.2 ps (func SS); hold
               buffers, 32 repeaters, 1,590 hold   -3.3 ps at FF in both modes,
               cells; routed in 2,102 s with no    one endpoint
               violation                           (``issue_weight[145]`` D)
2       2,796  3 changes folded, 16 appended;      36 of 36 items met: setup
               2,111 s, no violation               +8.7 ps (func SS), hold +8.0 ps
                                                   (FF)
3       2,800  2 changes folded, 3 appended (two   36 of 36 items met: setup
               swaps on the ``scan_in[0]`` path,   +17.9 ps (func SS), hold
               the buffer below); 1,912 s, no      +8.0 ps (FF); electrical 13
               violation                           of 13
======  =====  ==================================  =============================

The full sign-off of round 2 (``signoff run signoff/jacamar_gemm.toml
--record -j 8``) gave SIGNOFF FAIL with 29 checks passed: ``electrical``
found two pins over the 320 ps slew limit at SS, ``place5208/A`` (338.8 ps)
and ``place5207/A`` (337.3 ps). Both are loads of net ``_07840_``, 55 um
east of its 20 other loads, driven by an ``INVx6``. Round 2's slew list had
read round 1's database, where the net was under its 290 ps target. Round
3's slew list saw the net and sized the inverter up, which strengthens only
the start of the wire (see the slew list's notes), so a hand-written line
in ``flow/top/eco_flat.changes`` puts a ``BUFx6f`` in front of the two far
loads. The merge script now takes a buffer line that names its load pins.

Sign-off of round 3
-------------------

.. image:: top_final_p18.png
   :alt: Routed top of P18 after ECO round 3


``signoff run signoff/jacamar_gemm.toml --record -j 8`` on round 3's final
stage: **SIGNOFF PASS**, 30 checks passed (DRC, LVS, routing, IR, power,
bench, gate-level simulation and mutants among them); not applicable:
frozen, antenna, rebuilt, record. The tile's sign-off in the same build
folder, ``--record -j 4``, passed its 28 checks and left its row in
``runs/signoff.csv`` unchanged. Our own checks on the same databases
passed: flat timing (``make flat-timing``), scan flush (32 chains in 678
cycles), Vt mix, clock trees, floorplan and scan targets (0 faults), the
reset check and the IR sum.

==============================  ==================  ==================
item                            R5 (release 1.0)    P18, round 3
==============================  ==================  ==================
setup, func SS (sign-off)       +2.4 ps             +17.9 ps
hold, FF (sign-off)             +3.8 ps             +8.0 ps
setup, func SS (flat)           +19.3 ps            +2.9 ps
hold, FF (flat, func / shift)   +3.8 / +3.8 ps      +8.0 / +4.8 ps
hold cells, flow / ECO          3,136 / 1,677       1,241 / 1,599
ECO list                        2,891 lines         2,800 lines
standard-cell area              4,897.9 um2         4,738.3 um2
wire length                     582,525 um          605,435 um
power, dense workload, TT       113.5 mW            113.7 mW
IR drop, top, VDD / VSS         2.444 / 2.344%      2.444 / 2.344%
cells RVT / LVT / SLVT          91.43 / 7.74 /      91.04 / 8.38 /
                                0.83%               0.58%
leakage, standard cells, TT     14.86 uW            13.59 uW
``clk`` skew, SS (own report)   106.7 ps            140.4 ps
==============================  ==================  ==================

``make handoff handoff-check`` on P18 passed (``HANDOFF CHECK PASS``, LEF
NOTCH PASS): in a fresh session on the hand-off files at SS the macro read
setup +18.0 ps and hold +17.8 ps in func, hold +17.8 ps in shift, with no
unconstrained endpoint. The integration notes still describe release 1.0's
views.

The flat timing's worst setup path runs from the last flop of chain 6
(``u_bank_xbar.g_slot[0].weight_q[48]``) to ``scan_out[6]`` against its
500 ps output budget, and the sign-off reads every path at +17.9 ps or
more. The wider ``clk`` skew comes from the east register tree's late
leaves above; the port skew stays within the sign-off's limit.

What is left of the hold cells
------------------------------

P18 holds 2,840 hold cells, not the hundreds that the clock-tree goal
asked for. Two causes remain, both outside the tree:

- About 565 input ports need hold delay at FF because their minimum input
  delay is 0 ps from the mean clock arrival of the port registers.
- The shift hold lists give paths from the ``clk`` ports 50 ps of margin,
  since the list sessions and the sign-off pick different reference
  registers for the port budgets (`Top closure, fifth pass
  <top_closure_5.rst>`_). Of the ECO's 1,599 hold cells, 1,332 stand on the
  D pins of ``u_weight_loader.bank_write_data`` and
  ``u_act_loader.buffer_write_data`` behind ``w_data`` and ``a_data``.
  Timing the lists with the sign-off's own reference pick would remove most
  of them. That was not tried.

Not checked
-----------

- P18 ran from a copy of R5's build folder with the top's stages from
  placement on run again. R6, a build of commit 1688c12 from an empty
  build folder, started at the end of this pass: its tile signed off (28
  checks, the tile's GDS and SS view those of T4), and the top's databases
  up to the tree's hold stage equal P18's byte for byte (``5_place.odb``
  e5a4d3ecc358, ``6_cts.odb`` 6f86c8a53161, ``6_hold.odb`` e507e8da0200).
  R6 was in global routing when this record was written; its ECO, the
  top's sign-off and ``signoff run --release`` have not run. Release 1.0
  stays commit 3aa355a.
- The east register tree's late leaves were not changed.
