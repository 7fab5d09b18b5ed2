Tile placement
==============

Run T2 took the tile from synthesis through scan replacement, timing-driven
global placement, the stitch of four chains by location, repair at SS with
the FF library loaded, and detailed placement. Clocks are ideal.

Slack by pipeline stage, from ``build/jg_tile/reports/place_summary.txt``::

    max ss: worst 57.7 ps, total 0.0 ps
    min ss: worst 18.1 ps, total 0.0 ps
    min ff: worst 1.7 ps, total 0.0 ps
    setup cycle7_input to 387 registers: worst 339.3 ps
    setup cycle8_product to 400 registers: worst 66.2 ps
    setup cycle9_lane_sum to 144 registers: worst 174.4 ps
    setup cycle10_accumulator to 256 registers: worst 162.9 ps
    setup cycle10_result to 256 registers: worst 113.2 ps

The cycle-8 and cycle-9 registers close with margin, which confirms the
split of the reduction over two cycles. The worst path is the end of scan
chain 3 to its pin. Every placed cell is RVT (15,334 cells), since repair
needed no faster cell. Utilization on the scan-replaced netlist is 57.94%
on a core of 60.97 x 61.02 um. The chains hold 362, 363, 362 and 363 flops.

An earlier draft of the lane used hand-written Kogge-Stone adders. Between
placements of nearly the same logic its lane-sum slack moved by about
100 ps either way, so the lane went back to plain additions, which ended at
+174 ps.

Not run: the clock tree, hold repair, routing and any sign-off beyond
``signoff run --early``, which gave SIGNOFF PARTIAL with lock, placement,
sdc, constrained and exceptions passing.

.. image:: tile_place.png
