Runs
====

Each row is one flow run that decided something. Timing is at SS, setup
against 1,000 ps with 30 ps of uncertainty and 5% derates, hold at FF with
8 ps; before the clock tree the clocks are ideal. Area is standard-cell area
at the last stage reached. The commit is the one whose files the run used.
P1 and P2 ran the RTL of the named commit with the flow scripts before they
landed in b150543. The rows from T3 on report the flow's own figures, and
the sign-off figures of a routed level are in its record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - T1
     - ab24554
     - jg_tile
     - synthesis, C = 4 and C = 3
     - 
     - 
     - 
     - 
     - 
     - 
     - `Tile sizing <tile_sizing.rst>`_
   * - T2
     - b150543
     - jg_tile
     - detailed placement
     - +57.7
     - 0
     - +1.7
     - 
     - 
     - 2,109
     - `Tile placement <tile_place.rst>`_
   * - P1
     - 966e5ab (RTL)
     - jacamar_gemm
     - detailed placement
     - -75 (before a placement hold), -1.2 (with it)
     - 
     - +2.2
     - 
     - 
     - 
     - `Top placement and the pass counter <top_place.rst>`_
   * - P2
     - ab24554 (RTL)
     - jacamar_gemm
     - detailed placement
     - -64.1
     - -627.6
     - +2.0
     - 
     - 
     - 
     - `Top placement and the pass counter <top_place.rst>`_
   * - P3
     - b150543
     - jacamar_gemm
     - detailed placement
     - -32.9
     - -95.3
     - +3.2
     - 
     - 
     - 3,893
     - `Top placement and the pass counter <top_place.rst>`_
   * - C1
     - b150543
     - jg_tile
     - floorplan check on a damaged database
     - 
     - 
     - 
     - 
     - 
     - 
     - `Floorplan check <floorplan_check.rst>`_
   * - T3
     - f68b012, rebuilt at d79848b
     - jg_tile
     - GDS, sign-off
     - +26.1
     - 0
     - +4.7 (+4.9 sign-off)
     - 0
     - 0
     - 2,216
     - `Tile to GDS <tile_route.rst>`_
   * - P4
     - f68b012 (flow before it landed)
     - jacamar_gemm
     - clock tree, stopped
     - -385
     - 
     - 
     - 
     - 
     - 
     - `Top scan stitch and clock hook-up <top_stitch.rst>`_
   * - P5
     - f68b012 (flow before it landed)
     - jacamar_gemm
     - clock tree, stopped
     - -420
     - 
     - 
     - 
     - 
     - 
     - `Top scan stitch and clock hook-up <top_stitch.rst>`_
   * - P6
     - 85386c1
     - jacamar_gemm
     - clock tree, stopped
     - -360
     - 
     - 
     - 
     - 
     - 
     - `Top scan stitch and clock hook-up <top_stitch.rst>`_

   * - P7
     - f28b2a0
     - jacamar_gemm
     - global routing, stopped on a fault
     - -14.6 (groute)
     - 
     - -112.8 (SS)
     - 0
     - 
     - 
     - `Top to GDS, first pass <top_route.rst>`_
   * - P8
     - 962b0e5
     - jacamar_gemm
     - GDS, sign-off
     - -39.4 (route), -551 (sign-off)
     - -1,322.6 (route)
     - -160 (SS and TT, sign-off)
     - 0
     - 2
     - 4,925
     - `Top to GDS, first pass <top_route.rst>`_
   * - H1
     - 274493e (hand-off step before it landed)
     - jacamar_gemm and jg_tile
     - hand-off views and their standalone check
     - -551.0 (func, standalone)
     - 
     - -159.6 (SS, standalone)
     - 
     - 
     - 
     - `Hand-off views standing alone <handoff_views.rst>`_
   * - E1
     - 274493e with the ECO stage before it landed
     - jg_tile
     - ECO on the routed tile: two Vt swaps, a resize, a hold buffer
     - +29.4 (+26.1 before)
     - 0
     - +5.5 (+4.7 FF alone)
     - 
     - 0
     - 2,216
     - `ECO on the routed tile <eco_tile.rst>`_
   * - E2
     - 274493e with the ECO stage before it landed
     - jg_tile
     - ECO on E1: remove, add and two buffers
     - +28.8
     - 0
     - +5.1 (+4.8 FF alone)
     - 
     - 0
     - 2,216
     - `ECO on the routed tile <eco_tile.rst>`_
   * - G1
     - 274493e with the grid change
     - jacamar_gemm
     - power grid, DRC of the grid alone
     - 
     - 
     - 
     - 
     - 0 judged (M4 to M9)
     - 
     - `Top grid via stacks <top_pdn_stacks.rst>`_
   * - T4
     - 6d1f275
     - jg_tile
     - T3's layout, GDS written without dates, sign-off
     - see record
     - 
     - 
     - 
     - 0
     - 
     - ``runs/signoff.csv`` (SIGNOFF PASS, 28 checks)
   * - P9
     - c8d8e2d
     - jacamar_gemm
     - GDS, sign-off
     - -93.7 (sign-off)
     - 
     - -20.0 (FF), -33.7 (shift, sign-off)
     - 0
     - 956
     - 
     - `Top closure, second pass <top_closure.rst>`_
   * - P10
     - f92a4cd
     - jacamar_gemm
     - ECO of 108 clock delay cells on P9, sign-off
     - -137.0 (sign-off)
     - 
     - -86.9 (sign-off)
     - 
     - 956
     - 
     - `Top closure, second pass <top_closure.rst>`_
   * - P11
     - 8459e96
     - jacamar_gemm
     - GDS, sign-off
     - -275.2 (sign-off)
     - 
     - -17.6 (FF), -27.2 (shift FF, sign-off)
     - 0
     - 0
     - 4,878
     - `Top closure, third pass <top_closure_3.rst>`_
   * - H2
     - 8b3d54d
     - jacamar_gemm and jg_tile
     - hand-off SDCs of P11 and T4, standalone check at SS
     - -275.2 (top func, standalone)
     - 
     - -2.0 (top shift, SS, standalone)
     - 
     - 
     - 
     - `Hand-off views standing alone <handoff_views.rst>`_
   * - P12
     - 5de5d31
     - jacamar_gemm
     - detailed routing, stopped
     - -2.7 (global route)
     - 
     - -20.7
     - 0
     - 
     - 
     - `Top closure, fourth pass <top_closure_4.rst>`_
   * - P13
     - 25b1443
     - jacamar_gemm
     - GDS, sign-off
     - -72.5 (sign-off)
     - 
     - -17.6 (func FF), -36.2 (shift FF, sign-off)
     - 0
     - 0
     - 
     - `Top closure, fourth pass <top_closure_4.rst>`_
   * - P14
     - f283688, 9831c21 from global route on
     - jg_tile and jacamar_gemm, clean build
     - tile: GDS and sign-off (SIGNOFF PASS, recorded, same layout as T4); top: recovered routed database, first ECO round started
     - -48.0 (top, after recovery)
     - -9,132.7
     - -9.1 (top, global route)
     - 0
     - 0
     - 
     - `Top closure, fourth pass <top_closure_4.rst>`_
   * - P14 E2
     - b5a9edc
     - jacamar_gemm, ECO round 2 of P14
     - GDS, sign-off (28 checks passed; slew open)
     - +5.1 (sign-off, func SS)
     - 0
     - +3.8 (sign-off)
     - 
     - 0
     - 4,866.3
     - `Top closure, fifth pass <top_closure_5.rst>`_
   * - P14 E3
     - a1c6faa
     - jacamar_gemm, ECO round 3 of P14
     - GDS, sign-off's timing checks (slew met; stopped after them)
     - -10.5 (sign-off, func SS, 3 endpoints)
     - -19.9
     - 
     - 
     - 0
     - 
     - `Top closure, fifth pass <top_closure_5.rst>`_
   * - P14 E4
     - 701e9d4
     - jacamar_gemm, ECO round 4 of P14
     - GDS, sign-off (SIGNOFF PASS, recorded)
     - +5.8 (sign-off, func SS)
     - 0
     - +4.0 (sign-off)
     - 
     - 0
     - 4,868.8
     - `Top closure, fifth pass <top_closure_5.rst>`_
   * - P14 E5
     - 243f393
     - jacamar_gemm, ECO round 5 of P14
     - GDS, sign-off (SIGNOFF PASS, recorded); flat timing met
     - +5.5 (sign-off, func SS)
     - 0
     - +3.3 (sign-off)
     - 
     - 0
     - 4,868.8
     - `Top closure, sixth pass <top_closure_6.rst>`_
   * - P15
     - 243f393, b25c6e3 from the top's tree stage on
     - jg_tile and jacamar_gemm, clean build
     - tile: GDS and sign-off (SIGNOFF PASS, same layout as T4); top: stopped in detailed routing, diverged from P14 at the tree stage
     - -0.6 (top, global route)
     - 
     - -11.3 (top, global route, SS)
     - 
     - 
     - 
     - `Top closure, sixth pass <top_closure_6.rst>`_
   * - P16
     - 5ab4693
     - jg_tile and jacamar_gemm, clean build
     - tile: GDS (same layout as T4); top: stopped after the tree stage, diverged from P14 at placement
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, sixth pass <top_closure_6.rst>`_
   * - P17, P17b
     - 0d3b8a0 (flow of caf5692)
     - jg_tile and jacamar_gemm, two clean builds
     - tile: T4's layout in both, SIGNOFF PASS in P17; top: the same databases in both builds up to the hold stage on global routes (P17b stopped there); P17 recovered with no routing violation
     - -46.6 (top, recovered, SS)
     - -8,262.9
     - -0.4 (top, recovered, SS)
     - 
     - 0
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - P17 E1
     - 3089320
     - jacamar_gemm, ECO round 1 on P17
     - 2,659 changes; the first detailed route stopped on DRT-1231 and ran again with no violation; sign-off timing alone: setup -39.3 ps (2 endpoints, ``scan_in[13]``), hold -0.8 ps at FF (1 endpoint)
     - -44.4 (flow, SS)
     - -52.1
     - 
     - 
     - 
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - R1
     - 11689f4
     - jg_tile and jacamar_gemm, release candidate from an empty build folder
     - tile and the top up to the tree's hold stage, the same files as P17's; stopped there, as round 1 did not sign off
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - P17 E2
     - 288b70b
     - jacamar_gemm, ECO round 2 on P17 (the whole list of 2,688 lines on the recovered database)
     - first detailed route stopped on DRT-1231 at the same pin as round 1, the run again routed with no violation; sign-off timing alone: setup met (+0.03 ps), hold -1.5 ps at FF (1 endpoint, a path the round did not touch); flat timing the same
     - -4.9 (flow, SS)
     - -4.9
     - +13.3 (flow, SS)
     - 
     - 0
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - R2
     - 288b70b
     - jg_tile and jacamar_gemm, release candidate from an empty build folder
     - tile: SIGNOFF PASS (28 checks, recorded) and ``--release`` SIGNOFF PASS (29); top stopped in detailed routing once round 2 could not sign off
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - P17 E3
     - 4df727c
     - jacamar_gemm, ECO round 3 on P17 (2,891 lines)
     - routed with no violation in one run; sign-off timing alone passes 36 of 36 items (setup +2.4 ps at SS, hold +3.8 ps at FF); flat timing met; full sign-off not run
     - -3.4 (flow, SS)
     - -3.4
     - +16.7 (flow, SS)
     - 
     - 
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - R3
     - 4df727c
     - jg_tile and jacamar_gemm, release candidate from an empty build folder
     - tile: SIGNOFF PASS (28 checks, recorded) and ``--release`` SIGNOFF PASS (29); top in detailed routing when this was written
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, seventh pass <top_closure_7.rst>`_
   * - R4
     - 8f552ba, resumed at 3aa355a
     - jg_tile and jacamar_gemm, clean build from an empty build folder
     - tile: SIGNOFF PASS (28, recorded) and ``--release`` SIGNOFF PASS (29); top routed with no violation, P17's routed and recovered databases byte for byte, ECO in one run; its sign-off at 8f552ba stopped in 16 checks on the missing TT view of the tile (make rule); resumed at 3aa355a, no stage again: top SIGNOFF PASS (30, recorded), own checks pass; ``--release`` SIGNOFF PASS (31)
     - +2.4 (sign-off, SS)
     - 
     - +3.8 (sign-off)
     - 
     - 0
     - 4,898 (top)
     - `Release 1.0 <release.rst>`_
   * - R5
     - 3aa355a
     - jg_tile and jacamar_gemm, release 1.0 from an empty build folder
     - release 1.0: tile SIGNOFF PASS (28, recorded) and ``--release`` SIGNOFF PASS (29); top routed with no violation, the same final database, GDS and netlist as R4, SIGNOFF PASS (30, recorded) and ``--release`` SIGNOFF PASS (31); own checks pass; 3 h 10 min from the empty folder
     - +2.4 (sign-off, SS)
     - 
     - +3.8 (sign-off)
     - 
     - 0
     - 4,898 (top)
     - `Release 1.0 <release.rst>`_
   * - S1
     - 2d3b54a with the first stitch by clock group (not committed)
     - jacamar_gemm, from R5's build folder at placement
     - global route; stopped: ``scan_out[9]`` at -66.6 ps, chains ending away from their scan outputs
     - -66.6 (global routes)
     - -1,531.9
     - 
     - 
     - 
     - 
     - `Top closure, eighth pass <top_closure_8.rst>`_
   * - P18
     - 5063ee5
     - jacamar_gemm, from R5's build folder at placement (tile and earlier stages R5's)
     - recovered database, routed with no violation; 1,241 hold buffers from the flow against R5's 3,136
     - -59.2 (flow, after recovery)
     - -11,814.0
     - -20.2 (SS, flow)
     - 0
     - 0
     - 4,615 (after global routing)
     - `Top closure, eighth pass <top_closure_8.rst>`_
   * - P18 E1
     - 5063ee5's flow, round 1 list (2,779 lines)
     - jacamar_gemm, ECO round 1 on P18
     - final stage; sign-off timing 34 of 36 items
     - +5.2 (sign-off, SS)
     - 
     - -3.3 (sign-off)
     - 
     - 0
     - 
     - `Top closure, eighth pass <top_closure_8.rst>`_
   * - P18 E2
     - 5063ee5
     - jacamar_gemm, ECO round 2 on P18 (2,796 lines)
     - SIGNOFF FAIL, 29 passed; ``electrical``: 2 pins at 338.8 and 337.3 ps (limit 320)
     - +8.7 (sign-off, SS)
     - 
     - +8.0 (sign-off)
     - 
     - 0
     - 
     - `Top closure, eighth pass <top_closure_8.rst>`_
   * - P18 E3
     - 665c457
     - jacamar_gemm, ECO round 3 on P18 (2,800 lines)
     - top SIGNOFF PASS (30 checks, recorded); own checks pass (flat timing, scan flush, Vt mix, clock trees, floorplan, reset check, IR sum); 2,840 hold cells against R5's 4,813
     - +17.9 (sign-off, SS)
     - 
     - +8.0 (sign-off)
     - 
     - 0
     - 4,738 (top)
     - `Top closure, eighth pass <top_closure_8.rst>`_
   * - P18 F1
     - 665c457's flow with the list sessions reading the SPEF first (commit bff6312), round 1 list (1,518 lines)
     - jacamar_gemm, ECO round 1 on P18, lists written again
     - final stage; sign-off timing 34 of 36 items; 329 ECO hold cells against E1's 1,590
     - +11.3 (sign-off, SS)
     - 
     - -3.1 (sign-off)
     - 
     - 0
     - 
     - `Top closure, ninth pass <top_closure_9.rst>`_
   * - P18 F2
     - bff6312
     - jacamar_gemm, ECO round 2 on P18, lists written again (1,535 lines)
     - top SIGNOFF PASS (30 checks, recorded); own flat timing FAIL, hold -3.3 ps at FF on 15 ``w_data`` paths; 1,580 hold cells against P18's 2,840
     - +10.3 (sign-off, SS)
     - 
     - +8.0 (sign-off)
     - 
     - 0
     - 4,646 (top)
     - `Top closure, ninth pass <top_closure_9.rst>`_
   * - P18 F3
     - cc35295
     - jacamar_gemm, ECO round 3 on P18, with the flat timing's hold list (1,679 lines)
     - top SIGNOFF PASS (30 checks, recorded); own checks pass (flat timing, scan flush, Vt mix, clock trees, floorplan, reset check, IR sum), hand-off check passes; 1,717 hold cells
     - +17.7 (sign-off, SS)
     - 
     - +8.0 (sign-off)
     - 
     - 0
     - 4,657 (top)
     - `Top closure, ninth pass <top_closure_9.rst>`_
   * - R7
     - bff6312
     - jg_tile and jacamar_gemm from an empty build folder
     - tile SIGNOFF PASS (28, recorded, ``runs/signoff.csv`` unchanged) and ``--release`` SIGNOFF PASS (29); top databases up to the tree's hold stage equal to P18's byte for byte; stopped in global routing when F2's flat timing failed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, ninth pass <top_closure_9.rst>`_
   * - S2
     - 6587782 with ``-sink_clustering_size 10 -sink_clustering_max_diameter 25`` (not committed)
     - jacamar_gemm, from P18's build folder at the tree stage
     - global route, stopped: 633 and 381 hold buffers at the tree stage (P18 571 and 307)
     - -132.8 (after the tree)
     - -2,782.9
     - 
     - 
     - 
     - 
     - `Top closure, ninth pass <top_closure_9.rst>`_
   * - S3
     - bff6312 with the loaders' gates joined 40 ps early (not committed)
     - jacamar_gemm, from P18's build folder at the tree stage
     - tree stage and FF hold; stopped: loader registers 28 and 30 ps before the mean at SS, still 571 and 295 hold buffers
     - -109.6 (after the tree)
     - -1,937.0
     - 
     - 
     - 
     - 
     - `Top closure, ninth pass <top_closure_9.rst>`_
   * - S4a
     - 7da8133 with ``set_max_fanout 8`` around the tree builder's call (not committed)
     - jacamar_gemm, from P18's build folder at the tree stage
     - global-route hold stage: 609, 854, 1,186 and 1,863 hold cells by stage, added up (P18 571, 878, 969, 1,241); 1,060 clock buffers against 868
     - -63.4 (global routes)
     - -750.6
     - 
     - 
     - 
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - S4b
     - 7da8133 with ``set_max_fanout 6`` around the tree builder's call (not committed)
     - jacamar_gemm, from P18's build folder at the tree stage
     - global-route hold stage: 606, 914, 1,027 and 1,660 hold cells by stage, added up
     - -89.9 (global routes)
     - -119.6
     - 
     - 
     - 
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - S4c
     - 7da8133 with a tree for each group of a net's registers (not committed)
     - jacamar_gemm, from a fresh copy of P18's build folder at the tree stage
     - global-route hold stage: 607, 1,212, 1,374 and 1,968 hold cells by stage, added up; groups' trees of different depths, 274 paths from the crossbar's weights into ``bend_weight`` under 0 ps at FF before repair
     - -12.7 (global routes)
     - -12.7
     - 
     - 
     - 
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - S4d
     - 7da8133 with the loaders' gates joined 20 ps early (S3's change, not committed)
     - jacamar_gemm, from P18's build folder at the tree stage
     - global-route hold stage: 571, 866, 871 and 1,408 hold cells by stage, added up; the first global routing stopped with DPL-0036 (60 um reach), run again with 100 um
     - -55.8 (global routes)
     - -735.5
     - 
     - 
     - 
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - S5
     - 7da8133 with the tile's tree of LVT, then SLVT, buffers (not committed)
     - jg_tile, from P18's placed tile, tree stage only
     - registers' mean clock arrival 201.7 ps (LVT) and 177.8 ps (SLVT) at SS against 244.7 ps (RVT), 113.1 and 105.7 ps at FF against 127.3 ps
     - +24.7 (LVT), +30.2 (SLVT), after the tree
     - 0
     - 
     - 
     - 
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - R8
     - 7da8133
     - jg_tile and jacamar_gemm from an empty build folder
     - tile SIGNOFF PASS (28, recorded, ``runs/signoff.csv`` unchanged) and ``--release`` SIGNOFF PASS (29); top's ``9_recover.odb`` equal to P18's byte for byte, ``ECO GUARD PASS``; then stopped, so that round F5's ECO had the memory
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - P18 F4
     - 7da8133 with the ECO lists' cell ladder (landed in F5's commit)
     - jacamar_gemm, ECO round 1 on P18's recovered database, lists written again (1,495 lines)
     - ``--only slack``: 34 of 36, hold -3.1 ps at FF on 2 endpoints; own flat timing FAIL (-3.1 ps at FF); 1,546 hold cells
     - +11.1 (sign-off, SS)
     - 
     - -3.1 (sign-off)
     - 
     - 0
     - 
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - P18 F5
     - 1bbfde7
     - jacamar_gemm, ECO round 2 on P18's recovered database, with the flat timing's list of F4 (1,552 lines)
     - top SIGNOFF PASS (30 checks, recorded) and ``--release`` SIGNOFF PASS (31); own checks pass (flat timing, scan flush, Vt mix, clock trees, floorplan, reset check, IR sum), hand-off check passes; 1,594 hold cells (1,241 and 353)
     - +12.1 (sign-off, SS)
     - 
     - +5.2 (sign-off)
     - 
     - 0
     - 4,649 (top)
     - `Top closure, tenth pass <top_closure_10.rst>`_
   * - S6a
     - 1bbfde7 with the tiles on lines of ``BUFx16f`` of their own from the root (``TOP_TILE_LINES``, not committed)
     - jacamar_gemm, from P18's build folder at the tree stage
     - global-route hold stage: 566, 766, 1,004 and 1,729 hold cells by stage, added up (P18 571, 878, 969, 1,241); the east tiles 11 ps earlier at SS; FF hold left at -49.1 ps
     - -117.9 (global routes)
     - -1,990.4
     - 
     - 
     - 
     - 
     - `Top closure, eleventh pass <top_closure_11.rst>`_
   * - S6b
     - 1bbfde7 with the tile's tree of SLVT buffers (S5's change, not committed)
     - jg_tile from its placement to its views, then jacamar_gemm from the floorplan
     - tile's mean ``clk`` arrival 167.6 ps at SS (229.2), the top's tree target 449.5 ps (515.9); global-route hold stage: 571, 887, 995 and 1,353 hold cells by stage, added up; FF hold left at -30.1 ps
     - -22.3 (global routes)
     - -53.8
     - 
     - 
     - 
     - 
     - `Top closure, eleventh pass <top_closure_11.rst>`_
   * - S7
     - 1bbfde7 with the balance after hold repair measured on global-route parasitics (not committed)
     - jacamar_gemm, from P18's build folder at the balance stage
     - routed and recovered, ECO lists' first round written (not applied): 1,173 flow hold cells and 349 in the lists (P18 1,241 and 305); the groups' routed spread 74.5 ps at SS against P18's 97.2
     - -30.9 (global routes; P18 -9.4), -41.2 (routed; P18 -59.9)
     - -99.9 (global routes)
     - -14.1 (routed, SS)
     - 
     - 0
     - 
     - `Top closure, eleventh pass <top_closure_11.rst>`_
   * - R9
     - 5af25c1
     - jg_tile and jacamar_gemm from an empty build folder (release 1.1)
     - tile SIGNOFF PASS (28, recorded, ``runs/signoff.csv`` unchanged) and ``--release`` SIGNOFF PASS (29); the top's routed, recovered and final databases and GDS P18's and F5's byte for byte; top SIGNOFF PASS (30, recorded, the row unchanged) and ``--release`` SIGNOFF PASS (31); own checks and hand-off check pass; 1,594 hold cells
     - +12.1 (sign-off, SS)
     - 
     - +5.2 (sign-off)
     - 
     - 0
     - 4,649 (top)
     - `Release 1.1 <release.rst>`_
   * - S8
     - c59ea1b with each group's routing allowance in the balance and in the repair sessions on the placement estimate (``TOP_CLOCK_ALLOWANCE=flow/top/clock_allowance.txt``; the commit that records it keeps it off)
     - jacamar_gemm, from P18's build folder at the tree stage
     - routed and recovered, ECO lists' first round written and applied (1,493 hold cells, no routing marker, setup -23.5 ps and hold +19.3 ps at SS in the stage's report); hold cells by stage 565, 1,016, 1,046 and 1,069 (P18 571, 878, 969, 1,241), 424 in the first round's lists (P18 305); the groups routed within 6.7 ps at SS of where the annotated estimate put them, spread 33.6 ps at SS (P18 89.9)
     - -34.1 (global routes; P18 -9.4), -7.7 (routed; P18 -59.9)
     - -42.0 (global routes)
     - -5.4 (routed, SS)
     - 
     - 0
     - 
     - `Top closure, twelfth pass <top_closure_12.rst>`_
   * - S9
     - S8's settings with the skew targets of ``flow/top/clock_skew.txt`` (``TOP_CLOCK_SKEW``) and no hold repair on the global routes (``TOP_GROUTE_HOLD``); both off in the commit
     - jacamar_gemm, from P18's build folder at the tree stage
     - routed and recovered, ECO lists' first round written (not applied): hold cells by stage 231, 497, 497 and 503; 749 in the first round's lists (383 pins), 1,252 with the flow's (P18 1,546, S8 1,493); the routed design asks for cells on 504 endpoints at FF under 4 ps with its hold cells timed as 0 ps (P18 1,152); the east arm routed 35 to 45 ps later at SS than in S8
     - -10.2 (global routes), -53.6 (routed)
     - -16.5 (global routes)
     - -105.9 (routed, SS)
     - 
     - 0
     - 
     - `Top closure, twelfth pass <top_closure_12.rst>`_
   * - X9
     - the commit of this record with both settings off
     - jacamar_gemm, from P18's build folder at the tree stage
     - the tree, tree hold, global-route, balance and global-route hold stages written again: the tree and tree hold stages' databases P18's byte for byte, and the global-route hold stage's design (its DEF) P18's and R9's byte for byte (the database files differ at that stage, as P18's, R8's and R9's do); not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top closure, twelfth pass <top_closure_12.rst>`_
   * - P19
     - 7a21b66 (the configuration reset mend), release 1.1's flow with every trial setting off
     - jacamar_gemm, and jg_tile, from an empty build folder on a new machine
     - recovered database, routed with no violation; tile's databases and views T4's byte for byte; 1,778 hold cells from the flow (P18 1,241)
     - -79.1 (flow, after recovery)
     - -21,918.0
     - -31.3 (SS, flow)
     - 0
     - 0
     - 
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - P19 G1
     - P19's flow, round 1 list (1,524 lines)
     - jacamar_gemm, ECO round 1 on P19
     - final stage; sign-off of 19 checks (``--only``): 17 pass, ``slack`` (setup -26.3 ps at SS from ``r_ready``, hold -12.0 ps at FF) and ``clocks`` (clock slew 200.2 ps at TT) fail
     - -26.3 (sign-off, SS)
     - 
     - -12.0 (sign-off)
     - 
     - 0
     - 
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - P19 G2
     - P19's flow, round 2 list (1,714 lines, two clock buffers ahead of the east group)
     - jacamar_gemm, ECO round 2 on P19
     - final stage; ``slack`` and ``clocks`` (``--only``): setup met, hold -10.3 ps at FF, port skew 61.4 ps (50 allowed), clock slew as G1
     - +3.4 (sign-off, SS)
     - 
     - -10.3 (sign-off)
     - 
     - 0
     - 
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - P19 G3
     - P19's flow, round 3 list (1,789 lines, leaf buffers, a repeater on a leaf net)
     - jacamar_gemm, ECO round 3 on P19
     - ECO stage only: the repeater took leaf buffers too; not signed off
     - -99.9 (ECO report, SS)
     - 
     - -92.2 (ECO report)
     - 
     - 0
     - 
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - P19 G4
     - P19's flow, round 4 list (G3's with a buffer at ``result_shift[7]``)
     - jacamar_gemm, ECO round 4 on P19
     - SIGNOFF FAIL, 29 passed, ``clocks`` failed (port skew 61.4 ps at SS, 50 allowed); own flat timing FAIL (-9.1 ps on ``r_data`` outputs); 2,171 hold cells
     - +4.8 (sign-off, SS)
     - 
     - +3.7 (sign-off)
     - 
     - 0
     - 4,768.8
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - P19 G5
     - P19's flow, round 5 list (G4's without the root buffer)
     - jacamar_gemm, ECO round 5 on P19
     - SIGNOFF FAIL, 29 passed, ``slack`` failed (setup -9.8 ps at SS on 28 ``r_ready`` endpoints); ``clocks`` passed
     - -9.8 (sign-off, SS)
     - 
     - 
     - 
     - 0
     - 
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - P19 G6
     - P19's flow, round 6 list (G5's with a buffer ahead of twelve east leaf buffers; committed)
     - jacamar_gemm, ECO round 6 on P19
     - SIGNOFF PASS, 30 checks, recorded; own checks and hand-off check pass; 2,171 hold cells
     - +2.5 (sign-off, SS)
     - 
     - +6.7 (sign-off)
     - 
     - 0
     - 4,769.6
     - `Top closure, thirteenth pass <top_closure_13.rst>`_
   * - R10
     - 1061ad1
     - jg_tile and jacamar_gemm from an empty build folder (release 1.2)
     - tile SIGNOFF PASS (28, recorded, ``runs/signoff.csv`` unchanged) and ``--release`` SIGNOFF PASS (29); the top's final DEF, netlist and GDS P19 G6's byte for byte (its databases differ in a few hundred bytes); top SIGNOFF PASS (30, recorded, the row unchanged) and ``--release`` SIGNOFF PASS (31); own checks and hand-off check pass; 2,171 hold cells
     - +2.5 (sign-off, SS)
     - 
     - +6.7 (sign-off)
     - 
     - 0
     - 4,769.6 (top)
     - `Releases <release.rst>`_
