Top closure, twelfth pass: the groups timed as they route, and skew targets (S8, S9)
====================================================================================

Release 1.1 (run R9, P18's databases) signed off with 1,594 hold cells at
the top. The eleventh pass (`Top closure, eleventh pass
<top_closure_11.rst>`_) found that its clock groups route -59 to +34 ps at
SS from the placement estimate that the balance sets them on. This pass
measures what the routed design asks for with its hold cells taken out of
the timing, balances the groups as they will route (S8), and finds that the
count comes from a few register-to-register steps and the load ports, which
skew targets answer (S9).

What the routed design asks for
-------------------------------

Each session below read a routed database and its SPEF (the SPEF ahead of
the SDC, as sign-off reads them), set the delay of every arc of every hold
cell to 0 ps (``sta::set_arc_delay``; the cells' pins and wires stay), and
counted the endpoints under a hold slack at FF. The shift session's SDC
(``build/jacamar_gemm/eco/shift_session.sdc``, as the ECO lists read it)
times the scan inputs and the functional paths together.

=========================================  ======  ======  ======
endpoints under the slack, FF, shift SDC   0 ps    4 ps    8 ps
=========================================  ======  ======  ======
P18 / R9 final database (1,594 cells)      1,042   1,152   1,243
  behind input ports                       563     567     568
  scan inputs                              115     129     154
  other register pins                      364     456     521
S8 recovered database (1,069 cells)        1,052   1,150   1,314
=========================================  ======  ======  ======

So on P18's tree no repair could have come near the hundreds: about 1,150
endpoints ask for a cell at the lists' margins. A first session of this
kind read the SDC ahead of the SPEF and counted 48 port endpoints on S8;
with the order fixed it counted 566, as above.

The routing offsets repeat
--------------------------

The eleventh pass measured each group's mean arrival on the placement
estimate of the global-route hold stage's database and on the routed SPEF.
The same was measured on S7's build, whose balance differed. Across the 41
groups and macros the routed less estimated arrival had a standard
deviation of 27.2 ps at SS and 18.8 ps at FF, but it differed between the
two builds by 4.3 and 3.6 ps (standard deviation): the east arm's channel
wires and the ``cfg_clk`` gate's wire route the same way in both.

S8: the balance and the repair on the routed arrivals
-----------------------------------------------------

``make top-clock-allowance`` (``flow/top/clock_allowance.tcl`` and
``flow/top/clock_allowance.py``) writes, for each held pin, its group's
routed arrival less the placement estimate, at SS and FF, into
``flow/top/clock_allowance.txt``; the committed file was written on P18's
build (R9's databases), from -63.5 ps (the ``cfg_clk`` gate) to
+31.2 ps (the first pair gate) at SS. With ``TOP_CLOCK_ALLOWANCE`` naming
it, the balance counts each group's allowance in its arrival, and the
repair sessions on the placement estimate (the tree stage at SS, the hold
stages at FF, the global-route hold stage too) time the wire into each held
pin with its allowance added and read the SDC again, so that the port
budgets take their reference register as routed. An unreadable line or a
held pin without an allowance stops the stage (FLW-0766, FLW-0763; both
seen on bad files, and FLW-0763 on the first S8 run, whose parser dropped
the backslashes of bracketed names).

S8 ran from P18's placement with the allowance (the commit's files with
``TOP_CLOCK_ALLOWANCE=flow/top/clock_allowance.txt``):

=====================================  ==========  ==========
                                       P18         S8
=====================================  ==========  ==========
tree target at SS                      515.9 ps    538.4 ps
hold cells: tree stage                 571         565
hold cells: tree hold stage (FF)       878         1,016
hold cells: global route               969         1,046
hold cells: global-route hold stage    1,241       1,069
setup at SS, global routes             -9.4 ps     -34.1 ps
setup at SS, routed (stage report)     -59.9 ps    -7.7 ps
hold at SS, routed (stage report)      -20.2 ps    -5.4 ps
detailed routing                       0 markers   0 markers (3,348 s)
ECO lists, first round: hold cells     305         424 (412 pins)
flow cells and first-round cells       1,546       1,493
=====================================  ==========  ==========

Routed, the groups (30, the SRAMs left out) lay where the annotated
estimate had put them to within 6.7 ps at SS and 5.6 ps at FF (standard
deviation; the routed arrivals 4.7 and 3.4 ps earlier on average), and
their spread fell from P18's 89.9 to 33.6 ps at SS and from 70.0 to
39.7 ps at FF. At FF the spread is the corners': the balance is set at SS,
and groups behind long wires (the pair gates, 334 to 338 ps) scale less
from SS to FF than groups behind delay cells and the tiles' own trees (the
south tiles, 298 ps). Yet the routed need above did not move: the spread of
the group means was not what asked for the cells.

Where the register cells go
---------------------------

On S8's recovered database with its hold cells timed as 0 ps, the register
endpoints under 4 ps at FF fell into a few launch and capture groups:

=========================================================  =========
launch group -> capture group                              endpoints
=========================================================  =========
``u_bank_xbar.g_slot[0..3]`` weight gates -> bend gate     320
``u_bank_xbar.u_slot_gate`` -> bend gate                   46
bend gate -> ``u_distribute.g_pair[3]`` / ``g_pair[0]``    52 / 23
scan hops within and between groups                        136
input ports -> ``u_act_loader`` / ``u_weight_loader``      256 / 256
input ports -> ``u_axil_regs`` write and read gates        52
=========================================================  =========

The crossbar's weight registers feed the bend registers with no logic
between, and the bend registers feed the pair registers. At FF the worst of
these steps lay at -22.3 ps (slot gate to bend) and -21.5 ps (bend to the
first pair), while their setup slack at SS was more than 460 and 230 ps.
The load ports' minimum budget is 0 ps against the registers' mean clock
arrival, and the loaders' registers sit at the mean, so each load bit is
short by the derates' share of the insertion delay.

Skew targets, timed on S8's routed database
-------------------------------------------

A session added a delay to the wire into chosen held pins (the SS figure,
and 0.55 of it at FF, about what a delay cell gives), with the hold cells
timed as 0 ps, and counted again; the setup column is the func SDC at SS
on the same database before any ECO:

===============================================================  ====================  ==========
extra delay at SS (ps): slots, slot gate, pairs, act / weight     FF, under 4 ps        SS setup,
loader, activation SRAMs                                          (ports / SI / regs)   worst (ps)
===============================================================  ====================  ==========
none                                                             1,150 (569/136/445)   -13.0
+25, +25, 0, 0 / 0, 0                                            1,020 (569/138/313)   -18.0
+60, +15, -20, 0 / 0, 0                                          767 (569/137/61)      -20.2
+60, +15, -20, -55 / -55, 0                                      460 (127/140/193)     -24.8
+60, +15, -20, -55 / -55, -55                                    329 (127/140/62)      -24.8
+50, +15, -20, -75 / -55, -75 (``flow/top/clock_skew.txt``)      287 (86/138/63)       -18.0
===============================================================  ====================  ==========

With the loaders early, the activation loader's writes into its SRAMs fell
short (131 endpoints) until the SRAMs went early with it; the weight loader
at -70 ps left 25 of its banks' pins short, so it stays at -55 ps. The
register file's gates sit below the ``cfg_clk`` gate and are no held pins,
so no target reaches their 52 port endpoints. The setup misses before the ECO are a
scan output behind a weight slot (-18.0 ps) and the ``r_ready`` paths that
the ECO's setup list takes every round.

``flow/top/clock_skew.txt`` holds the last row with its reasons, and with
``TOP_CLOCK_SKEW`` naming it the balance sets each held pin that much later
(earlier where negative). A line that does not parse or a pattern that
matches no held pin stops the stage (FLW-0769, FLW-0770, both seen on bad
files).

S9: the skew targets built
--------------------------

S9 ran from P18's placement with both files (``TOP_CLOCK_ALLOWANCE`` and
``TOP_CLOCK_SKEW`` set). Its first try repaired hold on the global routes at
SS as every top build had: that stage, which reads the groups up to 78 ps
late and without their allowance, put 814 cells on 361 endpoints (256 of
them behind the load ports whose routed hold the targets had met), against
S8's 30. With the allowance set, the global-route stage now leaves hold to
the stages that time the groups as they route (``TOP_GROUTE_HOLD``), and S9
was run again from that stage. The balance set every held pin within a
cell of its target (532.1 to 546.8 ps at SS, the target 538.1 ps, offsets
counted).

=====================================  ==========  ==========  ==========
                                       P18         S8          S9
=====================================  ==========  ==========  ==========
hold cells: tree stage                 571         565         231
hold cells: tree hold stage (FF)       878         1,016       497
hold cells: global route               969         1,046       497
hold cells: global-route hold stage    1,241       1,069       503
detailed routing                       0 markers   0 markers   0 markers (3,614 s)
setup at SS, routed (stage report)     -59.9 ps    -7.7 ps     -53.6 ps
hold at SS, routed (stage report)      -20.2 ps    -5.4 ps     -105.9 ps
ECO lists, first round: hold cells     305         424         749 (383 pins)
flow cells and first-round cells       1,546       1,493       1,252
routed need, FF, under 4 ps            1,152       1,150       504
=====================================  ==========  ==========  ==========

The last row is the count of the first section on each routed database
(S9: 416 under 0 ps, 504 under 4 ps, 642 under 8 ps; at 4 ps 91 behind
ports, 140 scan inputs, 273 other register pins): the skew targets cut what
the routed design asks for to less than half. But S9's groups did not route
where the allowance put them. Against S8, the east arm routed 35 to 45 ps
later at SS (the four east tiles, which have no delay cells, +42 ps; the
east register root +39 ps; the first two pair gates +49 and +24 ps), and the
fourth weight slot +90 ps against its +50 ps target. The pre-route repair,
which had timed the groups at their targets, therefore left real misses and
padded none of them: at FF into the first pair's registers (-103.9 ps, from
the bend registers, now 23 ps earlier than that pair at FF) and at SS into
the fourth slot's weight registers (-105.9 ps). The first ECO lists ask for
749 cells on 383 pins, two a pin, and the setup list's four passes of swaps
bring every endpoint over 15 ps from -81.6 ps. Why the east arm's clock
routed later in S9 than in S8 and P18 was not traced.

Where this leaves the count
---------------------------

No signed-off build has moved: release 1.1 keeps 1,594 hold cells. The
routed need of release 1.1's tree, about 1,150 endpoints, came from two
register-to-register steps of the weight path and from the load ports
clocked at the registers' mean, not from the spread of the group means.
Skew targets on those groups, built (S9), halved the routed need to 504
endpoints and put 1,252 cells in the flow and the first ECO lists against
P18's 1,546; the rest of the gap lies in the east arm's clock routing
later in S9 than the allowance measured on P18. A count in the hundreds
needs that routing held to the allowance, or the allowance measured again
on S9's own routes (``make top-clock-allowance``), and then the ECO rounds
and sign-off of such a build.

Not checked
-----------

- S8 and S9 are trials: the commit keeps both settings off
  (``TOP_CLOCK_ALLOWANCE`` and ``TOP_CLOCK_SKEW`` empty), so that it still
  builds release 1.1. With both off, run X9 wrote the tree and tree hold
  stages' databases from P18's placement byte for byte, and the global-route
  hold stage's database with the same DEF as P18's and R9's (``write_def``,
  MD5 da581eca9b...); its database file differs from both, as P18's, R8's
  and R9's differ from each other at that stage while their routed
  databases are equal. X9 did not route: that the commit still writes R9's
  routed database and GDS rests on this and on the detailed router's input
  being the same design.
- S8's first ECO round was applied: 1,493 hold cells in all, no routing
  marker, setup -23.5 ps and hold +19.3 ps at SS in the stage's own report
  (its first detailed routing stopped on a pin without access point,
  DRT-1231, and the stage's second run with that net passed in 2,844 s).
  Its hold at FF after the round, a second round and a sign-off of S8 were
  not run; nor any ECO round or sign-off of S9, whose first lists were
  written and not applied.
- The stage reports' routed figures (setup and SS hold) come from the
  stage's session, which reads the SDC ahead of the parasitics; the ECO
  lists' sessions read them in sign-off's order.
- The skew table times each extra delay as a wire's delay at both corners
  (0.55 of the SS figure at FF); delay cells carry the 5% derates too, and
  their FF share was not measured cell by cell.
- FLW-0767 (a held pin whose wire the allowance did not reach) was not seen
  to fail.
- The balance is set at SS alone; a balance that weighs FF as well was not
  tried.
