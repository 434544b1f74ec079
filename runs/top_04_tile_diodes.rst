Top, tile pin diodes and global routing
=======================================

The tile enters the top as an abstract, so the router's antenna check sees only the gate and
diffusion areas that the abstract states. Before global routing, ``route_prepare.tcl`` puts an
``sg13g2_antennanp`` beside each tile input and beside each top gate that a tile output drives,
connects their supplies and legalizes them. That is 1,012 diodes for four tiles (808 at tile
inputs), 5,541 um2 in all.

First attempt
-------------

The diodes were placed against each tile's west edge, at the pin's height, and the legalizer packed
them into three columns there. Global routing then ended 643 tracks over the adjusted capacity on
611 gcell edges, none of them short of physical tracks. The router put its tightest square at
(216, 1,728) um, in the channel under the north track macros.

The same tree routed without the diodes gave 311 tracks over the adjusted capacity. The map of
overflow in 50 um squares put most of the difference in the 50 um strip west of the tiles
(x = 150 to 250 um), at the heights of the tile inputs. About 200 input wires enter each tile on
Metal3 over 333 um of edge, and each had to drop to a Metal1 diode pin in the same strip, which
crowded Metal2 there.

Fix
---

The input diodes now stand in four columns 12 um apart, by the order of the pins, so that the drops
to Metal1 spread over 50 um of the feeder region.

.. list-table::
   :header-rows: 1

   * - figure
     - no diodes
     - diodes at the edge
     - diodes in four columns
   * - tracks over adjusted capacity
     - 311
     - 643
     - 257
   * - gcell edges over adjusted capacity
     - 277
     - 611
     - 224
   * - edges short of tracks
     - 0
     - 0
     - 0
   * - tightest area, share of detailed routing's capacity
     - 92%
     - 94%
     - 93%

The flow's global route with this fix ended at 251 tracks over the adjusted capacity after its
repairs, with setup +0.309 ns and hold +0.100 ns on global-route parasitics. It added 840 hold
buffers and took 18 s. Detailed routing then ended with no violation (``top_05_first_finish.rst``).

Remaining overflow
------------------

The overflow left is against the layer adjustments of Puffin-DTS flow settings (Metal2 0.65, Metal3
0.5, Metal4 and above 0.15), which the top shares with the tile. No gcell edge is short of
physical tracks, and the router ended its rounds on that ground. The squares with most overflow
are:

- the feeder region west of tiles 0, 1 and 3, where the track and vertex buses run north and south
  to the tile ports,
- the channel under the north track macros at x = 200 to 450 um,
- the 45 um gap between the tiles' east edge and the west cut macro, at the ends of the channels
  between tiles 2 and 3.

Lower adjustments were tried on the same tree and were not adopted: Metal2 0.55 and Metal3 0.45
left 165 tracks, and 0.3, 0.2 and 0.1 left 8 tracks but put the tightest square at 110% of what
detailed routing can fill. Zero overflow against the stock adjustments would need more room in the
feeder region, which is a floorplan change (``PUFFIN_WEST_WIDTH``).
