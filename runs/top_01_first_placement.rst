Top, first placement
====================

The first placement of the top used the real top netlist (47,164 synthesized cells of its own, 11
macros) but a stand-in tile abstract of 1,658.4 by 340.2 um with Metal5 supply straps and a
stand-in SDC, because the tile's views and the top constraints were not written yet. Its figures
are estimates and only sized the die.

The plan's outline of about 2.4 by 1.9 mm was too small. The top's own logic came out at 47,164
cells against the plan's 16,000, most of it in the pair unit (6,649 of the 11,565 flops, with the
132-bit difference delay line of 1,584 flops and the 864-flop tag line). The die was set to 2,470
by 2,060 um (1.199:1) so that the top's cells fill about 60% of the free rows.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells of the top's own logic
     - 54,616
   * - utilization of free rows
     - 58.7%
   * - setup WNS, slow
     - +0.821 ns (stand-in SDC)
   * - hold WNS, fast, ideal clocks
     - -0.232 ns
   * - placement overflow
     - 0.0996
   * - global route estimate
     - 27% used, tightest 92% in the pair unit

The stitched scan port buffers were left without supply connections (12 pins). The stitch step now
runs the global connection and stops on any open supply pin.
