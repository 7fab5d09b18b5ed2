Top closure, fourth pass
========================

Runs P12 and P13 follow P11 with the join buffers placed at their pins
once the tree is built (commit 5de5d31). P13 also opens a gap of two rows
(0.54 um) between the two bank rows (commit 00cb806, merged as 25b1443).
Both use the tile of run T4.

Run P12
-------

P12 is the top flow at 5de5d31. After ``7_balance`` every held clock group
read 500.6 to 524.7 ps at SS on placement parasitics with its routing
allowance, against a target of 510.3 ps. Global routing ended at -2.7 ps of
setup, and hold repair at FF left -20.7 ps after 469 buffers. P12 was
stopped in detailed routing once P13 had reached the same point with the
bank gap, since the abutted banks would have kept the two M4 markers.

Run P13
-------

Abutted, the upper bank's lowest pin (``read_data[0]``, 0.048 um above its
edge) met the lower bank's M4 obstruction, and detailed routing kept two
spacing markers there in P8, P9 and P11. With two rows between the bank
rows the router left no violation.

The gap changed the placement, which read -132.0 ps with ideal clocks
against -10.2 ps in P12 on the same netlist. The worst paths were in the
east collector, far from the banks, behind an AO22x1 driving a long wire.
Repair at global route brought it to -25.9 ps, and hold repair at FF ended
at +3.9 ps with 345 buffers.

=======================  ==========  ==========
stage (SS unless noted)  P12         P13
=======================  ==========  ==========
placement, setup         -10.2 ps    -132.0 ps
global route, setup      -2.7 ps     -25.9 ps
hold after repair, FF    -20.7 ps    +3.9 ps
routing markers          (stopped)   0
final stage, setup       (stopped)   -72.5 ps
=======================  ==========  ==========

``signoff run signoff/jacamar_gemm.toml`` on P13 ended with SIGNOFF FAIL
and 24 checks passed. Routing and clocks failed only because their pending
rows no longer failed, and those rows are removed. The levels check failed
because the tile's own sign-off output was not in that build folder; with
it copied in, ``--only levels`` passes.

.. list-table::
   :header-rows: 1

   * - item at sign-off
     - P11
     - P13
   * - port skew, func SS, ``clk`` (limit 50 ps)
     - 130.8 ps, 264 of 829 over
     - 28.2 ps, none over
   * - clock pin slew, TT (limit 60 ps)
     - met
     - 42.3 ps
   * - routing markers
     - 2
     - 0
   * - DRC markers judged
     - 0
     - 0
   * - setup, func SS
     - -275.2 ps (308 endpoints)
     - -72.5 ps (290 endpoints)
   * - output setup, func SS
     - not read
     - -32.1 ps (4 ``scan_out`` ports)
   * - hold, func SS / FF
     - -1.4 / -17.6 ps
     - -0.5 ps (1) / -17.6 ps (78)
   * - hold, shift SS / FF
     - -2.0 / -27.2 ps
     - -49.9 ps (3) / -36.2 ps (93)
   * - slew over 320 ps, SS
     - 126 pins
     - 38 pins (worst 490 ps at ``place5082/A``)

Clock groups
------------

On P13's routed SPEF at SS the held groups read 459.0 to 520.4 ps, with a
mean of 499.6 ps, against 435.7 to 641.0 ps in P11. The ``cfg_clk`` gate
is the earliest, the first pair gate the latest. The join buffers now
stand at their pins, and no group is more than 41 ps from the mean.

Setup
-----

The worst path runs from ``u_result_collect.result_shift[4]`` to
``arm_data[124]``, both in the east register tree, and misses by 72.5 ps.
Two causes add up:

- The launch register's leaf buffer (``clkbuf_leaf_47``) arrives 55 ps
  after the capture register's (``clkbuf_leaf_2``), because its net from
  the level-2 buffer is long. The group's root is on time.
- The select net fans out to 65 loads, and an AO22x1 then drives 16.7 fF
  with 267 ps of slew, so the capture flop's setup time reaches 70 ps.

Hold
----

The shift-mode misses at SS start at ``rst_n`` and end at the first stage
of the core reset synchronizer. The shift SDC gives the resets the
tester's budgets, and the stage's clock arrives late against the port's
reference register. The func-mode misses at FF are register-to-register
paths in the distribution network.

Run P14: the clean build
------------------------

P14 builds both levels from an empty build folder at commit f283688 on a
new build host, with the flow of P13. The tile came out with the figures of
T4 (its sign-off, recorded, left ``runs/signoff.csv`` unchanged), and the
top's placement read the -132.0 ps of P13. Global routing then stopped in
its first legalization after ``repair_design``:

::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire12303
    [ERROR DPL-0036] Detailed placement failed.

Repair had put a ``BUFx16f`` repeater, ``wire12303``, at (211.73, 181.44)
um on a net from ``place7662`` at the bank column to four loads beside
``u_tile3``. That point lies in the two rows between the top of ``u_tile1``
(179.82 um) and the notch (181.98 um), where the tiles' keep-outs leave no
free site. The nearest free site was 27 um to the west, in the channel
between ``u_bank1`` and ``u_tile1``, just beyond the legalizer's default
reach of 500 sites. P13 had passed the same stage with the same netlist and
placement, so repair's result differs between the two hosts.

With a reach of 60 um in x and y (``TOP_MAX_DISPLACEMENT``, commit 9831c21)
the same database legalized, with the buffer at (184.68, 179.28) um, and
``check_placement`` passed. The wider reach moves no other cell, since the
legalizer still takes each cell's nearest free site. The tile's global
routing script carries the setting too, empty there, so the tile ran its
stages from global routing on again: its final database, netlist, GDS,
LEF, Liberty views and clock arrivals came out with the same MD5 sums as
before. Its SPEF was written again with a new date in its header and was
not compared further.

After the fix P14 ran on to the recovered database. The flow's own figures
at each stage, setup at SS and hold at the stage's corner:

=======================  ==========  ==========
stage                    P13         P14
=======================  ==========  ==========
placement, setup         -132.0 ps   -132.0 ps
tree, setup              (not kept)  -129.4 ps
global route, setup      -25.9 ps    -3.6 ps
hold after repair, FF    +3.9 ps     -9.1 ps
routing markers          0           0
routed, setup / hold SS  (not kept)  -48.3 / -9.6 ps
after recovery, setup    (not kept)  -48.0 ps
=======================  ==========  ==========

Detailed routing took 104 minutes on 8 threads (P13: 47 minutes on the
earlier host) and peaked at 23.0 GB. Recovery took the routed top from
90.8% to 94.5% RVT and from 2.4% to 0.2% SLVT. Its summary reads a total
of -9,132.7 ps against -188.6 ps before it, with the worst path unchanged;
the ECO's setup session below, which reads the SDC again once the clocks
are propagated so that the port budgets follow the clock arrivals, found
only 43 endpoints under 5 ps on the same database. The two sessions'
difference was not traced further.

P14, ECO round 1
~~~~~~~~~~~~~~~~

``make top-eco-list`` on P14's recovered database and routed SPEF wrote the
lists below (commit 692c1aa for the setup passes and the swaps in the hold
sessions), and ``eco_merge.py`` merged them into 617 changes, kept as
``runs/p14_eco1.changes``.

=====================  =====  ==============================================
list                   lines  content
=====================  =====  ==============================================
setup, SS              248    threshold swaps on 43 endpoints under 5 ps
hold, func FF          241    delay cells on 199 pins, worst -14.5 ps
hold, func SS          3      worst -9.6 ps (``u_window_pick.window_entry``)
hold, shift FF         316    delay cells on 260 pins, worst -14.5 ps
hold, shift SS         9      worst -9.6 ps
slew, SS               55     37 resizes and 18 ``BUFx4`` over 290 ps
merged                 617    246 swaps, 37 resizes, 18 buffers, 316 hold
                              cells on 260 pins
=====================  =====  ==============================================

The setup session made its swaps pass by pass on the routed parasitics:

::

    # pass 1: 43 endpoints under 5 ps, worst -47.5 ps, 241 cells one threshold down
    # pass 2: 4 endpoints under 5 ps, worst -10.4 ps, 13 cells one threshold down
    # pass 3: 0 endpoints under 5 ps, worst none, 0 cells one threshold down
    # after the swaps: 0 endpoints under 5 ps, worst none

The worst setup path before the swaps ends at the enable of the clock gate
of zero detector entry 2 (``u_zero_detect.g_entry[2].u_entry_gate.u_icg/ENA``),
the path class of finding R3 in the design review.

The ECO of this list (``make top-final TOP_ECO_CHANGES=...`` on 8 threads)
routed with no violation: its first pass over the whole top took 33.5
minutes and left 3,001 violations, and the fourth pass ended with none.
``signoff run signoff/jacamar_gemm.toml --only
slack,electrical,clocks,corners,parasitics,sdc,constrained,exceptions`` on
its final stage read:

=========================  ============================================
item (limit)               P14 after ECO round 1
=========================  ============================================
setup, every mode/corner   met, worst +2.6 ps
hold, func FF              -24.9 ps, 4 endpoints
                           (``u_distribute.issue_weight[6]`` and others)
hold, func TT              -16.5 ps, 1 endpoint
hold, shift SS             -30.7 ps, ``rst_n`` into the core reset
                           synchronizer's first stage
hold, shift FF             -24.9 ps, 5 endpoints
slew, SS (320 ps)          8 pins over, worst 495 ps at
                           ``u_result_collect.arm_data[89]`` D
clocks, corners, SDC       pass
=========================  ============================================

The rest of the sign-off (DRC, LVS, power, IR, bench and the others) was
not run on it before this record was written, and the hold and slew misses
are for a second round.
