Tile, first placement
=====================

The first synthesis of the full tile RTL gave 20,880 cells (20,319 without buffers), 2,269 flops
and three clock gates, 288,992 um2 of cell area at the slow corner. Synthesis estimated -1.32 ns
before any repair, from fan-out wire loads and ideal clocks. We placed it once in a core of
1,648.8 by 332.64 um, about 5:1 so that the tile column of the top sets its height.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (scan flops, gates, repair in)
     - 22,282
   * - utilization
     - 60.41%
   * - setup WNS, slow, func, placed
     - +0.841 ns
   * - TNS
     - 0
   * - hold, fast, ideal clocks
     - +0.046 ns

The utilization was below the specification's 62%, so the core was cut to the area that puts the
placed cells at 62% (next record). Nothing else changed.
