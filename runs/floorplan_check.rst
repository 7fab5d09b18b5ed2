Floorplan check
===============

``scripts/check_floorplan.py`` holds a placed level to the floorplan and
scan targets: utilization on the scan-replaced netlist, pin edges and bus
order, signal pins and straps within the locked routing layers, the notch
and macro orientations at the top, and every scan chain traced from its
input to its output.

Run C1 moved the tile's ``clk`` pin to the north edge of the CI database
(``tests/faults/move_tile_pin.py``) and ran the check on it::

    ok    utilization 58.07% against 58.0% +- 1.0
    ok    1450 flops, 0 without scan
    ok    signal pins at or below M5 (0 above)
    FAULT every tile pin on the south edge (1 elsewhere: ['clk'])
    ...
    1 faults

It exited with 1. On the same database without the change it passed with
0 faults. The fault is also entered in ``signoff/jg_tile.toml``, so the
sign-off run repeats it. The top's branch of the script (notch, tile
orientations, south-edge order) has not yet run on a damaged database.
