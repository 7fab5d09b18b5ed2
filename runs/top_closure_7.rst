Top closure, seventh pass: the clean builds P17 and P17b
========================================================

P17 and P17b are two builds of commit 0d3b8a0 from empty build folders,
the first of the flow that runs ``optimize_mirroring`` in a session of its
own (commit caf5692; see `Top closure, sixth pass <top_closure_6.rst>`_).
They ran side by side on the same machine, 4 threads a stage and 8 for
detailed routing. P17 went on to the top's recovered database, its first
ECO round and the sign-off; P17b stopped after the top's hold stage on
global routes, so that two builds could be compared stage by stage.

Same databases in both builds
-----------------------------

MD5 of each stage's output, first 12 digits (P14 is the signed-off
build of the flow before caf5692):

===============================  ============  ============  ============
output                           P14           P17           P17b
===============================  ============  ============  ============
tile ``5_place.odb``             23eb41057725  23eb41057725  23eb41057725
tile ``8_route.odb``             cbc112c196e0  cbc112c196e0  cbc112c196e0
tile ``final.gds``               58eecc7ec498  58eecc7ec498  58eecc7ec498
tile ``jg_tile_ss.lib``          4dc673c290cf  4dc673c290cf  4dc673c290cf
top ``1_synth.v``                9293da7ac8a5  9293da7ac8a5  9293da7ac8a5
top ``4_scan.odb``               2505f31864be  2505f31864be  2505f31864be
top ``5_place.odb``              1b65f02c2fa2  1b65f02c2fa2  1b65f02c2fa2
top ``6_cts.odb``                15400244318b  9bf8a38d94a7  9bf8a38d94a7
top ``6_hold.odb``               d6bd77805a8a  d5145b8a4140  d5145b8a4140
top ``7_groute.odb``             7d457da88c64  694ce0da1900  b7ce5d868e65
top ``7_hold.odb``               9d1d2a589d05  5ebc0268a0cd  3189aaff62a4
top ``8_route.odb``              f09729180910  d425704abefe  not run
top ``9_recover.odb``            db71b98a70b6  ca299ffcfdd9  not run
===============================  ============  ============  ============

Every tile output, its views and GDS among them, is T4's. The top's tree
stage gives 9bf8a38d94a7 in both builds, which is also what a fresh
mirroring session wrote on P15's placement; P14 had taken the other branch
of the old in-session mirroring, so P17 is not P14 from the tree on.

From global routing on, the two builds' database files differ by a few
bytes (104,119,181 and 104,119,185 bytes for ``7_groute.odb``), yet the
logs are the same line for line apart from run times, and an OpenROAD
session that read each wrote the same DEF (a4a509801bb2 for both
``7_hold.odb``), the same route guides (every guide's net, layer and box)
and the same lists of instances (name, master, origin, orientation,
status) and of nets with their pins. What the extra bytes hold was not
found. The ECO stage's guard hashes the instances only, so it accepts
either build's database.

P17's tile sign-off, ``signoff run signoff/jg_tile.toml --record``:
**SIGNOFF PASS**, 28 checks. Its row in ``runs/signoff.csv`` was lost with
the clone's working copy when the clone was moved to a later commit, so it
is not in the committed file; the layout is T4's, whose row is.

The recovered top before any ECO
--------------------------------

P17's detailed routing took 5,302 s on 8 threads and left no violation.
The flow's reports of the recovered database read setup -46.6 ps at SS
(-8,262.9 ps in all) and hold -0.4 ps at SS, with 94.4% RVT, 5.5% LVT and
0.2% SLVT. To see what the sign-off reads before the ECO, a copy of the
build ran the final stage on ``9_recover.odb`` with ``TOP_ECO_CHANGES=``
and ``signoff run signoff/jacamar_gemm.toml --only slack`` (no sign-off):

==============  =====================  ==================================
mode, corner    setup                  hold
==============  =====================  ==================================
func SS         -46.6 ps, 277 misses   -0.3 ps, 1 miss
func TT         +90.6 ps               -2.7 ps, 2 misses
func FF         +154.8 ps              -16.7 ps, 76 misses
shift SS        +4,610.6 ps            -50.6 ps, 3 misses (``rst_n``)
shift TT        +4,826.7 ps            -40.8 ps, 3 misses
shift FF        +4,869.3 ps            -35.9 ps, 95 misses
==============  =====================  ==================================

The worst setup path runs from ``u_result_collect.result_shift[4]`` to
``arm_data[95]``, as in P14. At FF most hold misses end at
``u_distribute.issue_weight`` D pins behind ``bend_weight``.

ECO round 1
-----------

The lists were written on the recovered database with three changes of
the flow, made after P14:

- The setup list's target is 15 ps instead of 5 (P14's third round had
  moved a path that it did not touch from +5.1 to -10.5 ps).
- In shift, paths launched by a tile get a hold margin of 14 ps
  (``TOP_HOLD_BLOCK_MARGIN``), since P14's lists had left two scan chain
  hops at 4 ps or more that read -4.1 and -1.1 ps flat.
- The ECO stage makes the threshold swaps before incremental global
  routing, which kept their nets' wires in a tile test (see `ECO on the
  routed tile <eco_tile.rst>`_).

``make top-eco-list`` (3 minutes) merged 2,659 changes into
``flow/top/eco.changes``, with the digest of P17's recovered database in
``flow/top/eco.database``:

====================  =====  =============================================
list                  lines  what
====================  =====  =============================================
setup, SS             1,120  307 endpoints under 15 ps (worst -46.6 ps)
                             in the first pass, 16 left at +8.6 ps after
                             four passes
hold, func FF         177
hold, func SS         2
hold, shift FF        1,475  448 pins; 1,052 cells on 256
                             ``u_weight_loader.bank_write_data`` D pins
hold, shift SS        111
slew, SS              66     13 buffers, 39 repeaters, 14 resizes
====================  =====  =============================================

The shift FF list is large because of the 50 ps margin on paths from the
``clk`` ports: the list's session read the ``w_data`` paths into
``bank_write_data`` at 0 to 50 ps, and the sign-off at +0.7 ps or more.
The session and the sign-off pick different reference registers for the
port budgets (see `Top closure, fifth pass <top_closure_5.rst>`_), so the
margin stays; these delay cells cost only the setup slack of paths that
have over 190 ps at SS.

The ECO moved 4 existing cells, placed 1,527 new ones and routed 2,055
nets again. Its first detailed route stopped after 68 minutes with
DRT-1231 (no access point for ``u_distribute.g_pair[0].pair_act[10]`` SI,
a net that the ECO did not touch), and the make rule ran it again with
that net routed again too.

The rerun (5,365 s) routed with no violation. It routed 2,056 nets again
and left 2,064 without wire after global routing. The flow's final report
reads setup -44.4 ps at SS and hold +11.3 ps at SS, with 91.4% RVT, 7.8%
LVT and 0.8% SLVT. ``signoff run signoff/jacamar_gemm.toml --only slack``
on the final stage (no sign-off) failed 3 of 36 items:

==============  ==============================================================
item            round 1, sign-off timing
==============  ==============================================================
setup func SS   -39.3 ps, 2 endpoints, ``scan_in[13]`` to ``u_tile3/scan_in[1]``
hold func FF    -0.8 ps, 1 endpoint, ``u_distribute.bend_weight[987]`` to
                ``issue_weight[891]`` D
hold shift FF   -0.8 ps, the same endpoint
==============  ==============================================================

Every other mode and corner is met: the 277 setup misses at func SS fell to 2,
and all 95 hold misses at shift FF before the ECO are gone. The scan input
path and the one hold pin are the next round's work; the full sign-off,
the flat timing and the other own checks of round 1 did not run in this
record.

Our flat timing of round 1 (``make flat-timing`` on the final stage's
netlist and SPEF with the tile's) failed on two items: setup -0.5 ps at
func SS on the output port ``r_last`` (from ``u_result_collect.r_last``,
whose budget refers to a tile register) and hold -0.8 ps at FF in both
modes on the same ``issue_weight[891]`` D pin as the sign-off. The
sign-off read ``r_last`` as met.

Release candidate R1
--------------------

R1 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 11689f4, which holds P17's first-round list and digest, with an
empty build folder. It started beside P17's ECO and stopped with the
session while the top's hold stage ran. Its tile GDS (58eecc7ec498) and
the top's outputs from synthesis to the tree's hold stage (``6_hold.odb``
d5145b8a4140) are P17's and P17b's, a third build that agrees. As round 1
did not sign off, R1 was not taken further.

ECO round 2
-----------

The lists were written on copies of round 1's ``eco/final.odb`` and
``eco/final.spef`` (naming ``eco/final.odb`` itself made ``make`` take the
ECO for out of date, and its digest check stopped it), with
``TOP_ECO_BASE=flow/top/eco.changes``. The merge folded 7 changes into
round 1's lines (for instance the repeater on ``net7769``, the one that
round 1 put on the ``scan_in[13]`` path, goes to SLVT on its own line) and
appended 27, 2,688 lines in all (commit 288b70b):

====================  =====  =============================================
list                  lines  what
====================  =====  =============================================
setup, SS             25     23 endpoints under 15 ps (worst -39.3 ps,
                             ``scan_in[13]``) in the first pass; 17 left
                             at +8.4 ps after three passes; also
                             ``r_ready`` to ``credit`` (-0.2 ps),
                             ``arm_data[115]`` and ``r_last`` (+14.5 ps)
hold, func FF         2      ``issue_weight[891]`` D (-0.8 ps) and
                             ``window_group[5]`` D (+3.5 ps)
hold, func SS         0
hold, shift FF        4      the same two, a scan input at +3.8 ps and
                             one ``bank_write_data`` pin under the 50 ps
                             port margin
hold, shift SS        0
slew, SS              5      3 buffers and 2 repeaters on nets at 291 to
                             314 ps (target 290 ps, limit 320 ps)
====================  =====  =============================================

The ECO applied the whole list to P17's recovered database (digest
unchanged). As in round 1, its first detailed route stopped on DRT-1231 at
``u_distribute.g_pair[0].pair_act[10]`` SI, here after 4,677 s; a session
that read round 1's result found no cell of the ECO within 3 um of that
flop. The make rule's run again with that pin's net (4,762 s) routed with
no violation: 2,072 nets routed again, 2,080 without wire after global
routing. The flow's final report reads setup -4.9 ps and hold +13.3 ps at
SS, with 91.4% RVT, 7.8% LVT and 0.8% SLVT. ``signoff run --only slack``
(no sign-off) failed 2 of 36 items, and our flat timing the same pin:

==============  ==================================  =====================
item            round 2, sign-off timing            round 2, flat timing
==============  ==================================  =====================
setup func SS   +0.03 ps, ``scan_in[8]`` to         +19.3 ps
                ``u_tile2/scan_in[0]``
hold func FF    -1.5 ps, ``bend_weight[971]`` to    -1.5 ps
                ``issue_weight[875]`` D
hold shift FF   -1.5 ps, the same endpoint          -1.5 ps
hold SS         met                                 +13.3 ps (shift)
==============  ==================================  =====================

Both scan input paths and ``r_ready`` to ``credit`` were met. The new hold
miss is on a path that round 2 did not touch: at sign-off it read +10.8 ps
after round 1 and -1.5 ps after round 2, the capture clock's last leaf
(``clkbuf_leaf_17`` of ``g_pair[3].pair_clk``) reading 77 ps at FF. Of the
9,365 endpoints timed in both rounds at func FF, 158 moved by more than
3 ps and 76 by more than 5 ps, most of them endpoints that the round
changed; among those under 20 ps after round 1, this one moved most, then
``issue_weight[895]`` by -3.9 ps.

Release candidate R2
--------------------

R2 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 288b70b with an empty build folder. Its tile gave ``SIGNOFF PASS
jg_tile: 28 passed`` (``runs/signoff.csv`` unchanged) and then
``signoff run --release``: ``SIGNOFF PASS jg_tile: 29 passed; not
applicable: frozen, macros, antenna, rebuilt, levels`` (26 minutes on 4
cores, ``record`` 17 of 17 items). Its top reached detailed routing, where
it was stopped when round 2's timing showed that commit 288b70b could not
sign off, to leave the memory to the next round's ECO.

ECO round 3
-----------

Round 3 read copies of round 2's final database and SPEF. Two changes of
the flow came with it (commit 4df727c):

- The hold lists at FF aim at 8 ps (``TOP_HOLD_LIST_MARGIN_ff``) instead
  of the flow's 4 ps, for moves such as the one above; SS stays at 4 ps.
- The ECO routes again, from its first run, the nets of the pins in
  ``flow/top/eco_reroute.pins`` (the one pin that stopped both rounds'
  first runs), which saves the first run's 78 minutes if no other pin
  fails; a pin that fails is added for the run again, as before.

The merge folded 8 changes into earlier lines and appended 202, 2,891
lines in all:

====================  =====  =============================================
list                  lines  what
====================  =====  =============================================
setup, SS             10     21 endpoints under 15 ps (worst +0.0 ps,
                             ``scan_in[8]``), 18 left at +8.1 ps after
                             the swaps
hold, func FF         93     pins under 8 ps, ``issue_weight[875]`` D at
                             -1.5 ps the worst
hold, func SS         0
hold, shift FF        198    pins under 8 ps, 50 ps on paths from the
                             ``clk`` ports, 14 ps from the tiles
hold, shift SS        0
slew, SS              2      repeaters on two nets at 291 and 294 ps
====================  =====  =============================================

Round 3 on P17 and the release candidate R3 (commit 4df727c, empty build
folder) were started together.

The ECO's first run routed with no violation (5,514 s, no DRT-1231 with
the listed pin's net routed again from the start); 2,463 nets were routed
again. The flow's final report reads setup -3.4 ps and hold +16.7 ps at
SS, with 91.4% RVT, 7.7% LVT and 0.8% SLVT (32,014, 2,711 and 290 cells).
``signoff run --only slack`` (no sign-off) passed 36 of 36 items, and our
flat timing passed (``FLAT TIMING PASS``):

==============  ========================================  ===============
item            round 3, sign-off timing                  flat timing
==============  ========================================  ===============
setup func SS   +2.4 ps, ``scan_in[15]`` to               +19.3 ps
                ``u_tile3/scan_in[3]``
setup func TT   +115.2 ps
setup func FF   +166.7 ps                                 +186.6 ps
hold func SS    +16.7 ps                                  +16.7 ps
hold func TT    +10.7 ps
hold func FF    +3.8 ps, ``bend_weight[726]`` to          +3.8 ps
                ``issue_weight[854]`` D
hold shift SS   +16.7 ps                                  +16.7 ps
hold shift FF   +3.8 ps, the same endpoint                +3.8 ps
==============  ========================================  ===============

Round 3 is thus the list that R3 applies. The full sign-off of round 3 on
P17 was not run in this record. A run of the layout checks without DRC
(``--only placement,macros,grid,routing,power,ir,lvs,corners,parasitics,
clocks,electrical,sdc,constrained,exceptions,levels,goals,size,gatesim,
equiv``, 6 cores, 23 minutes; no sign-off) passed 18 of them, LVS (7
items), routing (6), IR (2), electrical (13), clocks (16) and gate-level
simulation (24) among them. ``goals`` failed only because the bench, which
gives its figure ``bench_dense_macs_per_cycle``, was left out of that run.
DRC, antenna, the RTL and bench checks, ``faults`` and ``record`` did not
run on round 3.

Not checked
-----------

- The extra bytes in the database files from global routing on.
- Whether P17b's detailed routing would equal P17's. P17b was not taken
  further; the later clean builds R4 and R5 wrote P17's routed and
  recovered databases byte for byte (see `Release 1.0 <release.rst>`_).
- P17's tile sign-off row in ``runs/signoff.csv`` (lost, see above).
