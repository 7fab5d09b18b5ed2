Integration notes
=================

Jacamar-GEMM is delivered as one hardened macro, ``jacamar_gemm``, that the
NPU places four times. The macro is L-shaped. Its north-east quarter is left
to the NPU's shared DMA engine and holds no cell, wire, pin or strap of ours.

The RTL of this revision mends the configuration reset entry (commit
7a21b66). Its layout, run P19 after its ECO round G6, is signed off on both
levels (see the README and `Top closure, thirteenth pass
<../runs/top_closure_13.rst>`_), and release 1.2 is its clean build R10
of commit 1061ad1 (see `Releases <../runs/release.rst>`_), which wrote P19
G6's final DEF, netlist and GDS byte for byte. The figures below name
their run: those of the macro that name P19 G6 were measured on that
layout, and the others are those of release 1.1.

Release 1.1 is the clean build R9 of commit 5af25c1: ``make signoff`` from
an empty build folder gave SIGNOFF PASS on the tile and then on the macro,
both recorded, and ``signoff run --release`` passed on both levels (see
`Release 1.1 <../runs/release.rst>`_). Its layout is that of run P18 after
the ECO round F5, byte for byte, and its tile that of release 1.0 (3aa355a,
runs R4 and R5) and of run T4. The figures below name their run; those of
the macro marked P11 are from an earlier, unsigned run and have not been
measured again. Release 1.1 differs from release 1.0 in the macro's scan
chains, stitched by clock group, and in the ECO that closes its timing, so
its layout, chain order, hold cells and clock arrivals are not release
1.0's.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the routed
databases of both levels.

===========  =================================================  ==============
view         files                                              corner
===========  =================================================  ==============
layout       ``jacamar_gemm.gds``, with the tiles' layouts,     none
             and ``jg_tile.gds``
abstract     ``jacamar_gemm.lef`` and ``jg_tile.lef``           none
timing       ``jacamar_gemm_ss.lib``, ``_tt.lib``, ``_ff.lib``  SS, TT and FF
             and the same three of ``jg_tile``
netlist      ``jacamar_gemm.v`` and ``jg_tile.v``               none
parasitics   ``jacamar_gemm.spef`` and ``jg_tile.spef``         every corner
constraints  ``jacamar_gemm_func.sdc``, ``_shift.sdc`` and the  SS
             same two of ``jg_tile``
===========  =================================================  ==============

Each Liberty view is written in a session that holds only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. The views are written without input drivers, so an arc
holds no driving cell of ours. The SRAMs are the kit's ``fakeram7`` macros,
which have a typical view only and no layout. The GDS keeps their cells
empty. The kit has one set of extraction rules, so one SPEF a level serves
every corner. The top's SPEF stops at the tile pins, and each tile instance
takes ``jg_tile.spef`` by its instance path.

The SDCs stand alone. They source no other file, hold no variable or
expression, and name only objects of the hand-off netlists. Our own SDCs
count each port budget from the clock arrival at the register nearest the
mean, which the sign-off command's SDC procedures find in the routed layout.
The hand-off step reads each level with its SPEF at SS before the SDC, as
the sign-off does, and writes that arrival into every port delay. It is
added to an input budget and taken off an output budget, the early arrival
for ``-min`` and the late one for ``-max``. A delay on ``cfg_clk`` counts
from the divider's gate output, where that clock is defined. Each SDC lists
the arrivals it used beside its port budgets and propagates the clocks. The
port delays are therefore right at SS only. The tree is faster at FF, so
port hold at FF needs the arrivals measured again at that corner.

In the shift SDCs ``scan_en`` is held at 1 on the registers' SE pins rather
than on the port. The installed OpenSTA passes no rising edge through the
kit's ICG while its SE pin is held at 1, which would leave every register
behind a clock gate without a clock. The clock gates instead see
``scan_en`` as an input with the budgets of ``scan_in``, so their SE paths
are timed at the 10 ns shift period. The func SDCs hold ``scan_en`` at 0 on
the port as usual.

Standalone check
~~~~~~~~~~~~~~~~

``make handoff-check`` reads only ``build/handoff/`` and the kit, and writes
its logs to ``build/checks/handoff/``. It runs two checks and fails if
either fails:

- ``scripts/check_lef_notch.py`` holds the macro's LEF to the notch (see
  Notch below).
- ``scripts/check_handoff.py`` first holds each SDC to plain SDC commands
  and object queries. It then opens a fresh ``sta`` session for each level
  and mode with the kit's SS Liberty of the standard cells and the SRAMs'
  only view, reads the hand-off netlists, SPEF and SDC, and fails on any
  warning or error after the Liberty is read and on any unconstrained
  endpoint (``check_setup -verbose``, ``report_checks -unconstrained``). It
  reports the worst setup and hold slack at SS but does not fail on a
  negative slack.

``make handoff`` wrote every view from the layout of P19 G6, and ``make
handoff-check`` passed on them (HANDOFF CHECK PASS, LEF NOTCH PASS), as it
had on release 1.1's in R9 and release 1.0's in R4 and R5. The SDC check's
four sessions at SS read, on P19 G6:

=============  =====  =============  ========  =======
level          mode   unconstrained  setup ps  hold ps
=============  =====  =============  ========  =======
jg_tile        func   0              +26.1     +19.9
jg_tile        shift  0              +8,713.3  +19.9
jacamar_gemm   func   0              +2.5      +18.7
jacamar_gemm   shift  0              +3,163.5  +18.7
=============  =====  =============  ========  =======

The macro's slacks are estimates on the SRAMs' typical view (see Known
limits).

The shift SDC holds the registers' SE pins at 1 rather than ``scan_en``:
with ``scan_en`` held, OpenSTA passes no rising edge through the kit's
clock gate, and an earlier run of the check (H2, on P11) found 2,048 (tile)
and 28,385 (top) unconstrained endpoints before the change. The tile's
shift setup is set by the ``scan_en`` paths into the clock gates. The
check reports the worst slack at SS and does not judge TT or FF. The
macro's func setup reads +2.5 ps here and at sign-off (also an estimate),
on the ``r_ready`` port budget into the result collector. The tile's rows
are those of R4, R5 and R9, on the same tile.

Pins and layers
---------------

The load and result ports are on the south edge in the fabric's lane order,
and the clock, resets, test ports and AXI4-Lite port are on the west edge.
South pins are on M5 and west pins on M4. The macro routes signals on M1 to
M7, so the NPU may route over it on M8 and above only where it leaves our
straps alone. The supply pins are the M9 straps of VDD and VSS.

Notch
-----

The die is an L in a bounding box of 363.96 x 363.96 um. The notch is the
north-east quadrant of 181.98 x 181.98 um, and the NPU may use all of it.

OpenROAD's abstract writer blocks the whole bounding box on every layer in
use. The hand-off step therefore cuts each of those obstructions back to
two rectangles around the floorplan's notch blockage, so the LEF has two
obstructions a layer (32 in all) and no pin in the notch.
``scripts/check_lef_notch.py`` parses the LEF and fails on every pin or
obstruction shape that overlaps the notch (half the width and half the
height given by SIZE, from the north-east corner) and on any statement it
cannot read. It passed on the LEF of P19 G6 (850 shapes, none in the
notch), on release 1.1's (R9, 850 shapes), on release 1.0's (R4, 850
shapes), and before
on the LEF of run P8 (run H1), with 0 shapes in the notch against 16
before the cut.

Clocks
------

``clk`` is the only clock input. ``cfg_clk`` is ``clk`` through an
integrated clock gate whose enable is ``cfg_phase``, registered once on
``clk``. ``cfg_clk`` rises at ``clk`` edge ``n`` when ``cfg_phase`` was
sampled high at edge ``n-1``. The NPU must toggle ``cfg_phase`` every cycle
from the divider of its own AXI4-Lite clock, so that ``cfg_clk`` runs at
500 MHz in that clock's phase. ``cfg_phase`` has the 450 ps input budget of
the load ports. Its register is not reset, so ``cfg_clk`` keeps running
through both resets. The AXI4-Lite port and ``irq`` are timed on
``cfg_clk``, and every path between the two clocks is timed as
synchronous.

Port budgets count from the mean clock arrival at the port registers. The
NPU's tree must therefore arrive at our ``clk`` pin with the latency that
its own registers see, less our insertion delay below. The Liberty views
also carry the tree's earliest and latest arrival as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``.

Insertion delay
~~~~~~~~~~~~~~~

The arrival at a register is the mean of the early and late arrival of its
active edge, so the 5% derates do not count as skew. ``make clock-report``
measures it in one OpenROAD session a corner on the routed databases and
SPEF, with the flow SDC, because with several corners in one session the
generated clock takes the slow corner's source latency at the fast corner
too. Figures are min / mean / max in ps.

The tile, run T4 (the same layout in R4, R5 and R9), 1,450 registers:

======  ===========================
corner  clk arrival at the registers
======  ===========================
SS      222.9 / 229.2 / 244.8
TT      154.7 / 159.5 / 172.6
FF      116.8 / 121.0 / 132.3
======  ===========================

The macro, the layout of P19 G6, with the tile's Liberty views and
the SRAMs' typical view at every corner, each corner in a session of its
own (SS and FF from ``make clock-report``, TT from the same script at TT):

=======================  =====  =====================  =====================  =====================
sinks                    count  SS                     TT                     FF
=======================  =====  =====================  =====================  =====================
``clk`` registers        5,847  416.1 / 506.7 / 585.0  313.7 / 381.7 / 457.0  255.0 / 310.2 / 383.3
``cfg_clk`` registers    157    468.7 / 478.4 / 498.6  345.1 / 352.8 / 367.4  276.0 / 282.6 / 294.5
tile ``clk`` pins        8      252.9 / 271.1 / 289.2  185.4 / 204.6 / 223.2  148.5 / 167.3 / 185.7
SRAM ``clk`` pins        6      405.5 / 419.7 / 449.4  296.0 / 311.1 / 343.5  233.0 / 248.5 / 281.6
=======================  =====  =====================  =====================  =====================

The register counts are the top's own. A tile pin is balanced to arrive
early by the tile's own insertion delay (229.2 ps at SS), so that the
tile's registers line up with the top's. The latest register (585.0 ps at
SS) is a weight register of the crossbar's third slot. The result
collector's east register group carries the ECO's clock buffers, which
clock it later to meet the ``r_ready`` port budget, within the port skew
limit (49.7 ps from the mean at SS in the sign-off). Most of the spread
comes from routing: the tree is balanced on placement parasitics, and in
release 1.1 the routed groups' mean arrivals lay from 59 ps before to
34 ps after that estimate at SS (see `Top closure, eleventh pass
<../runs/top_closure_11.rst>`_); P19's were not measured. The sign-off's
port skew and clock checks pass on this layout.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Both are active low and asynchronous at the pin. Each passes
through a two-flop synchronizer on its own clock at assertion and at
release, so the internal reset changes only at an edge of that clock.

=============  ===========  ==========================================  ==============
port           clock        clears                                      minimum length
=============  ===========  ==========================================  ==============
``rst_n``      ``clk``      passes, buffers, counters                   8 ``clk``
``cfg_rst_n``  ``cfg_clk``  configuration registers, counters, ``irq``  8 ``clk``
=============  ===========  ==========================================  ==============

The minimum lengths are the specification's (Resets, Minimum length), and
shorter pulses are not supported. The two resets may be asserted alone or
together and released in any order. Counting edges of the port's own clock
from the first that samples the reset low, a transfer can still be taken at
the first three edges and is then lost, except that a weight row taken at
the first two edges of a core reset is still written, and a pass whose last
result beat is taken at the first edge may still set
``IRQ_STATUS.PASS_DONE``. After that the port takes nothing
until two cycles of its clock after the release. The testbench's reset
monitor holds the ports closed from ``clk`` edge 3 after the fall (core
ports) and from ``clk`` edge 6 (AXI4-Lite and ``irq``). In the testbench
the design takes the first load row three ``clk`` cycles after the release
and the first AXI4-Lite read six, because the slave raises
``s_axil_arready`` one ``cfg_clk`` cycle after ``s_axil_arvalid``.

``test=reset_length`` and ``test=resets`` run every reset at exactly 8
cycles, alone, together and mid-traffic, with releases stepped across the
``clk`` and ``cfg_clk`` edges. Both passed in the bench and gate-level
checks of the macro's sign-off in the release builds (R4, R5 and R9) and on
P19 G6, on the
synthesized and the final netlists.

The first stage of the configuration reset synchronizer also masks the
START event in the ``clk`` cycle after the reset's first edge, so that a
START taken there is lost (specification, Resets). A CDC check of the
macro's netlist therefore finds that stage feeding logic besides the second
stage, and the sign-off lists the crossing of ``cfg_rst_n`` with that reason
rather than verifying its structure.

With ``test_mode`` at 1 the resets bypass their synchronizers and reach the
registers straight from the pins. In the func SDC both reset ports are
bounded by ``set_max_delay 1000`` and are false paths for hold.

Scan chains
-----------

Every register but the reset synchronizers' flops is on a scan chain. The
flops are ``SDFH`` cells with QN only, so the data inverts at each flop.

===========  ======  ===============================================  ===
level        chains  length                                           run
===========  ======  ===============================================  ===
``jg_tile``  4       362, 363, 362 and 363 flops (1,450)              T4
top          32      tile chain plus 187 top flops (188 in chain 28)  P19
===========  ======  ===============================================  ===

Chain ``i`` of the macro runs from ``scan_in[i]`` through chain ``i mod 4``
of tile ``i div 4``, then through a band of the top's own flops to
``scan_out[i]``. A chain therefore holds 549 or 550 flops, and the macro
17,585 scan flops. A ``DLLx1`` lock-up latch (``scan_lockup_*``) stands
wherever a chain passes from the ``cfg_clk`` branch to the ``clk`` branch.
P19 has 15 of them, on chains 4 to 10, 12 to 15, 19 and 29 to 31 (R9 had
14, without chain 29); its top flops are stitched by clock group. The scan
flush (``make scan-flush``) shifted all 32 chains of P19 G6's final
netlist in 678 cycles, and the tile's 4 chains in 491.

In shift ``scan_en`` and ``test_mode`` are held at 1, ``clk`` runs at
10 ns, and ``cfg_clk`` is ``clk`` itself through the open gate. Every
input has an input delay of 4.5 ns and every output an output delay of
5.0 ns, counted from the mean register arrival. A lock-up latch opens half a cycle after its ``cfg_clk``
flop launches and feeds only an SI pin. The shift mode times those paths at
the full 10 ns, and the flow's own SDC gives them a multicycle of 10 for
setup with hold at the launching edge. ``scan_en`` and ``test_mode`` are
driven as the port table of the interface description requires. The func
SDC takes paths into the SI pins as false, since both are 0 in operation.

Supply and bumps
----------------

The macro is fed from the NPU's bumps straight above it. Each rail has a
bump every 50 um in x and y, starting 25 um from the macro's south-west
corner for VDD and 50 um for VSS, so the VSS bumps sit between the VDD bumps
on both axes. Each bump has a 16 um square pad on M9 over the straps of its
rail. Only bumps whose pad lies wholly over the L serve the macro. Our drop
analysis feeds each rail at every M9 strap of that rail under each of its
pads (33 feed points for VDD and 66 for VSS in P11).

Power and IR drop
-----------------

Power is the sign-off's figure on the dense workload (``test=workload``) at
TT, in func mode with ``clk`` at 1 ns. The activity comes from a simulation
without cell delays, so glitch power is left out.

=====================================  =====  ==========
item                                   run    power (mW)
=====================================  =====  ==========
``jg_tile``                            T4     6.671
macro in all                           P19    113.9
of which the 8 tiles at 6.671 each     P19    53.4
of which the 6 SRAMs                   P19    42.2
of which the top's standard cells      P19    18.3
=====================================  =====  ==========

The SRAMs count at their Liberty power (18.2 mW) plus the specification's
5 mW for each 256x256 and 2 mW for each 64x256 macro (24 mW), so the top's
figure is an estimate. The tile's power splits into 3.78 mW internal,
2.89 mW switching and 1.8 uW leakage.

The static drop limit of 3% a rail is split into 0.5% inside a tile and 2.5%
at the top, because the drops add. The analysis runs at 0.70 V.

====  =====================  =============================  ==============
rail  tile, T4 (share 0.5%)  top, P19 G6 (share 2.5%)       sum (limit 3%)
====  =====================  =============================  ==============
VDD   0.098% (0.68 mV)       2.445% (17.1 mV)               2.543%
VSS   0.092% (0.64 mV)       2.344% (16.4 mV)               2.436%
====  =====================  =============================  ==============

The sums are from ``scripts/ir_sum.py`` on the two sign-off reports, which
printed ``IR SUM PASS``. The top's analysis counts each tile at T4's
6.671 mW, drawn along its M5 straps.

Vt mix and leakage
------------------

Standard cells of each level by threshold flavour, and their leakage at TT
and SS, from the own Vt report (``make vt-report``) on the layout of
P19 G6 (the tile's is that of T4, R4, R5 and R9): before recovery on
the routed database, and after it on the final one. Well taps, end caps, fillers and decaps are not
counted; the SRAMs add 773.4 uW at both corners. The slack after recovery
is the sign-off's, and the top's is an estimate on the SRAMs' typical view
(see Known limits).

=====  =======================  ======  ======  =====  ==========  ==========  =============  =============
level  database                 RVT     LVT     SLVT   leak. TT    leak. SS    setup SS       hold FF
=====  =======================  ======  ======  =====  ==========  ==========  =============  =============
tile   routed, before recovery  99.97%  0       0.03%  1.765 uW    24.28 uW
tile   final                    100%    0       0      1.740 uW    24.13 uW    +26.1 ps       +4.9 ps
top    routed, before recovery  89.01%  7.56%   3.43%  26.37 uW    226.8 uW
top    final, after the ECO     89.50%  7.71%   2.79%  24.38 uW    215.7 uW    +2.5 ps        +6.7 ps
=====  =======================  ======  ======  =====  ==========  ==========  =============  =============

The requirement is at most 25% SLVT and at least 35% RVT after recovery,
with timing met. The top's ECO took some cells down a threshold for
setup after recovery (``swap_vt`` lines).

ECOs
----

The last timing fixes of a level are made on its routed database, not by
running the flow again, so that the rest of the layout stays as it was
routed. ``flow/scripts/eco.tcl`` applies a change list to the recovered
database of the tile or the top and writes the same views as the final
stage into the level's ``eco/`` folder. The frozen RTL and the flow's
scripts are not touched.

A change list is a plain text file with one change a line. ``#`` starts a
comment. Cells, pins and nets are named as the timing reports print them.

===========================================  =====================================================
line                                         change
===========================================  =====================================================
``resize INST MASTER``                       another size of the cell, with the same pins
``swap_vt INST R|L|SL``                      the same cell in another threshold voltage
``buffer NET MASTER``                        a buffer after the net's driver
``buffer NET MASTER LOAD_PIN ...``           a buffer before the named loads of the net only
``repeater NET MASTER X Y``                   a buffer that takes every load of the net, placed at (X, Y) um
``hold INST/PIN MASTER``                     a delay cell before one input pin, placed at that pin
``add INST MASTER PIN=NET ...``              a new cell, each of its signal pins on an existing net
``remove INST``                              the cell taken out, with any net left without pins
===========================================  =====================================================

A new cell names its pins, so that a line never depends on the order in
which a library lists them. A functional fix that needs a new net is
written as a ``remove`` and an ``add`` on the nets that stay. Every line is
checked before the first change is made, and a line that is not understood,
or that names a cell, pin, net or master that does not exist, stops the run
with its line number. Each cell may be changed by one line only.

Change lists
~~~~~~~~~~~~

``make tile-eco-list`` times the tile's recovered database at FF alone and
writes ``eco/hold_input.changes``, with a ``hold`` line for every register
pin under the tile's hold margin of 6 ps, worst first.

``make top-eco-list`` writes one list for the top from several, each made
in an OpenROAD session of its own on the routed database and its SPEF:

- ``eco/setup_input.changes`` (``flow/scripts/eco_setup_list.tcl``) times
  the flow SDC at SS with the clocks propagated and takes every standard
  cell on the data part of each path under 15 ps one threshold down (RVT
  to LVT, LVT to SLVT). A swap keeps the cell's footprint and pins, so the
  session makes each pass's swaps, times the paths again and takes the
  paths still under 15 ps in the next pass, up to four passes. A cell can
  thus go two thresholds down in one round. The list's head records each
  pass. The target was 5 ps up to P14, whose third round moved a path
  that it did not touch from +5.1 to -10.5 ps by routing its nets again;
  on P14's recovered database 15 ps takes 643 cells where 5 ps took 248.
- ``eco/hold_{func,shift}_{ff,ss}.changes`` (``eco_hold_list.tcl``), one
  for each sign-off mode and corner, time the sign-off SDC of the mode at
  one corner, after the setup list's swaps are made in the session, since
  the swaps speed up hold paths as well. Every register pin under the
  margin, 8 ps at FF (``TOP_HOLD_LIST_MARGIN_ff``) and 4 ps at SS, gets
  delay cells for its shortfall, counted at 8 ps a ``BUFx2`` at FF and
  15 ps at SS. Since F4 the cells come from a ladder
  (``TOP_HOLD_LADDER``): ``BUFx2``, ``HB2xp67``, ``HB3xp67`` and
  ``HB4xp67``, weighted 1, 1.45, 2 and 2.6 ``BUFx2`` delays (the Liberty
  tables at 1 fF give 1.5, 2.1 and 2.7 at FF). A shortfall takes an
  ``HB4xp67`` as often as it exceeds one and then the smallest cell that
  covers the rest (``flow/scripts/hold_ladder.py`` and the same rule in
  ``eco_hold_list.tcl``); up to P18's third round the lists stacked
  ``BUFx2`` cells, 476 of them on 303 pins. The lists at FF aimed at 4 ps
  up to P17's second round, which moved a path that it did not touch from
  +10.8 to -1.5 ps at FF. Ports are listed as comments, since their
  budgets are fixed at the level above. The shift sessions hold the
  registers' SE pins at 1 rather than ``scan_en``, as the hand-off shift
  SDC does. A path from an input port counts from the register that the port
  budget picks among the clock's registers (``at_mean_arrival``), when the
  SDC is read. The list sessions read the SPEF ahead of the SDC, as
  sign-off does, and so pick sign-off's register. Up to P18 they read it
  after the SDC, picked on arrivals without wires, and gave such paths in
  shift a margin of 50 ps: after P14's first round the two picks lay 48 ps
  apart at SS and 32 ps at FF (``rst_n`` into the core reset synchronizer
  read +17.0 ps in the list's session and -30.7 ps at sign-off), and in P18
  that margin took 1,332 of the 1,599 ECO hold cells, on the load ports'
  write registers. Also in shift, a path launched by a tile gets 14 ps
  (``TOP_HOLD_BLOCK_MARGIN``), since the sessions time the tiles by their
  Liberty views: two scan chain hops from a tile into the top's chains,
  left at 4 ps or more by P14's lists at FF, read -4.1 and -1.1 ps in the
  flat timing.
- ``eco/slew_input.changes`` (``eco_slew_list.tcl``) times the database at
  SS and lists the driver of every net with a pin over 290 ps, a margin
  against the 320 ps limit. A net whose loads' centre lies 60 um or more
  from its driver gets a ``repeater`` with a ``BUFx4`` part way along: at
  the free point nearest half way on either L from the driver to the
  loads' centre, outside the hardened blocks and SRAMs (with a 2 um halo)
  and the notch. A resize strengthens only the start of such a wire: in
  P14's second round the driver of ``u_result_collect.arm_data[89]`` went
  from ``BUFx6f`` to ``BUFx10``, 330 um from its load, and the load's slew
  only from 495 ps to 484 ps. On a shorter net, a driver that has a
  stronger size of its own function and Vt flavour gets a ``resize`` to the
  next size up, and any other driver, such as a hold cell or a cell at its
  largest size, a ``buffer`` line with a ``BUFx4``.

- ``flow/top/eco_flat.changes`` is written by hand from the flat timing of
  both levels (``make flat-timing``), whose paths through the tiles the
  list sessions, timing each tile by its Liberty view, don't see. Each
  change names the path that asked for it.
- ``flow/top/eco_flat_hold.changes`` is written by ``make
  top-eco-flat-list`` (``flow/scripts/flat_hold_list.py``) from the flat
  timing of the database that the round's lists read: every top register
  pin that the flat timing reads under 8 ps at FF, in either mode, gets
  cells for its shortfall from the same ladder, at 8 ps a ``BUFx2``. The flat timing's
  port budgets count from a reference register picked over the tiles'
  registers as well as the top's, and after P18's second list round it read
  15 ``w_data`` paths into ``u_weight_loader.bank_write_data`` under 0 ps
  at FF (-3.3 ps at worst), where the sign-off read every hold path at
  +8.0 ps or more. Unlike ``eco_flat.changes``, all of its lines are new to the
  database that it was written on, so a round adds them whatever the base
  list holds.

``flow/scripts/eco_merge.py`` merges them into ``eco/input.changes``: each
cell is changed once (a resize and a swap of the same cell become a resize
to the new size in the new flavour), and a pin takes the most delay that
any one list gives it, as the sum of its cells' ladder weights.
The top's slacks quoted for the lists above are estimates on the SRAMs'
typical view (see Known limits).

A second round starts from the first round's result: ``eco/final.odb``
and ``eco/final.spef`` copied to a folder of their own (``TOP_ECO_INPUT`` is
an input of the ECO stage's stamp, so naming ``eco/final.odb`` itself makes
``make`` take the ECO for out of date and run it on its own output, which
the digest check stops), ``TOP_ECO_INPUT`` and ``TOP_ECO_SPEF`` naming the
copies, and ``TOP_ECO_BASE`` naming the first round's list.
The merge then keeps the earlier list line for line and folds the new
changes into it. A change to a cell that the earlier ECO made is written
on the line that made it, found through the earlier ECO's change log
(``eco/reports/eco_changes.txt``), because the names of the cells an ECO
adds carry their line number. The result is one list that the ECO applies
to the recovered database in a single pass, so the final layout comes from
one committed list and the recovered database, however many rounds made
the list. The hand-written list is merged with ``--once``: a line of it that
the earlier list holds already is not added again.

Running an ECO
~~~~~~~~~~~~~~

::

    make tile-eco ECO_CHANGES=eco/jg_tile.changes
    make top-eco ECO_CHANGES=eco/jacamar_gemm.changes

The ECO stage runs these steps:

- It times the input with its SPEF at the session's corners, SS and FF in
  the tile and SS alone at the top, as in each level's final stage.
- It makes the threshold swaps, and the resizes whose pin shapes are the
  same, before anything else. At the end of incremental global routing the
  router destroys the wires of every net whose cell changed, pins moved or
  not: in a tile ECO of 42 lines, 139 nets lost their wires where 26 were
  touched, and with the swaps made first 24 did. These cells stay where
  they are.
- It removes fill and starts incremental global routing, which follows
  every edit from then on.
- It applies the other changes. A ``hold`` cell is placed at the centre of its
  load pin, because the delay cells of run P10, left where the buffer
  insertion put them, sat 10.8 um from their pins on average.
- It legalizes with every other cell locked, so that only new cells and
  resized cells with new pin shapes move, and fills the free sites again.
- It destroys the wires of every net whose pins changed or moved. A resized
  cell's nets are included when the new master's pin shapes differ.
- It routes globally and in detail, extracts with the platform's rules and
  writes ``final.odb``, ``.def``, ``.v``, ``.spef``, the clock arrival and the
  GDS into ``build/<level>/eco/``.
- It times the result, and a session of its own times FF hold again and
  lists the pins still under the margin in ``hold_final.changes``.

The stage fails if detailed routing leaves an unrouted net or more
violations than the level's routing stage left. The tile passes 0 and
routes up to 64 passes. The top passes the count of markers in its routing
stage's report and stops after 16 passes, so a top ECO adds no marker but
may keep one that the routing stage left. Since the gap between the bank
rows (run P13) the routing stage leaves none. Run P10 routed the 108 clock
delay cells of the balance list on P9 this way.

The router can stop on a pin without access point (DRT-1231) on a net that
the ECO did not touch. The make rule then lists those pins from the log and
runs the stage once more, with their nets routed again as well. At the top,
the pins in ``flow/top/eco_reroute.pins`` have their nets routed again from
the first run: ``u_distribute.g_pair[0].pair_act[10]`` SI stopped the first
run of both of P17's first two rounds, after 68 and 78 minutes. The ECO runs
on 4 threads in the tile and on the detailed router's 8 at the top. In the
tile it took 17 minutes, 15 of them in detailed routing, which passes over the whole block however small the
change: its first three passes route only the nets without wires but set
up every part of the die, and the later passes also route again untouched
nets beside the markers of the earlier ones. A top ECO therefore takes
about as long as the routing stage. Untouched nets change too, the clock
trunks among them, so the clock arrival can move by a fraction of a
picosecond (74 of 16,244 untouched nets in the tile ECO above; see
`ECO stage on the tile <../runs/eco_tile.rst>`_).

``TILE_ECO_INPUT`` and ``TILE_ECO_SPEF`` (or ``TOP_``) take another routed
database, such as an earlier ECO's ``final.odb`` and ``final.spef``.

Checking an ECO
~~~~~~~~~~~~~~~

Every report is in ``build/<level>/eco/reports/``.

===================================  ==============================================
report                               contents
===================================  ==============================================
``eco_changes.txt``                  each change as made, cells that moved, nets routed again
``eco_before_summary.txt``           slack and Vt mix of the input, at the session's corners
``final_summary.txt``                the same after the ECO
``input_ff_summary.txt``             FF hold of the input, FF alone
``final_ff_summary.txt``             FF hold after the ECO, FF alone
``eco_drc.rpt``                      the router's violations, empty when clean
===================================  ==============================================

We compare the summaries before and after, read the paths that the changes
aimed at, and check that the Vt mix still meets the requirement. Antennas,
DRC and LVS of the new layout, and the rest of sign-off, are judged by
``signoff run`` once the ECO is part of the final stage.

Handing off an ECO
~~~~~~~~~~~~~~~~~~

``TILE_ECO_CHANGES`` and ``TOP_ECO_CHANGES`` give a level's change list
and make its final stage read ``eco/final.odb`` in place of the recovered
database, so that the GDS, the tile's views, the top and the hand-off
views follow from the ECO. The tile reads none by default. The top reads
``flow/top/eco.changes``, the committed list of P19's rounds (release 1.1
kept P18's rounds F4 and F5 and release 1.0 P17's three rounds, both in
the history at their commits), and
``TOP_ECO_CHANGES=`` leaves it out::

    make handoff TILE_ECO_CHANGES=eco/jg_tile.changes

The committed list names cells of the recovered database that it was
written on. Before it changes a cell, the top's ECO stage checks that its
input is that database (``flow/scripts/eco_guard.tcl``): the SHA-256 of
every instance's name, master, origin and orientation, sorted, must equal
the digest in ``flow/top/eco.database``, which ``make top-eco-digest``
writes on the build whose lists are committed. On another database the
stage stops with FLW-0814 and changes nothing; its lists must then be
written on that build (``make top-eco-list``, in rounds) and the digest
with them.

The final stage extracts again and gives the same netlist, SPEF and timing
as the ECO's own views. ``ECO_CHANGES`` alone serves only ``tile-eco`` and
``top-eco``.

Known limits
------------

Both levels sign off on P19 G6, the layout of this revision: the tile with
28 checks passed and the macro with 30, and so they do in its release build
R10 (release 1.2), with the release bars on both levels. Release 1.1 signed
off in the release build R9 (see `Releases <../runs/release.rst>`_). The sign-off's timing figures of the macro,
which are estimates on the SRAMs' typical view (see the first of the other
limits below):

=======================  ==============================================  ==============================================  =========
item                     P19 G6, sign-off                                release 1.1, sign-off                           limit
=======================  ==============================================  ==============================================  =========
setup, func SS           +2.5 ps (``r_ready`` into ``r_data[5]``)        +12.1 ps (``scan_in[12]`` into ``u_tile3``)     0
hold, FF (both modes)    +6.7 ps (scan input of ``r_data[11]``)          +5.2 ps (``issue_weight[848]``)                 0
port skew, ``clk`` SS    49.7 ps (``beat[150]``)                         under 50 ps (sign-off's ``clocks``)             50 ps
slew                     met at every mode and corner                    met at every mode and corner                    320 ps
=======================  ==============================================  ==============================================  =========

On P19 G6 setup at SS has 2.5 ps in hand, and the port skew of ``clk``
0.3 ps: the ``r_ready`` port budget and the port skew limit pull the
result collector's east clock in opposite directions. A change of layout
needs the closure's ECO lists again (see ECOs above).

Other limits of the delivery:

- The SRAMs have a typical Liberty view only, taken with a 10% derate at
  every corner, and no layout. The top's power, drop and timing figures rest
  on that view and are estimates, because many of the top's near-critical
  paths start or end at an SRAM pin.
- The hand-off port delays are measured at SS. Port hold at FF must be
  judged with arrivals measured at FF.
- Flat timing across both levels (``make flat-timing``) on P19 G6 is met
  at SS and FF in both modes: func SS setup +11.7 ps, func FF hold
  +8.0 ps, shift SS hold +18.7 ps, shift FF hold +5.0 ps, all estimates on
  the SRAMs' typical view. A tile's scan-out into a top flop's SI pin read
  4 to 6 ps worse flat than through the tile's view on P14; the ECO lists
  give such pins 14 ps of margin.
- The top's flow repeats exactly from one build to the next only at the
  fixed thread counts (4 a stage, 8 for detailed routing and the ECO).
  The committed ``flow/top/eco.changes`` names cells of the recovered
  database that it was written on; on any other database the ECO stage
  stops with FLW-0814 before a change. A change to the RTL, the
  constraints or the flow before the ECO therefore needs the lists written
  again on the new build (``make top-eco-list``, in rounds) with their
  digest (``make top-eco-digest``).
- The top is 89.50% RVT, 7.71% LVT and 2.79% SLVT on P19 G6's final
  database (the tile 100% RVT), with setup and hold met at sign-off.
- The top holds 2,171 hold cells on P19 G6 (1,778 from the flow's repair,
  393 from the ECO lists), against the clock tree's goal of a few hundred.
  The tree is balanced on placement parasitics; how far P19's routed
  groups lie from that balance was not measured (see Clocks above).
