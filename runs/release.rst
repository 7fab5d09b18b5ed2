Releases
========

Each release is ``make signoff`` and then ``signoff run --release`` on both
levels, from a clean checkout with an empty build folder, with nothing
open. Release 1.2 (R10) is the current one; release 1.1 (R9) and release
1.0 (R4 and R5) follow it below.

Release 1.2: the clean build R10
--------------------------------

Release 1.2 is commit 1061ad1, the RTL of the configuration reset mend
(7a21b66) with the ECO list of P19's rounds G1 to G6. R10 was a fresh clone
of ``main`` with ``build/`` an empty folder. Its build started at 19:31:15
from the clone at a85ddfa with ``make top-recover``; the clone was moved
to 858d424 at 20:29, while the top's detailed routing ran, and to 1061ad1
at 20:51, after the recovered database was written and before the ECO.
The commits between change only the ECO list, its hand-written source,
the records and the documents, and no stage before
the ECO reads any of them: every stage's input stamp is a digest of its
inputs' content, and none changed. From 1061ad1 (the clone moved beside the
project's other checkouts, with ``build/`` linked to the same folder)::

    make -k -j2 signoff SIGNOFF_FLAGS=--record
    signoff run signoff/jg_tile.toml --release -j 4 --out build/signoff_release/jg_tile
    signoff run signoff/jacamar_gemm.toml --release -j 10 --out build/signoff_release/jacamar_gemm
    make handoff handoff-check

A first ``make signoff`` in the clone's first folder ran the tile's
sign-off, the ECO and the top's final stage, and was stopped during the
own checks: in that folder the sign-off's ``lock`` check found nothing to
compare and read not applicable (the tile 27 passed). The clone was then
moved and ``make signoff`` run again on the same build folder, which
rebuilt nothing. Each stage ran on 4 threads, detailed routing
and the ECO on 8. Other runs shared the machine: P19 G6's own checks,
hand-off and a CI run of 858d424.

Each output by MD5 (first 12 digits), against P19's build and its round
G6, which the committed list was written on:

===============================  ============  ============
output                           P19, G6       R10
===============================  ============  ============
tile ``5_place.odb``             23eb41057725  23eb41057725
tile ``8_route.odb``             cbc112c196e0  cbc112c196e0
tile ``final.gds``               58eecc7ec498  58eecc7ec498
tile ``jg_tile_ss.lib``          4dc673c290cf  4dc673c290cf
top ``1_synth.v``                3b552c83acf6  3b552c83acf6
top ``5_place.odb``              22d12d34f9a9  22d12d34f9a9
top ``6_cts.odb``                2a7e609a19d5  2a7e609a19d5
top ``6_hold.odb``               b6fc50c6bad5  b6fc50c6bad5
top ``7_groute.odb``             9d97fb6cb7a2  71a5188b95f0
top ``7_hold.odb``               a23797f44b02  08757426fb9d
top ``8_route.odb``              0c34c885c552  297f21c1a3a3
top ``9_recover.odb``            bbefea94175e  3c1dcffd11d4
top ``final.odb``                e23213b32ed2  2102ed021a24
top ``final.def``                0f462b9a9e8e  0f462b9a9e8e
top ``final.v``                  7090b55d6e87  7090b55d6e87
top ``final.gds``                0ba09c876b64  0ba09c876b64
===============================  ============  ============

As in R4, R5 and R9, the global-route databases differ. Unlike R9, the
routed database differs too, in 355 bytes of the same length, and so do
the recovered and final ones (284 bytes in ``final.odb``); the routed and
the ECO's SPEF equal P19's but for their date line, the detailed router's
log equals P19's but for its times, and the final DEF, netlist and GDS are
G6's byte for byte. What the differing bytes hold was not traced. The ECO
stage's guard passed on the committed digest (``ECO GUARD PASS``, 197,747
instances) and applied ``flow/top/eco.changes`` in 1,725 s.

- The tile was final at 19:48 and its SS and FF views written then.
  ``SIGNOFF PASS jg_tile: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, record``, recorded (``runs/signoff.csv``
  unchanged), at 21:29. Its release bars, ``-j 4``: ``SIGNOFF PASS
  jg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels``, with ``record`` 17 of 17 items, at 21:55.
- The top's detailed routing took 2,063 s with no violation; the top was
  final at 21:21.
- ``SIGNOFF PASS jacamar_gemm: 30 passed; not applicable: frozen,
  antenna, rebuilt, record``, recorded, at 21:44 (DRC 769 s). The row it
  wrote in ``runs/signoff.csv`` is P19 G6's to the last digit.
- The own checks passed: scan flush of both levels (4 chains in 491 cycles
  and 32 in 678), Vt mix (``Vt mix PASS`` at both levels), clock trees
  (``Clock tree PASS`` at SS and FF on both levels), flat timing (``FLAT
  TIMING PASS``), floorplan and scan targets (0 faults at both levels), the
  reset check (``RESET CHECK PASS``) and the IR sum (``IR SUM PASS``).
  ``make`` ended with status 0 at 21:44:23.
- ``make handoff handoff-check`` passed at 22:19 (``HANDOFF CHECK PASS``,
  ``LEF NOTCH PASS``; the macro's func SDC read setup +2.5 ps and hold
  +18.7 ps at SS, no unconstrained endpoint).
- The top's release bars, ``-j 10``, from 21:55 to 22:15: ``SIGNOFF PASS
  jacamar_gemm: 31 passed; not applicable: frozen, antenna, rebuilt``, with
  ``record`` 20 of 20 items against the row just written and DRC 3 of 3
  (1,189 s).

R10 is release 1.2: from a fresh clone and an empty build folder, ``make
signoff`` gave SIGNOFF PASS on ``jg_tile`` and then on ``jacamar_gemm``,
both recorded, and ``signoff run --release`` gave SIGNOFF PASS on both
levels, with ``signoff/pending`` empty and ``signoff lock`` passing. Wall
time from the empty folder to the last verdict: 2 h 44 min (19:31:15 to
22:15:11), on a machine shared with P19 G6's checks and a CI run.

Figures of the layout of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the top's sign-off report (``build/signoff/jacamar_gemm/report.json``)
and the own checks of R10, all timing, power and drop figures estimates on
the SRAMs' typical view:

==========================  ============================================
item                        figure
==========================  ============================================
setup, SS                   +2.5 ps (func, ``r_ready`` into
                            ``u_result_collect.r_data[5]``), +4,525.4 ps
                            (shift)
setup, TT and FF            +126.9 ps and +189.5 ps (func)
hold, FF                    +8.3 ps (func), +6.7 ps (shift)
hold, SS and TT             +18.7 ps and +14.1 ps in both modes
``clk`` port skew, SS       49.7 ps (50 allowed), 0 of 830 port registers
                            over
``clk`` registers, SS       5,847, arrival 416.1 to 585.0 ps, mean 506.7
``clk`` skew (own report)   168.9 ps (SS), 128.3 ps (FF)
power, dense workload, TT   113.9 mW (tiles and SRAMs 95.6, top cells 18.3)
static IR drop at the top   2.445% VDD, 2.344% VSS (sum with the tile
                            2.543% and 2.436%)
DRC                         0 markers
router violations           0
wire length                 615,525 um, 367,964 vias
top cells                   32,878 placed, 4,769.6 um2
hold cells at the top       2,171 (1,778 from the flow, 393 from the ECO)
Vt mix, final               89.50% RVT, 7.71% LVT, 2.79% SLVT
==========================  ============================================

Flat timing of both levels (``make flat-timing``, ``FLAT TIMING PASS``):

=====  ====  ========  =======  ===========
mode   cor.  setup ps  hold ps  window pick
=====  ====  ========  =======  ===========
func   SS    +11.7     +18.7    +78.4
func   FF    +198.7    +8.0     +522.1
shift  SS    +4,511.7  +18.7    +9,078.4
shift  FF    +4,698.7  +5.0     +9,522.1
=====  ====  ========  =======  ===========

The window pick loop is a single-cycle path: the flat timing's
``func_ss.txt.pick_loop`` times the 16 registers of the loop at SS, worst
first (excerpt, clock paths cut)::

    pick loop worst 78.4 ps over 16 registers
    Startpoint: u_window_pick.pending[6]$_DFFE_PP_
    Endpoint: u_window_pick.pending[14]$_DFFE_PP_
      Delay    Time   Description
       1.91  534.20 ^ u_window_pick.pending[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     151.53  685.73 v u_window_pick.pending[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     108.81  794.54 v _33867_/Y (AND4x1_ASAP7_75t_R)
      84.19  878.74 v _33870_/Y (OR4x1_ASAP7_75t_R)
     103.51  982.24 v _33871_/Y (OA211x2_ASAP7_75t_R)
     105.45 1087.70 v _33880_/Y (OA211x2_ASAP7_75t_R)
      43.27 1130.96 v _33892_/Y (AO21x1_ASAP7_75t_R)
      66.20 1197.17 v _33909_/Y (OA211x2_ASAP7_75t_R)
      32.06 1229.23 ^ _33910_/Y (NAND3x1_ASAP7_75t_R)
      45.04 1274.27 ^ _33913_/Y (OA211x2_ASAP7_75t_R)
      25.50 1299.77 ^ _33914_/Y (AO21x1_ASAP7_75t_R)
       0.03 1299.80 ^ u_window_pick.pending[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            1299.80   data arrival time
       1.55 1437.12 ^ u_window_pick.pending[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -30.00 1407.12   clock uncertainty
       7.66 1414.78   clock reconvergence pessimism
     -36.59 1378.19   library setup time
            1378.19   data required time
              78.39   slack (MET)


Release 1.1: the clean build R9
-------------------------------

Release 1.1 is commit 5af25c1, on the RTL before the configuration reset
mend, built as release 1.0 was: a fresh clone of
``main`` at that commit, ``build/`` linked to an empty folder, and::

    make -k -j2 signoff SIGNOFF_FLAGS=--record
    signoff run signoff/jg_tile.toml --release -j 4 --out build/signoff_release/jg_tile
    signoff run signoff/jacamar_gemm.toml --release -j 10 --out build/signoff_release/jacamar_gemm
    make handoff handoff-check

Each stage ran on 4 threads, detailed routing and the top's ECO on 8; the
sign-off runs of ``make signoff`` took the command's default cores. Its
flow files are those of commit 1bbfde7 (5af25c1 adds records only): the top's
scan chains stitched by clock group (665c457), the ECO lists' reference
register and hold cells by size, and ``flow/top/eco.changes`` holding P18's
list of rounds F4 and F5 with the digest of P18's recovered database.
Other runs shared the machine: S6a, S6b and S7 of `Top closure, eleventh
pass <top_closure_11.rst>`_, four threads each up to global routing, and
S7's detailed routing on eight threads beside R9's sign-off and release
bars.

R9 started at 22:24:17. Each stage's output named below by MD5 (first 12
digits), against P18's, the build that rounds F1 to F5 were written on:

===============================  ============  ============
output                           P18           R9
===============================  ============  ============
tile ``5_place.odb``             23eb41057725  23eb41057725
tile ``8_route.odb``             cbc112c196e0  cbc112c196e0
tile ``final.gds``               58eecc7ec498  58eecc7ec498
tile ``jg_tile_ss.lib``          4dc673c290cf  4dc673c290cf
top ``1_synth.v``                9293da7ac8a5  9293da7ac8a5
top ``5_place.odb``              e5a4d3ecc358  e5a4d3ecc358
top ``6_cts.odb``                6f86c8a53161  6f86c8a53161
top ``6_hold.odb``               e507e8da0200  e507e8da0200
top ``7_groute.odb``             ad41073bb95d  e774f011e662
top ``7_hold.odb``               830a890fd119  8e31f4fbd030
top ``8_route.odb``              15539df85d12  15539df85d12
top ``9_recover.odb``            6885003680b0  6885003680b0
===============================  ============  ============

As in R4 and R5, the global-route databases differ in a few bytes (R9's
is 16 bytes shorter), and detailed routing wrote P18's routed database all
the same. The ECO stage's guard passed on the committed digest (``ECO GUARD
PASS``) and applied ``flow/top/eco.changes`` (3,158 s); its database, the
final database and the GDS are those of P18's round F5 byte for byte
(``eco/final.odb`` and ``final.odb`` 16f094511c5a, ``final.gds``
3b58af3d73fb).

- The tile was final at 22:52 and its views written at 22:53.
  ``SIGNOFF PASS jg_tile: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, record``, recorded (``runs/signoff.csv``
  unchanged), at 23:00. Its release bars, ``-j 4``: ``SIGNOFF PASS
  jg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt,
  levels``, at 23:18.
- The top's detailed routing took 3,642 s with no violation; the top was
  final at 01:31.
- ``SIGNOFF PASS jacamar_gemm: 30 passed; not applicable: frozen,
  antenna, rebuilt, record``, recorded, at 02:19 (DRC 2,173 s). The row it
  wrote in ``runs/signoff.csv`` is P18 F5's to the last digit, and every
  figure of its report equals F5's but the RTL simulation's time.
- The own checks passed: scan flush of both levels (4 chains in 491 cycles
  and 32 in 678), Vt mix (``Vt mix PASS`` at both levels), clock trees
  (``Clock tree PASS`` at SS and FF on both levels), flat timing (``FLAT
  TIMING PASS``), floorplan and scan targets (0 faults at both levels), the
  reset check (``RESET CHECK PASS``) and the IR sum (``IR SUM PASS``).
  ``make`` ended with status 0 at 02:19:58, 3 h 56 min after the start.
- ``make handoff handoff-check`` passed (``HANDOFF CHECK PASS``, ``LEF
  NOTCH PASS``, 850 shapes, none in the notch).
- The top's release bars, ``-j 10``, from 02:20 to 03:02: ``SIGNOFF PASS
  jacamar_gemm: 31 passed; not applicable: frozen, antenna, rebuilt``, with
  ``record`` 20 of 20 items against the row just written and DRC 3 of 3
  (2,483 s).

R9 is release 1.1: from the clean checkout of 5af25c1 and an empty build
folder, ``make signoff`` gave SIGNOFF PASS on ``jg_tile`` and then on
``jacamar_gemm``, both recorded, and ``signoff run --release`` gave SIGNOFF
PASS on both levels, with ``signoff/pending`` empty and ``signoff lock``
passing. Wall time from the empty folder to the last verdict: 4 h 38 min
(22:24:17 to 03:02:14), on a machine shared with the trials' runs.

Figures of the layout of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the top's sign-off report (``build/signoff/jacamar_gemm/report.json``)
and the own checks of R9:

==========================  ============================================
item                        figure
==========================  ============================================
setup, SS                   +12.1 ps (func, ``scan_in[12]`` into
                            ``u_tile3``), +4,519.2 ps (shift)
setup, TT and FF            +119.6 ps and +169.8 ps (func)
hold, FF                    +5.2 ps in both modes
hold, SS and TT             +17.2 ps and +10.6 ps in both modes
``clk`` registers, SS       5,847, arrival 467.0 to 607.2 ps, mean 515.6
``clk`` skew (own report)   140.2 ps (SS), 108.4 ps (FF)
power, dense workload, TT   113.6 mW (tiles and SRAMs 95.6, top cells 18.0)
static IR drop at the top   2.444% VDD, 2.339% VSS (sum with the tile
                            2.541% and 2.431%)
DRC                         0 markers
router violations           0
wire length                 602,907 um, 364,834 vias
top cells                   32,086 placed, 4,648.7 um2
hold cells at the top       1,594 (1,241 from the flow, 353 from the ECO)
Vt mix, final               90.70% RVT, 8.70% LVT, 0.60% SLVT
==========================  ============================================

Flat timing of both levels (``make flat-timing``, ``FLAT TIMING PASS``):

=====  ====  ========  =======  ===========
mode   cor.  setup ps  hold ps  window pick
=====  ====  ========  =======  ===========
func   SS    +4.3      +17.2    +152.0
func   FF    +189.2    +5.2     +558.4
shift  SS    +4,504.3  +17.2    +9,152.0
shift  FF    +4,696.0  +5.0     +9,558.4
=====  ====  ========  =======  ===========

The window pick loop is a single-cycle path: the flat timing's
``func_ss.txt.pick_loop`` times the 16 registers of the loop at SS, worst
first (excerpt, clock paths cut)::

    pick loop worst 152.0 ps over 16 registers
    Startpoint: u_window_pick.pending[3]$_SDFFCE_PN0P_
    Endpoint: u_window_pick.pending[8]$_DFFE_PP_
      Delay    Time   Description
       3.84  518.44 ^ u_window_pick.pending[3]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
     170.42  688.86 ^ u_window_pick.pending[3]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
      92.49  781.35 ^ place7612/Y (BUFx2_ASAP7_75t_R)
      67.79  849.14 ^ _33727_/Y (AND3x1_ASAP7_75t_R)
      50.37  899.51 ^ _33743_/Y (OA211x2_ASAP7_75t_R)
      85.89  985.40 ^ _33752_/Y (AND5x1_ASAP7_75t_R)
      92.64 1078.04 v _33906_/Y (AOI21x1_ASAP7_75t_R)
      81.77 1159.81 v place4889/Y (BUFx2_ASAP7_75t_R)
      46.67 1206.48 v _34061_/Y (AND2x2_ASAP7_75t_R)
      16.33 1222.81 ^ _34088_/Y (NAND2x1_ASAP7_75t_R)
      44.61 1267.42 ^ _34091_/Y (OA211x2_ASAP7_75t_R)
      25.21 1292.63 ^ _34092_/Y (AO21x1_ASAP7_75t_R)
       0.04 1292.67 ^ u_window_pick.pending[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    1000.00 1000.00   clock clk (rise edge)
       2.30 1446.01 ^ u_window_pick.pending[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -30.00 1416.01   clock uncertainty
      64.41 1480.42   clock reconvergence pessimism
     -35.73 1444.69   library setup time
             152.02   slack (MET)

1,590 drivers were left out in each mode and corner, each driving no net
with a load: 8 input ports and 1,582 dummy loads of the clock tree.

Vt mix and standard-cell leakage (own report, macros apart):

=====  ========================  ======  ======  =====  ===========  ===========
level  database                  RVT     LVT     SLVT   leakage TT   leakage SS
=====  ========================  ======  ======  =====  ===========  ===========
tile   routed, before recovery   99.97%  0       0.03%  1.765 uW     24.28 uW
tile   final                     100%    0       0      1.740 uW     24.13 uW
top    routed, before recovery   89.57%  7.62%   2.81%  21.37 uW     191.3 uW
top    final (after the ECO)     90.70%  8.70%   0.60%  13.50 uW     144.3 uW
=====  ========================  ======  ======  =====  ===========  ===========

The SRAMs add 773.4 uW at both corners.

Not checked
~~~~~~~~~~~

- What the 16 bytes of the global-route databases hold.
- The top's sign-off ran with the command's default cores beside other
  runs; its time is not a figure of the flow.


Release 1.0: the clean builds R4 and R5
---------------------------------------

Release 1.0 is ``make signoff`` and then ``signoff run --release`` on both
levels, from a clean checkout with an empty build folder, with nothing
open. R4 and R5 are two such builds on one machine, each a fresh clone of
``main`` with ``build/`` linked to an empty folder, run as::

    make -k -j2 signoff SIGNOFF_FLAGS=--record
    signoff run signoff/jg_tile.toml --release --out build/signoff_release/jg_tile
    signoff run signoff/jacamar_gemm.toml --release --out build/signoff_release/jacamar_gemm

with ``-j`` for the sign-off runs as given below. Each stage ran on 4
threads, detailed routing and the top's ECO on 8. The machine was new to
this project: no build folder of an earlier run was on it.

R4, commit 8f552ba
~~~~~~~~~~~~~~~~~~

R4 started at 23:35:50 from an empty build folder. Each stage's output
that the earlier records name by MD5 (first 12 digits) came out the same:

===============================  ============  ============
output                           P17           R4
===============================  ============  ============
tile ``5_place.odb``             23eb41057725  23eb41057725
tile ``8_route.odb``             cbc112c196e0  cbc112c196e0
tile ``final.gds``               58eecc7ec498  58eecc7ec498
tile ``jg_tile_ss.lib``          4dc673c290cf  4dc673c290cf
top ``1_synth.v``                9293da7ac8a5  9293da7ac8a5
top ``4_scan.odb``               2505f31864be  2505f31864be
top ``5_place.odb``              1b65f02c2fa2  1b65f02c2fa2
top ``6_cts.odb``                9bf8a38d94a7  9bf8a38d94a7
top ``6_hold.odb``               d5145b8a4140  d5145b8a4140
top ``7_groute.odb``             694ce0da1900  95044ac9cde4
top ``7_hold.odb``               5ebc0268a0cd  62445875a6e9
top ``8_route.odb``              d425704abefe  d425704abefe
top ``9_recover.odb``            ca299ffcfdd9  ca299ffcfdd9
===============================  ============  ============

The global-route databases differ by a few bytes, as P17's and P17b's did
(104,119,189 bytes here), but detailed routing wrote P17's routed and
recovered databases byte for byte. The top's detailed routing took 2,628 s
and left no violation. The ECO stage's guard read P17's digest on the
recovered database (``ECO GUARD PASS``, 198,670 instances) and applied
``flow/top/eco.changes``; its first detailed route ended with no violation
(2,053 s in all). The tile was final at 23:55 and the top at 01:35.

The tile's sign-off gave ``SIGNOFF PASS jg_tile: 28 passed``, recorded
(``runs/signoff.csv`` unchanged), and its release bars, ``-j 4``, ``SIGNOFF
PASS jg_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt,
levels``.

The top's sign-off stopped in 16 checks with ``error run: corner TT: there
is no file build/jg_tile/views/jg_tile_tt.lib``, and the Vt report could
not read that file either. ``make signoff-top`` was meant to build the
tile's TT view, which no stage of the top reads, but the rule's
prerequisite list ``$(TILE_VIEWS)`` was empty: make expands a rule's
prerequisites as it reads the rule, and ``flow/checks/checks.mk`` is read
before ``flow/tile/tile.mk``, which set the list. Commit 3aa355a sets it in
the Makefile ahead of the level files and gives the Vt report the same
prerequisite. That commit changes no input of any stage.

R4 was then resumed at 3aa355a in the same build folder with ``make -k -j2
signoff SIGNOFF_FLAGS="--record -j 6"``. No stage ran again; only the
tile's TT view was written (13 s). From 01:51 to 02:42:

- ``SIGNOFF PASS jg_tile: 28 passed``, recorded (``runs/signoff.csv``
  unchanged for the tile);
- ``SIGNOFF PASS jacamar_gemm: 30 passed; not applicable: frozen,
  antenna, rebuilt, record``, recorded, in 41 minutes (DRC 2,352 s);
- the project's own checks: scan flush of both levels, Vt mix, clock
  trees, flat timing, floorplan and scan targets, reset check and IR sum,
  each passing, and ``make`` ended with status 0.

The top's release bars followed, ``-j 6``, from 02:42 to 03:23: ``SIGNOFF
PASS jacamar_gemm: 31 passed; not applicable: frozen, antenna, rebuilt``,
``record`` 20 of 20 items against the row just written, DRC 3 of 3 and the
release faults among them. The tile's release bars had passed at 8f552ba
(above), on the same tile layout. R4 thus passed every bar of the release,
but its build was resumed at a later commit, so it is not counted as
release 1.0.

``make handoff handoff-check`` on R4 passed (see the integration notes).

R5, commit 3aa355a
~~~~~~~~~~~~~~~~~~

R5 is the release build: a fresh clone of commit 3aa355a, ``build/`` linked
to an empty folder, started at 01:51:03 beside R4's resumed sign-off and
release bars, with ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` (the
sign-off runs with the command's default cores).

- The tile was final and its four views written at 02:13, the same files as
  R4's and T4's. ``SIGNOFF PASS jg_tile: 28 passed; not applicable:
  frozen, macros, antenna, rebuilt, levels, record``, recorded
  (``runs/signoff.csv`` unchanged for the tile), at 02:20. Its release
  bars, ``-j 4``, ran beside the top's stages: ``SIGNOFF PASS jg_tile: 29
  passed; not applicable: frozen, macros, antenna, rebuilt, levels``, at
  02:37.
- The top's detailed routing took 2,899 s with no violation and wrote
  P17's and R4's ``8_route.odb`` (d425704abefe) and ``9_recover.odb``
  (ca299ffcfdd9) byte for byte. Its global-route database again differed
  by a few bytes (a799d6ee89af, 104,119,181 bytes). The ECO's guard passed
  on P17's digest and its one detailed route ended with no violation
  (2,152 s). The final database, GDS and netlist are R4's byte for byte
  (``final.odb`` a154f79ba863, ``final.gds`` 99bf49432c46, ``final.v``
  5c0dd740943c); the SPEF differs from R4's in its ``*DATE`` line only. The
  top was final at 04:06.
- ``SIGNOFF PASS jacamar_gemm: 30 passed; not applicable: frozen,
  antenna, rebuilt, record``, recorded, at 04:32. The row it wrote in
  ``runs/signoff.csv`` is R4's to the last digit.
- The own checks passed, with R4's figures: scan flush of both levels
  (``PASS``), Vt mix (``Vt mix PASS`` at both levels), clock trees
  (``Clock tree PASS`` at SS and FF on both levels), flat timing (``FLAT
  TIMING PASS``, the same table as R4's), floorplan and scan targets (0
  faults at both levels), the reset check (``RESET CHECK PASS``) and the IR
  sum (``IR SUM PASS``, 2.542% and 2.436%). ``make`` ended with status 0 at
  04:32:32, 2 h 41 min after the start.
- The top's release bars, ``signoff run signoff/jacamar_gemm.toml --release
  -j 10``, from 04:32 to 05:01: ``SIGNOFF PASS jacamar_gemm: 31 passed; not
  applicable: frozen, antenna, rebuilt``, with ``record`` 20 of 20 items
  against the row just written and DRC 3 of 3 (1,694 s). ``make handoff
  handoff-check`` ran beside them and passed with R4's figures.

R5 is release 1.0: from the clean checkout of 3aa355a and an empty build
folder, ``make signoff`` gave SIGNOFF PASS on ``jg_tile`` and then on
``jacamar_gemm``, both recorded, and ``signoff run --release`` gave SIGNOFF
PASS on both levels, with ``signoff/pending`` empty. Wall time from the
empty folder to the last verdict: 3 h 10 min (01:51:03 to 05:01:27), on a
machine shared with R4's runs for the first hour.

Figures of the released layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the top's sign-off report (``build/signoff/jacamar_gemm/report.json``)
and the own checks of R4, which R5 repeated figure for figure:

==========================  ============================================
item                        figure
==========================  ============================================
setup, SS                   +2.4 ps (func), +4,544.3 ps (shift)
setup, TT and FF            +115.2 ps and +166.7 ps (func)
hold, FF                    +3.8 ps in both modes
hold, SS and TT             +16.7 ps and +10.7 ps in both modes
``clk`` registers, SS       5,847, arrival 456.7 to 563.5 ps, mean 504.6
``clk`` skew                106.7 ps (SS), 96.6 ps (TT), 89.6 ps (FF)
power, dense workload, TT   113.5 mW (tiles 53.4, SRAMs 42.2, top cells 18.0)
static IR drop at the top   2.444% VDD, 2.344% VSS (sum with the tile
                            2.542% and 2.436%)
DRC                         0 markers
router violations           0
wire length                 582,525 um, 369,673 vias
top cells                   35,017 placed, 4,897.9 um2
Vt mix, final               91.43% RVT, 7.74% LVT, 0.83% SLVT
==========================  ============================================

Flat timing of both levels (``make flat-timing``, ``FLAT TIMING PASS``):

=====  ====  ========  =======  ===========
mode   cor.  setup ps  hold ps  window pick
=====  ====  ========  =======  ===========
func   SS    +19.3     +16.7    +161.6
func   FF    +186.6    +3.8     +569.9
shift  SS    +4,529.8  +16.7    +9,161.6
shift  FF    +4,708.3  +3.8     +9,569.9
=====  ====  ========  =======  ===========

The window pick loop is a single-cycle path: the flat timing's
``func_ss.txt.pick_loop`` times the 16 registers of the loop at SS, worst
first (excerpt, clock paths cut)::

    pick loop worst 161.6 ps over 16 registers
    Startpoint: u_window_pick.pending[3]$_SDFFCE_PN0P_
    Endpoint: u_window_pick.pending[8]$_DFFE_PP_
      Delay    Time   Description
       4.55  519.21 ^ u_window_pick.pending[3]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
     172.13  691.34 ^ u_window_pick.pending[3]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
      92.79  784.14 ^ place7612/Y (BUFx2_ASAP7_75t_R)
      67.04  851.18 ^ _33727_/Y (AND3x1_ASAP7_75t_R)
      49.98  901.15 ^ _33743_/Y (OA211x2_ASAP7_75t_R)
      85.24  986.40 ^ _33752_/Y (AND5x1_ASAP7_75t_R)
      91.10 1077.50 v _33906_/Y (AOI21x1_ASAP7_75t_R)
      81.05 1158.55 v place4889/Y (BUFx2_ASAP7_75t_R)
      46.64 1205.20 v _34061_/Y (AND2x2_ASAP7_75t_R)
      16.41 1221.61 ^ _34088_/Y (NAND2x1_ASAP7_75t_R)
      44.61 1266.22 ^ _34091_/Y (OA211x2_ASAP7_75t_R)
      25.22 1291.44 ^ _34092_/Y (AO21x1_ASAP7_75t_R)
       0.04 1291.48 ^ u_window_pick.pending[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    1000.00 1000.00   clock clk (rise edge)
       3.47 1448.58 ^ u_window_pick.pending[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     -30.00 1418.58   clock uncertainty
      69.56 1488.14   clock reconvergence pessimism
     -35.08 1453.05   library setup time
             161.58   slack (MET)

1,603 drivers were left out in each mode and corner, each driving no net
with a load: 8 input ports and 1,595 dummy loads of the clock tree.

Vt mix and standard-cell leakage (own report, macros apart):

=====  ========================  ======  ======  =====  ===========  ===========
level  database                  RVT     LVT     SLVT   leakage TT   leakage SS
=====  ========================  ======  ======  =====  ===========  ===========
tile   routed, before recovery   99.97%  0       0.03%  1.765 uW     24.28 uW
tile   final                     100%    0       0      1.740 uW     24.13 uW
top    routed, before recovery   90.61%  6.84%   2.55%  19.78 uW     181.6 uW
top    final (after the ECO)     91.43%  7.74%   0.83%  14.86 uW     153.6 uW
=====  ========================  ======  ======  =====  ===========  ===========

The SRAMs add 773.4 uW at both corners. The tile's cells are 16,172 and
the top's 33,281 before recovery and 35,017 on the final database.

Not checked
~~~~~~~~~~~

- What the extra bytes of the global-route databases hold.
