Top placement and the pass counter
==================================

The top was synthesized with ``jg_tile`` as a black box (24,361 cells of
its own, 5,793 flops), floorplanned on an L in a 363.4 x 363.4 um bounding
box, gridded, scan-replaced and placed against the tile's placed abstract.
Clocks are ideal, SS for setup with the FF library loaded.

Cause
-----

The first placement (P1) missed by 75 ps on a path that no pipeline stage
explained::

    Startpoint: r_ready (input port clocked by clk)
    Endpoint: u_result_collect.pass_count[14]

``PASS_COUNT`` was written as ``pass_count + pass_done``, with
``pass_done`` formed from ``r_ready``, so a 32-bit carry chain started
450 ps into the cycle at a port. The placer also pulled the counter 300 um
west towards the register file that reads it. Holding the counter by the
``r_`` pins during global placement brought it to -1.2 ps, but that only
hid the structure. Writing the increment under ``if (pass_done)`` (P2) did
not help either, since synthesis folds the enable back into the carry
logic::

    450.00  450.00 ^ input external delay
     ... OR5x2 OR5x2 OR5x2 OR4x2 OR5x2 OR3x1 ...
                                -64.11   slack (VIOLATED)

Fix
---

The counter now counts one cycle after the last beat, from a registered
copy of ``pass_done``, so ``r_ready`` reaches only flops in the collector
as the specification requires. The lag is not visible in the registers,
which are read on ``cfg_clk``, and every bench run still passes. The
placement hold was removed from the flow.

=====  ==========  ==========  ============================================
run    WNS (ps)    TNS (ps)    worst path
=====  ==========  ==========  ============================================
P1     -1.2        -1.2        r_ready to pass_count, counter held by pins
P2     -64.1       -627.6      r_ready to pass_count, enable folded back
P3     -32.9       -95.3       tile result mux into the r_data register
=====  ==========  ==========  ============================================

After P3 (the flow at commit b150543):

- Window pick loop, ``pending`` to ``pending``: +156.2 ps, a single-cycle
  path as the specification requires.
- Zero detector behind the activation buffer (cycle 1): +3.7 ps, with the
  SRAM's 240 ps derated clock-to-output.
- Crossbar behind the banks (cycle 4): +409.6 ps.
- Hold at FF before the tree: +3.2 ps.
- Utilization on the L: 52.02% on the scan-replaced netlist (95,934 um2
  of core), 52.47% after placement buffering.
- 27,085 placed cells, 99.9% RVT and 21 SLVT.

The worst path now runs from the collector's tile select through the
eight-way mux of the tiles' ``res_data`` into the ``r_data`` register,
about 200 ps of it wire from the north arm. It is within the 50 ps allowed
at this stage. A register per arm ahead of the mux is the candidate fix if
the clock tree does not recover it.

The floorplan check passes every item at the top but the scan chains,
which are not stitched at the top yet. ``check_power_grid`` is clean on
both nets. A first ``analyze_power_grid`` read 6.4% with a planning figure
of 25 mW a tile and the default feeds, not bumps; it is not a result.
``signoff run --early`` on the placed top gave SIGNOFF PARTIAL with lock,
placement, sdc, constrained and exceptions passing.

.. image:: top_place.png
