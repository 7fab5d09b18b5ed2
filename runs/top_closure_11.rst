Top closure, eleventh pass: what the hold cells answer to (S6, S7, R9)
======================================================================

P18 F5 (`Top closure, tenth pass <top_closure_10.rst>`_) signed off with
1,594 hold cells at the top, 1,241 from the flow and 353 from the ECO
lists, on 1,433 pins: 565 input buffers of ports, 458 register pins and 410
pins of other gates. This pass measures how many of them the clock tree
asks for before and after routing, tries the tile pins on lines of their
own (S6a), the tile's tree of SLVT buffers (S6b) and the balance on global
routes (S7), and builds the head from an empty folder (R9).

What the tree asks for before routing
-------------------------------------

Each of these sessions read one of P18's databases with every hold cell
taken out (``remove_buffers``), on placement parasitics, with the func SDC
at one corner, and counted the endpoints whose hold slack lay under a
limit; the derates were then scaled. On the tree stage's database
(``6_hold.odb``, 878 cells taken out), the mean ``clk`` arrival read
515.4 ps at SS and 307.1 ps at FF:

==================================  ================  ================
hold slack under 0 ps               FF: ports / regs  SS: ports / regs
==================================  ================  ================
5% derates (the specification's)    561 / 120         544 / 1
4%                                  561 / 59          532 / 0
3%                                  561 / 12          516 / 0
2%                                  549 / 0           447 / 0
none                                375 / 0           246 / 0
none, and no hold uncertainty       31 / 0            11 / 0
==================================  ================  ================

At FF with the 5% derates, 770 endpoints lay under 4 ps (565 behind ports,
205 at registers) and 940 under 8 ps (566 and 374). On the global-route
hold stage's database (``7_hold.odb``, 1,241 cells taken out) the same
session read 689 under 0 ps (561 and 128), 781 under 4 ps and 932 under
8 ps. No path from a tile's view needed a cell in any of them.

So on the estimate that the tree was built and balanced on, the registers
ask for a cell on about 200 endpoints at FF, and only through the derates:
with 2% or less, none. The ports ask for one on every load bit, as the
tenth pass found. Yet the flow's repair and the ECO put cells on 868 pins
that are not port buffers.

The tree once routed
--------------------

A session a corner measured the mean clock arrival of the registers below
each clock gate and register root, and each macro's clock pin (a tile's
with its own insertion delay added, 229.2 ps at SS and 121.0 ps at FF),
three times: on the tree stage's database with placement parasitics, on
the global-route hold stage's with global-route parasitics, and on F5's
final database with its SPEF.

=======================================  =====  ======  ======  ======  ======  ======  ======
group (registers below it, or a tile)    sinks  SS      SS      SS      FF      FF      FF
                                                tree    groute  routed  tree    groute  routed
=======================================  =====  ======  ======  ======  ======  ======  ======
``u_axil_regs.u_write_gate``             43     521.8   540.1   462.4   299.7   311.5   270.6
``u_clock_divider.u_cfg_clock_gate``     156    517.2   534.6   458.4   296.9   308.3   267.9
``clkroot_registers_south``              176    510.9   526.9   480.5   310.2   321.5   292.9
``u_tile4`` (pin + 229.2 / 121.0)        1      509.2   515.8   482.2   288.1   293.2   272.6
``u_zero_detect.g_entry[0]``             280    516.9   535.3   498.2   301.6   313.8   291.6
``u_weight_loader.u_data_gate``          256    515.0   536.3   515.9   303.5   317.9   311.0
``u_distribute.u_bend_gate``             1,090  512.2   549.4   520.3   306.9   333.3   319.7
``clkroot_registers_east``               405    511.1   574.9   534.2   307.8   357.8   331.7
``u_tile0`` (pin + 229.2 / 121.0)        1      515.3   560.7   537.0   293.9   330.4   317.8
``u_distribute.g_pair[0]``               322    515.8   581.1   549.2   304.1   356.0   338.4
=======================================  =====  ======  ======  ======  ======  ======  ======

Over all 35 groups (the six SRAMs, which join 80 ps early on purpose, left
out), the spread of the means was 18.7 ps at SS on the tree stage's
estimate, which the balance had set, and 98.2 ps once routed; at FF 39.7
and 76.5 ps. The routed arrival less the tree stage's estimate ran from
-59.4 to +33.4 ps at SS (standard deviation 28.1 ps). The global routes'
estimate read every group later than it routed, by 16.4 to 77.7 ps at SS,
but its error varied less (standard deviation 18.8 ps at SS, 11.0 ps at
FF, against 28.1 and 19.5 ps for the placement estimate): it sees the east
arm late, as routed.

Two causes were read net by net in sessions on F5's final database:

- The register tree of the east arm and the east hub's nets routed longer
  than their estimate: the wire capacitance of
  ``clknet_2_1__leaf_clk_registers_east`` read 51.3 fF extracted against
  23.1 fF estimated, the east hub's net 34.0 against 23.4 fF. Those wires
  run in the 10 um channels between the tile rows, where the tiles' buses
  are routed too. Summed by kind over the 1,173 clock nets, the estimate
  lay 2 to 18% above the extraction (the 12 trunk nets 208.2 against
  191.4 fF), so the error is in where the wires go, not in their
  capacitance a micron.
- The ``cfg_clk`` gate, an ``ICGx1``, drives its tree's root over a long
  wire: estimated at 13.2 fF and 201 ps of slew, its output reached the
  registers 28 ps later than once routed (9.0 fF, 140 ps), and the five
  ``cfg_clk`` gates below it followed.

So the tree is balanced on an estimate that the routes leave by up to
60 ps a group. The hold cells that the global-route stages (363) and the
ECO (353) add come after the groups have moved apart; which of them a
balanced routed tree would spare was not traced path by path.

Trials on global routes (S6a, S6b, S7)
--------------------------------------

Each ran in a copy of P18's build folder at commit 1bbfde7 with the change
named, none committed, and is counted as in the tenth pass: hold cells
by stage, added up.

=========================================  =====  =======  =======  =======  ===============
run                                        tree   tree FF  groute   groute   setup at SS,
                                           SS                SS       FF       WNS / TNS
=========================================  =====  =======  =======  =======  ===============
P18                                        571    878      969      1,241    -9.4 / -98.3
S6a, the tiles on lines of their own       566    766      1,004    1,729    -117.9 / -1,990
S6b, the tile's tree of SLVT buffers       571    887      995      1,353    -22.3 / -53.8
S7, the balance on global routes           571    878      969      1,173    -30.9 / -99.9
=========================================  =====  =======  =======  =======  ===============

The setup column is one session a run on the global-route hold stage's
database, at SS with the func SDC, on global-route parasitics (ps).

- S6a: the tiles set the tree's target (the east arm's four tiles joined
  last, at 515.9 ps at SS with their 229.2 ps inside), so the tiles left
  the hubs for two lines of ``BUFx16f`` every 60 um from the root buffer,
  one to each arm's channel. The east tiles then arrived at 505.0 ps, 11 ps
  earlier: the line's stages took 27 to 33 ps each, about 0.45 ps a micron
  at SS, and the path to the east arm is some 310 um, so the lines gained
  little on the shared trunk. On global routes the count rose to 1,729 and
  the FF hold stage left -49.1 ps, with setup at -117.9 ps; why was not
  traced.
- S6b: the tile built again from its placement with the tree of S5's SLVT
  buffers, through its final stage and views (its mean ``clk`` arrival at
  the registers 167.6 ps at SS against 229.2 ps, 101.2 against 121.0 ps at
  FF), and the top from its floorplan on those views. The tree's target fell
  from 515.9 to 449.5 ps at SS, 66 ps, and setup after the tree was better
  (-102.9 ps, TNS -881.8, against -109.6 and -2,555.3, the tree stage's
  report), but the count on global routes rose to 1,353, the port cells
  stayed (566), and the FF hold stage left -30.1 ps. A shorter insertion delay alone does not bring the
  count down on this tree.
- S7: the balance after the hold repair (``flow/top/balance.tcl``) measured
  the held pins on global-route parasitics, routing the edited nets again
  after each round, in place of the placement estimate. The target rose to
  567.8 ps on that estimate, with the east arm's tiles last, and the held
  pins ended within 559.4 to 576.5 ps of it. The global-route FF hold stage
  then added 204 cells (P18 272): 1,173 in all, the only trial under
  P18's count, for 21 ps of setup on global routes.

S7 was the only trial under P18's count, so it was routed in detail
(``8_route`` 4,972 s on eight threads beside R9's sign-off, no violation)
and recovered, and the ECO's lists were written on it (``make -j4
top-eco-list``, with the committed flat-timing list of F4) as round F4
wrote them on P18. The groups' mean arrivals on the routed SPEF, the SRAMs
left out as before:

=====================================  ==============  ==============
on the recovered database              P18             S7
=====================================  ==============  ==============
groups' spread at SS / FF              97.2 / 75.8 ps  74.5 / 73.3 ps
standard deviation at SS / FF          27.9 / 23.7 ps  20.5 / 20.1 ps
setup at SS, routed (stage report)     -59.9 ps        -41.2 ps
hold at SS, routed (stage report)      -20.2 ps        -14.1 ps
flow hold cells                        1,241           1,173
ECO lists' first round: hold cells     305 on 300      349 on 329
                                       pins (122 on    pins (48 on
                                       F2's flat-      F4's flat-
                                       timing pins)    timing pins)
ECO lists' first round: Vt swaps       1,121           1,043
flow and first-round hold cells        1,546           1,522
=====================================  ==============  ==============

The balance on global routes narrowed the routed spread at SS by a
quarter and left FF nearly as it was: on S7 the global routes' estimate
still read the groups 8.7 to 81.8 ps later than they routed at SS
(standard deviation 21.1 ps), the ``cfg_clk`` gates again the farthest
(the ``axil`` gates 484.7 ps routed, the loader's gate 559.2 ps). Its ECO
lists then asked for more cells than P18's, and the sum after the first
round, 1,522 against 1,546, is within what a second round moves. S7 is not
taken: the count stays where it was, and the balance would cost a new ECO
list and sign-off for no gain that these figures show.

The head from an empty build folder (R9)
----------------------------------------

R9 built commit 5af25c1 from an empty build folder and wrote P18's routed
and recovered top databases byte for byte, and F5's final database and GDS;
both levels signed off, recorded, the release bars passed on both, and the
own checks and the hand-off check passed. It is release 1.1; see `Releases
<release.rst>`_. Its hold cells are F5's: 1,594.

Where the count stands
----------------------

==========================================  ======
hold cells at the top, release 1.1 (R9)     count
==========================================  ======
ahead of the input buffers of ports         565 pins, 576 cells
at register pins                            458 pins
at other gates' pins                        410 pins
all                                         1,594 cells on 1,433 pins
==========================================  ======

The ports' share is the floor of the tenth pass. The rest, about a
thousand cells, is several times what the tree's own estimate asks for
(about 200 register endpoints at FF under 4 ps); the measurements above put
it on the groups that routing moves apart. The balance read on global
routes (S7) narrowed the routed spread but not the count. The two places
where the estimate and the routes part most are the ``cfg_clk`` gate, an
``ICGx1`` driving a long wire, and the clock wires in the east arm's
channels; a tree whose routed balance follows its estimate there is the
next step. None of the trials reached the hundreds.

Not checked
-----------

- S6a and S6b ran to the global-route hold stage only, and S7 to its ECO
  lists' first round; none is committed, and S7's ECO was not applied.
- The placement-estimate counts of the first section take every hold cell
  out with ``remove_buffers`` and time the rest on placement parasitics;
  they were not repeated on routed parasitics, which a database without
  its hold cells does not have.
- Which of the 1,594 cells a tree balanced as routed would spare was not
  traced path by path.
- The group arrivals of the global-route estimate were measured on P18's
  global-route hold stage database after routing it again incrementally in
  the session; the stage's own report may differ by the incremental
  routes.
