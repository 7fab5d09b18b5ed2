Top closure, thirteenth pass: the layout of the configuration reset mend (P19, G1 to G6)
=========================================================================================

Commit 7a21b66 changes the RTL of the register file and the pass control
(the AXI4-Lite slave acts only on a handshake with both valids high, and a
START taken at edge 0 of a configuration reset is lost). The top's netlist
changes with it, so release 1.1's ECO list, which names cells of P18's
recovered database, no longer applies. It is kept in
``runs/release_1.1_eco/`` and applies at commit 5af25c1, where it stood in
``flow/top/``. P19 is the new layout, with the flow of release 1.1 and all
trial settings off, and G1 to G6 are its ECO rounds. G6 is the committed
list and signed off.

The build
---------

P19 ran on a new machine from an empty build folder, each stage on 4
threads and detailed routing and the ECO on 8. The tile's databases, GDS and
views are T4's byte for byte (``8_route.odb`` cbc112c196e0,
``final.gds`` 58eecc7ec498, ``jg_tile_ss.lib`` 4dc673c290cf), and the
tile's sign-off gave ``SIGNOFF PASS jg_tile: 28 passed``, recorded, with
``runs/signoff.csv`` unchanged.

The top:

=====================  ===========  ===========================================
stage                  time         result
=====================  ===========  ===========================================
synthesis              31 s         24,721 cells
placement              143 s
tree and tree hold     189 + 22 s   577 and 519 hold cells (P18 571, 307)
global routing         1,460 s      247 hold cells, setup -92.0 ps at SS
global-route hold      38 s         435 hold cells, hold -30.4 ps at FF
detailed routing       2,285 s      no violation; setup -79.2 ps, hold -31.3 ps
                                    at SS (flow SDC)
recovery               82 s         setup -79.1 ps
=====================  ===========  ===========================================

The flow's repair put 1,778 hold cells in against P18's 1,241. The routed
setup miss is the ``r_ready`` port budget into the result collector's
``r_data`` and ``beat`` enables: 267 of the 327 endpoints under 0 ps in
the func SDC at SS, the worst -88.9 ps, with every data cell on the worst
paths at SLVT already. The net from ``rebuffer9410`` to ``place7775`` on
that trunk held 30.8 fF routed against 11.7 fF on the placement estimate
(``place7775`` 105.8 ps against 36.7 ps).

Round G1
--------

``make top-eco-list`` on the recovered database, with the hand-written and
flat-timing lists empty: 1,524 changes (1,149 Vt swaps on setup paths
under 15 ps, 69 slew drivers, 311 hold cells at FF and SS in both modes).
The ECO (1,842 s) routed the trunk's net again, since a cell on it was
resized (30.8 to 15.9 fF, ``place7775`` 44.1 ps). An OpenROAD session on
the ECO's database and SPEF with the func SDC, and a sign-off run of 19
checks on it (``--only``, its own folder), read:

- setup -26.3 ps at SS, ``r_ready`` to ``u_result_collect.r_data[2]``, 70
  endpoints. The sign-off's port skew check read 39.4 ps at worst
  (``pass_done_q``, 50 ps allowed);
- hold -12.0 ps at FF on 4 endpoints (``g_slot[0].weight_q`` to
  ``bend_weight``);
- ``clocks``: the clock slew at TT, 200.2 ps at
  ``u_result_collect.result_shift[7]`` (the only load of a leaf net 131 um
  from its buffer) and 83.4 ps at ``u_bank_xbar.g_slot[0].weight_q[108]``
  (60 ps allowed);
- the other 16 checks of the run passed (equiv, crossings, electrical,
  routing, gate-level simulation, power, IR among them).

Round G2
--------

The lists on G1's database with a setup target of 50 ps, so that the paths
out of the collector's east register group took Vt swaps too, the flat
timing's hold list (22 cells), and two ``BUFx2`` ahead of the east group's
root in ``flow/top/eco_flat.changes`` (about 31 ps later at SS for its 407
registers): 1,714 lines. The ECO took 1,770 s. The sign-off's ``slack`` and
``clocks`` checks on it (``--only``):

- setup met, +3.4 ps at SS;
- hold -10.3 ps at FF on 4 endpoints;
- port skew 61.4 ps at SS (``u_result_collect.count[2]``), 144 of 830 port
  registers over 50 ps, and the two clock slews as in G1.

So the shift that the ``r_ready`` paths need is more than the port skew
allows for the whole group: the group's arrivals spread over about 30 ps,
and its late registers (``count``, the ``beat`` leaves) sat near the limit.

Round G3
--------

Per leaf of the east group, a session on G2's database read the worst
``r_ready`` endpoint slack and the port registers' distance from the mean.
With one ``BUFx2`` at the root (about 16 ps), nine leaves still had
``r_ready`` endpoints under 5 ps, and each of them could take about 15 ps
more with its port registers at 48 ps or less from the mean. G3 keeps the
first root buffer (the second is a comment in the list, so that the line
numbers, and with them the names of the cells that the ECO adds, stay),
puts a ``BUFx4`` behind each of those nine leaves and a buffer at the clock
pin of ``weight_q[108]``, and takes the lists and the flat timing's hold
list (60 cells) of G2's database: 1,789 lines. For ``result_shift[7]`` it
put a repeater half way along its leaf net, which the sessions had read as
its only load: that net also feeds leaf buffers (``clkbuf_leaf_34`` among
them), and the repeater put 110 ps into their branch. G3's ECO (1,762 s)
read setup -99.9 ps at SS (``r_data[8]`` out) and hold -92.2 ps at FF
(``beat`` into ``arm_data[15]``) in its own report, and was not signed
off.

Round G4
--------

G3's list with the repeater replaced by a buffer before the clock pin of
``result_shift[7]`` alone (placed at the pin, as G3's buffer for
``weight_q[108]`` was), the line number kept.

G4's ECO took 1,739 s. ``signoff run signoff/jacamar_gemm.toml`` on its
final database (run with ``--record``; the row it wrote is not committed,
since the run failed) gave::

    PASS  slack        36 of 36 items passed, 63 s
    FAIL  clocks       15 of 16 items passed, 216 s
            fail port_skew/func/SS/clk: 0.061383 ns (at most 0.05), u_result_collect.beat[72]$_DFFE_PP_/CLK at 0.5688, mean 0.5074; 63 of 830 port registers over
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  drc          3 of 3 items passed, 1050 s
    SIGNOFF FAIL jacamar_gemm (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, record

with setup +4.8 ps at SS and hold +3.7 ps at FF, both estimates on the
SRAMs' typical view. The leaf buffers added about twice the 15 ps that the
per-leaf sums had allowed for them, so the nine leaves' port registers
read 58.5 to 61.4 ps from the mean, while every ``r_ready`` endpoint read
+20.1 ps or more in a session on G4's database.

The own checks on G4:

==================  =========================================================
check               result
==================  =========================================================
flat timing         FAIL: func SS setup -9.1 ps on ``r_data[14]`` and four
                    more outputs of the buffered leaves; func FF hold +0.2 ps;
                    window pick +78.4 ps at SS
scan flush          PASS, 4 chains in 491 cycles and 32 in 678
Vt mix              PASS, top 89.49% RVT, 7.71% LVT, 2.79% SLVT
clock trees         PASS at SS and FF on both levels
floorplan           0 faults at both levels, top 51.96%
reset check         PASS
IR sum              PASS, 2.543% (VDD), 2.436% (VSS)
==================  =========================================================

The top holds 2,171 hold cells: 1,778 from the flow and 393 from the ECO
list.

Round G5
--------

G4's list with the root buffer left out as well (a comment in its line),
so that the east group is clocked about 16 ps earlier than in G4 and the
buffered leaves about 15 ps later than the rest. From G4's figures the
leaves' port registers should read about 46 ps from the mean and the worst
``r_ready`` endpoint about +5.7 ps. This is the committed list.

G5's ECO took 1,645 s, and its own report read setup +1.4 ps at SS
and hold +3.6 ps at FF with the flow SDC. ``signoff run
signoff/jacamar_gemm.toml`` on its final database (with ``--record``; the
row is not committed) gave::

    FAIL  slack        35 of 36 items passed, 64 s
            fail setup/func/SS: -0.00983 ns (at least 0), r_ready to u_result_collect.r_data[23]$_DFFE_PP_/D; 28 of 9231 endpoints miss, by 0.06592 ns in all
    PASS  clocks       16 of 16 items passed, 214 s

and the whole run ended::

    SIGNOFF FAIL jacamar_gemm (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

So without the root buffer the port skew holds, and the ``r_ready``
endpoints of unbuffered leaves (``r_data[23]`` is on ``clknet_leaf_32``,
which read +19.4 ps with two root buffers in G2) miss by up to 9.8 ps: the
per-leaf sums counted their slack at G4's clock, with the root buffer. The
next round puts leaf buffers on those leaves as well, where their port
registers allow it. G5's own checks and hand-off views were not run; its
flat timing, run later by ``scripts/flat_timing.py`` on its final
netlists, met at both corners in both modes (func SS setup +4.4 ps on
``r_data[23]``).

Round G6
--------

A session on G5's final database (func SDC at SS, G5's SPEF) read, for
each register of the east group's leaves that hold the misses, its worst
``r_ready`` slack, its worst launch and output slack and its hold slack:

- the 28 misses lie on leaves 7, 8, 9, 11, 25, 26, 27, 28, 30 and 32
  (``clkbuf_leaf_*_clk_registers_east``); leaves 12 and 13 read +1.0 and
  +1.4 ps;
- every path launched from those twelve leaves had 58 ps or more in hand
  (``r_data[23]`` to its output the least), every hold path into them
  78 ps or more at SS and 35 ps or more in func at FF;
- in shift mode at FF the hold paths into them read down to 16.1 ps, and
  each of the tightest starts on a leaf of the same twelve (12, 25, 28, 30,
  32), so a like delay on both ends leaves them as they are;
- their port registers sat 25 ps or more below the latest port register
  (``beat[72]``, 44.8 ps from the mean in G5's sign-off).

G6 puts a ``BUFx2_ASAP7_75t_R`` (about 20 ps at SS) ahead of the leaf
buffer of each of the twelve leaves, placed at it, so that only those
leaves move: lines 1790 to 1802 of ``flow/top/eco.changes``, kept with
their reason in ``flow/top/eco_flat.changes``. The lines are appended, so
every cell that the earlier lines add keeps its name. A session that
inserted the buffers into G5's database before the ECO gave no usable
figure, since the nets that it changed lost their extracted parasitics.

G6's ECO took 1,724 s (peak 24.2 GB), and its own report read setup
+13.7 ps at SS and hold +3.6 ps at FF with the flow SDC. ``signoff run
signoff/jacamar_gemm.toml --record`` on its final database gave::

    PASS  slack        36 of 36 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  drc          3 of 3 items passed, 851 s
    SIGNOFF PASS jacamar_gemm: 30 passed; not applicable: frozen, antenna, rebuilt, record

The run's row is in ``runs/signoff.csv``. Its figures, all estimates on
the SRAMs' typical view:

- setup +2.5 ps in func at SS (``r_ready`` into ``u_result_collect.r_data[5]``),
  +126.9 ps at TT and +189.5 ps at FF; output setup +25.4 ps at SS
  (``r_data[14]``);
- hold +6.7 ps in shift at FF (``r_data[16]`` into the scan input of
  ``r_data[11]``), +8.3 ps in func at FF and +18.7 ps at SS;
- port skew of ``clk`` at SS 49.7 ps (``beat[150]``, on leaf 26, at
  556.4 ps against a mean of 506.7 ps), 0 of 830 port registers over the
  50 ps limit; clock slew 33.5 ps at TT (60 allowed);
- 0 DRC markers, 0 router violations, IR drop 2.445%.

Both the setup slack and the port skew sit close to their limits (2.5 ps
and 0.3 ps): the port budget of ``r_ready`` and the port skew limit pull
the east group's clock in opposite directions, and G6 meets both with
little to spare.

The own checks on G6 (``make -k flat-timing scan-flush vt-report
clock-report floorplan-check reset-check``, then ``make ir-sum``):

==================  =========================================================
check               result
==================  =========================================================
flat timing         PASS: func SS setup +11.7 ps, func FF hold +8.0 ps,
                    shift SS hold +18.7 ps, shift FF hold +5.0 ps; window
                    pick +78.4 ps at SS
scan flush          PASS, 4 chains in 491 cycles and 32 in 678
Vt mix              PASS, top 89.50% RVT, 7.71% LVT, 2.79% SLVT
clock trees         PASS at SS and FF on both levels
floorplan           0 faults at both levels
reset check         PASS
IR sum              PASS, 2.543% (VDD), 2.436% (VSS)
==================  =========================================================

Standard-cell leakage of the top at TT is 26.37 uW on the routed database
and 24.38 uW on the final one (226.8 and 215.7 uW at SS). The top holds
2,171 hold cells, as G4 and G5 did (1,778 from the flow and 393 from the
ECO list); G6 adds only its twelve clock buffers. ``make handoff
handoff-check`` passed on G6 (macro func setup +2.5 ps and hold +18.7 ps
at SS in its SDC check). The clean build R10 (`Releases <release.rst>`_)
built G6's final DEF, netlist and GDS again byte for byte, and is release
1.2.

Seen and not done
-----------------

- The hold lists of G3 were written on G2's database, whose east group was
  clocked about 16 ps later than G3's outside the nine leaves, so some of
  their cells into that group may be more than it needs.
- The clock changes are ECO lines, not flow settings: a build of another
  netlist gets its own tree and needs its own closure.
- G6 leaves 2.5 ps of setup at SS and 0.3 ps of port skew: a later change
  to the result collector's clock or to the ``r_ready`` paths needs both
  read again.
