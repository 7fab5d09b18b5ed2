Tile sizing
===========

Run T1 synthesized ``jg_tile`` through ORFS with the slow-corner RVT
library, an empty adder map and hierarchical synthesis, once at
``CHANNELS_PER_TILE = 4`` and once at 3 from a scratch copy of ``jg_pkg``.

=====  =======  =================  =====  ===========
C      cells    without buffers    flops  clock gates
=====  =======  =================  =====  ===========
4      15,710   14,670             1,450  20
3      11,579   10,795             1,090  15
=====  =======  =================  =====  ===========

From ``build/jg_tile/reports/synth_cells.txt`` at C = 4::

    cells 15710
    cells without buffers and ties 14670
      buffers      1039
      clock gates  20

C = 4 is the value nearest the 24,000-cell estimate, so it stays. The tile
has 32 multipliers and 8 accumulators, as the review's corrected formulas
give. Each lane is about 1,740 cells with its accumulator, 90% of the tile.
Flat synthesis gave 16,888 cells and a lane-sum slack of +0.05 ps after
placement, against +57 ps hierarchical, so the flow keeps the hierarchy.

The count is below the estimate because the Booth rows of a lane are
reduced to four carry-save rows before the cycle-8 register. Nothing was
added to reach a size.
