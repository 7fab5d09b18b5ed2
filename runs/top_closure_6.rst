Top closure, sixth pass: ECO round 5 of P14 and the clean build P15
===================================================================

This pass takes P14 (see `Top closure, fifth pass <top_closure_5.rst>`_)
through a fifth ECO round for the one flat-timing miss left, signs it off
again, and records two clean builds from an empty build folder (P15 and
P16) that did not reproduce P14, the cause found (``optimize_mirroring``),
the guard that the ECO stage now has against it, and the flow's change
that runs the mirroring in a session of its own.

ECO round 5 (commit 243f393)
----------------------------

``make top-eco-list`` on round 4's routed database, with round 4's list as
the base (3 minutes): the flow's hold lists at FF and SS in both modes, the
setup list and the slew list came out empty. The hand-written flat list,
``flow/top/eco_flat.changes``, added its one new line::

    hold u_distribute.issue_weight[755]$_DFF_P_/SI BUFx2_ASAP7_75t_R

It is the miss that the flat timing of round 4 left (shift FF hold
-1.1 ps): ``u_tile7``'s last scan flop into a top flop's SI pin, 4 to 6 ps
worse flat than through the tile's view, the same kind as round 3's at
``u_tile6``. The ECO of the cumulative list (746 lines) routed with no
violation in 99 minutes (5,946 s) on 8 threads, beside other runs.

``signoff run signoff/jacamar_gemm.toml --record -j 8`` on its final stage
(67 minutes, DRC 4,001 s of it, beside other runs): **SIGNOFF PASS**, 30
checks passed; not applicable: frozen, antenna, rebuilt, record (figures
written to ``runs/signoff.csv``).

=========================  ======================  ======================
item                       round 4, sign-off       round 5, sign-off
=========================  ======================  ======================
setup, func SS / TT / FF   +5.8 / +115.2 / +175.2  +5.5 / +115.1 / +175.2
                           ps                      ps
setup, shift SS            +4,531.2 ps             +4,531.2 ps
hold, func SS / TT / FF    +15.5 / +8.1 / +4.0 ps  +15.5 / +8.1 / +3.3 ps
hold, shift SS / TT / FF   +12.3 / +8.1 / +4.0 ps  +12.3 / +8.1 / +3.3 ps
slew, capacitance          met                     met
port skew                  112.5 ps (passes)       112.5 ps (passes)
IR drop, top               2.444% VDD, 2.340% VSS  2.444% VDD, 2.340% VSS
power, dense workload      113.6 mW                113.6 mW
standard-cell area         4,868.8 um2             4,868.8 um2
=========================  ======================  ======================

The ECO routes the whole list again on the recovered database, and the
router's result around the new cell moved FF hold by 0.7 ps; it is still
met at sign-off and in the flat timing.

Own checks on round 5 (``make flat-timing``, ``make scan-flush vt-report
clock-report reset-check floorplan-check``, ``make ir-sum``):

=========================  ==============================================
check                      result
=========================  ==============================================
flat timing                **FLAT TIMING PASS**: func SS setup +14.0 ps,
                           hold +15.5 ps; func FF hold +3.3 ps; shift SS
                           hold +12.3 ps; shift FF hold +3.3 ps; window
                           pick loop +160.9 ps at SS; 1,603 drivers that
                           drive no net left out and counted (8 unread
                           input ports, 1,595 clock-tree dummy loads)
scan flush                 PASS, top 32 of 32 chains in 678 cycles, tile
                           4 of 4 in 491
Vt mix, final              top 93.66% RVT, 6.11% LVT, 0.23% SLVT of
                           34,295 cells; leakage 12.14 uW at TT, 135.2 uW
                           at SS (the SRAMs add 773.4 uW)
clock report               PASS; ``clk`` registers 465.9 to 639.8 ps at
                           SS (mean 526.0), ``cfg_clk`` 452.3 to 477.7
                           (mean 460.3), as in round 4
IR sum                     IR SUM PASS, 2.542% VDD and 2.432% VSS
reset check, floorplan     PASS; floorplan and chains 0 faults
hand-off check             HANDOFF CHECK PASS and LEF NOTCH PASS on the
                           views that ``make handoff`` wrote again from
                           round 5: no unconstrained endpoint, top func
                           setup +5.5 ps and hold +15.5 ps at SS, shift
                           +2,980.0 and +12.3 ps; 850 LEF shapes, none in
                           the notch
=========================  ==============================================

With the flat timing met, ``signoff/pending`` is empty.

The release bars on round 5
---------------------------

With ``signoff/pending`` empty, ``signoff run --release`` on both levels of
this build folder (``--out build/signoff_release/NAME``, beside other
runs): ``SIGNOFF PASS jg_tile: 29 passed; not applicable: frozen, macros,
antenna, rebuilt, levels`` (36 minutes on 4 cores) and ``SIGNOFF PASS
jacamar_gemm: 31 passed; not applicable: frozen, antenna, rebuilt`` (75
minutes on 8 cores, DRC 4,512 s), each report marked as a release run,
with ``record`` comparing the figures to ``runs/signoff.csv`` (17 and 20
items passed). This is not release 1.0, which is ``make signoff`` and
``signoff run --release`` from a clean checkout with an empty build
folder: this folder is the clean build P14 taken on by five ECO rounds,
and no clean build has reproduced it (below).

The window pick loop in the closed timing
-----------------------------------------

The flat timing of both levels' routed netlists and SPEF (func, SS) times
the window pick loop, ``u_window_pick.pending`` to itself, as a
single-cycle path with no exception on it. Excerpt of
``build/checks/flat_timing/func_ss.txt.pick_loop``, round 5 (the launch
clock's 22 tree stages left out)::

    pick loop worst 160.9 ps over 16 registers
    Startpoint: u_window_pick.pending[1]$_SDFFCE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_window_pick.pending[15]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
       2.17  517.83 ^ u_window_pick.pending[1]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
     150.55  668.38 v u_window_pick.pending[1]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
      78.92  747.30 v place7614/Y (BUFx2_ASAP7_75t_R)
      42.66  789.96 v _33909_/Y (AND3x1_ASAP7_75t_R)
      55.27  845.23 v _33910_/Y (AO21x1_ASAP7_75t_R)
      68.58  913.80 v _33931_/Y (AO221x1_ASAP7_75t_R)
      83.23  997.03 v _33941_/Y (OA211x2_ASAP7_75t_R)
      96.25 1093.28 v _33958_/Y (OA211x2_ASAP7_75t_R)
      84.36 1177.64 v _37930_/Y (OA211x2_ASAP7_75t_R)
      43.60 1221.24 v _37931_/Y (AND2x2_ASAP7_75t_R)
      19.24 1240.48 ^ _37932_/Y (NAND2x1_ASAP7_75t_R)
      47.22 1287.70 ^ _37935_/Y (AO32x1_ASAP7_75t_R)
       0.04 1287.74 ^ u_window_pick.pending[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            1287.74   data arrival time
    1000.00 1000.00   clock clk (rise edge)
       3.79 1449.74 ^ u_window_pick.pending[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -30.00 1419.74   clock uncertainty
      64.57 1484.31   clock reconvergence pessimism
     -35.72 1448.59   library setup time
            1448.59   data required time
             160.86   slack (MET)

The capture edge is the next ``clk`` edge (1000 ps), so the loop closes in
one cycle. The 10-cycle latency from the activation read to the
accumulator is the bench figure ``read_to_accumulator_cycles``, recorded
in `Bench: resets <bench_resets.rst>`_ and in ``runs/signoff.csv``
(``bench_read_to_accumulator_cycles``, 10, in this run's record).

The clean build P15
-------------------

A fresh clone of commit 243f393 with an empty build folder, ``make -k -j2
signoff SIGNOFF_FLAGS=--record``:

- The tile came out the same as T4 and P14: GDS, netlist, LEF and the SS
  and FF Liberty equal by MD5, the SPEF equal but for its date line. Its
  sign-off passed (27 checks; the lock check had no locked copy to compare
  in that clone's folder and read N/A).
- The top's tree stage needed the tile's clock arrivals, which had no make
  rule: make stopped the top after placement with "No rule to make target
  build/jg_tile/reports/final_clock_arrival.txt". A build that made the
  tile in an earlier make call had never met it. Commit b25c6e3 gives the
  file a rule (it comes with the tile's final database), and makes the IR
  sum wait for both sign-off runs in ``make signoff``, since it had run
  first and failed on a missing report. Both were seen under ``make -n``
  on an empty build folder: the error before the change, none after.
- The build went on from the tree stage at b25c6e3, its tile and top
  stages up to placement unchanged. Synthesis, scan and placement equalled
  P14's by MD5. The tree stage did not: ``optimize_mirroring`` mirrored
  9,850 cells where P14's mirrored 9,851, the hold repair after it inserted
  1,767 buffers where P14's inserted 1,768, and from then on every buffer
  the flow inserted took another name. At global route the top read
  -0.6 ps setup and -11.3 ps hold at SS (P14: -3.6 and +1.4). The build
  was stopped in detailed routing, since the committed ECO list, which
  names P14's cells, could not apply to it.

Runs of the tree stage on P14's placed database with the same inputs, to
find the cause (``build/jacamar_gemm/5_place.odb``; MD5 of the
``6_cts.odb`` written, first 12 digits):

========================================  =======  =========  =============
session                                   threads  mirrored   6_cts.odb
========================================  =======  =========  =============
P14's tree stage                          4        9,851      15400244318b
P15's tree stage                          4        9,850      9bf8a38d94a7
the stage again, twice                    4        9,851      15400244318b
the stage again, twice                    1        9,851,     as above
                                                   9,850
address randomization off (setarch -R),   4        9,851,     as above
two at once                                        9,850
the stage with the database written just  4        9,851      15400244318b
before ``optimize_mirroring``, twice                          (both saved
                                                              databases
                                                              equal)
``optimize_mirroring`` alone on that      1        9,850      one result
saved database, six fresh sessions                 each
the same with the libraries and SDC       4        9,850      9bf8a38d94a7
loaded and the stage's last steps, three           each       (P15's)
fresh sessions
========================================  =======  =========  =============

So the database ahead of ``optimize_mirroring`` is the same every time,
and the command gives one of two results inside the tree stage's session,
whatever the thread count and with address randomization off; in a fresh
session that reads the saved database it gave the same result nine times
out of nine, and with the stage's libraries, SDC and last steps it wrote
P15's database exactly. The state of the session that decides it was not found. The
tile's flow, and the top's stages before the tree, repeated exactly in
every build so far.

What follows from it:

- A committed ECO list binds to one build, and a clean build reproduces
  that build only when the tree stage's mirroring falls the same way
  (7 of the 10 sessions above fell as P14's did). The ECO stage now
  checks that its input is the database that the list was written on
  before it changes a cell (commit 5ab4693, ``flow/scripts/eco_guard.tcl``,
  digest in ``flow/top/eco.database``), and stops with FLW-0814 on any
  other: on P15's database it did (`Own checks on damaged inputs
  <own_checks.rst>`_).
- A flow whose every stage repeats exactly needs the mirroring in a
  session of its own, on a saved database, where it repeated here and
  fell as P15's did. P14's tree stage is then out of reach, so that flow
  needs a closure of its own: its ECO rounds have to be written on a
  build of it.

The clean build P16
-------------------

A second fresh clone, of commit 5ab4693 with an empty build folder, ran
``make -k -j2 signoff SIGNOFF_FLAGS=--record`` with the flow unchanged.
Its tile, synthesis and scan equalled P14's by MD5 again. Its placement
did not: ``optimize_mirroring`` in the top's placement stage mirrored
8,343 cells where P14's (and P15's) mirrored 8,342, and its tree stage
then mirrored 9,852. It was stopped in the hold repair after the tree,
since no ECO list could apply to it.

Mirroring in a session of its own (commit caf5692)
--------------------------------------------------

The placement and tree stages of both levels now call
``optimize_mirroring_apart`` (``flow/scripts/mirror.tcl``) where they
called ``optimize_mirroring``: the stage writes its database, a fresh
OpenROAD session reads it and mirrors (``mirror_session.tcl``), and lists
each cell whose orientation changed with its new orientation and origin,
and the stage takes those back and goes on. On the saved tree-stage
database above, a session that loads the libraries and SDC and calls it
wrote a placement equal, by the digest of the ECO guard, to the fresh
session's (9,850 cells, 39,340 instances, digest
``91f120f9...6dd8a1`` for both). The proc fails on a session that lists a
cell the stage lacks, lists another count than it printed, or prints none
(`Own checks on damaged inputs <own_checks.rst>`_).

This changes the placement and tree stages' results from P14's at the
top, and may at the tile, so the committed ECO list and its digest (P14's)
no longer apply: on a build of this flow the ECO guard stops the top's
ECO stage before any change, and ``make signoff`` stops there until the
ECO rounds are written on such a build. P14 after ECO round 5 stays the
signed-off layout of commit 243f393.

Two clean builds of commit caf5692 were started, each from a fresh clone
with an empty build folder, to show whether the flow now repeats:
P17 (``make -k -j2 signoff-tile build/jacamar_gemm/9_recover.odb
SIGNOFF_FLAGS=--record``) and P17b (the tile's GDS and the top to its
hold repair after global routing), whose stages are compared by MD5. When
this record was written, both had made the tile's placement, tree and
global-route databases, each equal by MD5 to T4's in both builds (3,033
and 3,546 cells mirrored in the fresh sessions, as T4's stages had in
theirs), so the tile's flow still gives T4. Neither had reached the top's
placement; the rest of their results is not part of this record.
