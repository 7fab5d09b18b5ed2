Runs
====

Each row is one flow run that decided something. Timing is at SS with
ideal clocks before the clock tree, setup against 1,000 ps with 30 ps of
uncertainty and 5% derates, hold at FF with 8 ps. Area is standard-cell
area after placement. Overflow and DRC count come with routing and are not
reached yet. The commit is the one whose files the run used. P1 and P2 ran
the RTL of the named commit with the flow scripts before they landed in
b150543.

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
