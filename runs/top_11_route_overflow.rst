Top, global-route overflow
==========================

The finished top of ``top_06_capacitance_margin`` ended global routing 306 tracks over the
adjusted capacity on 265 gcell edges (429 tracks after the first route), none short of physical
tracks. Detailed routing came out clean, but the plan starts detailed routing only with no
overflow. Every run below is the flow's global route (``make grt LEVEL=puffin_dts``), judged by the
router's own report (``GRT-9010``) and its congestion report, which we grouped into 100 um and
50 um squares and by the nets on the overflowing edges.

Causes
------

The map of ``top_06_capacitance_margin`` had three hot spots:

- The north channel between the 512x64 track macros and tile 3 (x = 200 to 1,400 um,
  y = 1,700 to 1,900 um), horizontal. It carries the macros' 128 read-data bits west to the tile
  ports and east to the cut and their 128 write-data bits from the intake, in 126 um of height.
- The feeder region west of the tiles (x = 0 to 300 um), vertical, on Metal2. The nets there were
  mostly repair and hold buffers, the 144-bit hand-out bus to the four tile ports, and the wires
  from each port's copy registers to its tile's pins. The copies were not beside their tile: 551 of
  804 such nets were longer than 55 um.
- The 45 um gap between the tile column and the west cut macro, vertical, where the tiles'
  results and the settings compared with them pass the macro.

A diode stood beside each tile input and each gate that a tile drives (1,012 in all), in four
columns just west of each tile. The clock tree had 3,166 buffers and needed 2,195 hold buffers
(``top_09_clock_tree``).

Runs
----

Each run changes what the row says and keeps the changes above it, but for the diode rule of the
second row, which the fifth replaced. Overflow is in tracks over the adjusted capacity, first and
final route. The runs differ by up to a factor of two between builds with and without register
copies (rows 3 and 4 were built both ways), so only large steps count.

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - where
   * - none (``top_06_capacitance_margin``)
     - 429, 306
     - north channel, feeder region, cut gap
   * - register copies; diodes only on nets longer than the antenna limit allows
     - 586, 362
     - north channel (tightest square at 104%)
   * - column 64 um above the south macro row, north channel 192 um
     - 285, 234
     - north channel clear; the south-west corner above the 512x16 macro
   * - south channel 87 um; west cut macro 103 um from the column; input copies held in a 60 um
       region at each tile's west edge; vertex macro in the south-west corner
     - 211, 191
     - feeder region beside the copies, cut gap
   * - copy regions 100 um wide
     - 143, 129
     - feeder region beside the diode columns
   * - clock tree without buffer distance, skew bound 0.25 ns; SRAM hold margin in the flow
     - 178, 169
     - as above; 1,819 hold buffers
   * - SRAM hold margin halved; RTL without the unused registers (``top_12_unit_size``)
     - 52, 42
     - feeder region at the diode columns
   * - no tile pin diodes
     - 15, 14
     - 13 edges, 1 or 2 tracks each

Two changes were tried and not kept: cell padding of one site in global placement (286, 251) and
a feeder region 10 um wider (90, 80). A cut gap of 161 um with a 181 um north channel gave 24 and
18, no better than the last row.

Fixes kept
----------

- The tile column stands 87 um above the south macro row, which leaves 170 um for the north
  channel (``PUFFIN_SOUTH_CHANNEL``).
- The lower vertex macro stands in the south-west corner and the 512x16 east of it, so that the
  feeder region's buses turn east under tile 0 over 157 um instead of 85 um.
- The west cut macro stands on the next strap position east, 103 um from the column
  (``PUFFIN_CUT_GAP``).
- Each tile's input copies and their clock gates are held in a region 100 um wide along that
  tile's west edge (``flow/puffin_dts/regions.tcl``, ``PUFFIN_COPY_WIDTH``), as the specification
  places them.
- The clock tree of ``top_09_clock_tree``, and a hold margin into the SRAMs of 50 ps more than
  elsewhere, in flow mode only.
- No diodes at the tile pins, since the router's antenna check reported none left without them:
  in the last run it found 70 violations at global route, inserted 4 diodes, and reported none
  after detailed routing. This was reverted in part by ``top_14_antenna_and_port_buffers``.

Per layer
---------

.. list-table::
   :header-rows: 1

   * - layer
     - first route before
     - first route after
   * - Metal2
     - 136
     - 12
   * - Metal3
     - 90
     - 3
   * - Metal4
     - 34
     - 0
   * - Metal5
     - 57
     - 0
   * - TopMetal1
     - 112
     - 0
   * - total
     - 429
     - 15

Per hot spot, final route:

.. list-table::
   :header-rows: 1

   * - place
     - before
     - after
   * - north channel
     - most of the 306 tracks (tightest square (216, 1,728) um at 92%)
     - 3 edges at tile 3's north-west corner, 1 track each
   * - feeder region
     - second largest share
     - 0
   * - cut gap
     - third
     - 10 edges, 1 or 2 tracks each
   * - die
     - 306 tracks, 265 edges
     - 14 tracks, 13 edges; tightest square (2,102, 1,282) um at 90%

Antennas in the merged layout
-----------------------------

The sign-off command reads the tiles through their abstract, and the kit's antenna deck counts a
diode that only a higher metal joins. We therefore ran a stricter copy of the kit's antenna deck
on the merged GDS of the last run (tiles and SRAMs included): in each layer's ratio a diode counts
only where the layers up to that one already join it to the gate, and the deck's net-wide diode
flag is dropped. The copy was made at run time from the kit's deck and is not kept in the
project. On 8 threads it took 54 minutes and reported no marker in any of its 31 rules on that
layout. The next build's sign-off run found two tile inputs over the limit, on nets that were
shorter in this one (``top_14_antenna_and_port_buffers``).

Result
------

The overflow fell from 306 to 14 tracks in the last run. Taking all tile pin diodes off proved
wrong, however: sign-off found two tile inputs over the antenna limit in the next build, and
``top_14_antenna_and_port_buffers`` put diodes back at the 475 inputs whose top wire can take them
past it. The shipped top therefore ends global routing 102 tracks over the adjusted capacity on
78 gcell edges, none short of physical tracks, and detailed routing with no violation. The target
of no overflow is not met. What is left sits beside the diode columns at the tiles' west edges and
in the gap east of the tiles. The next step is to place the copies and diodes of each tile input
closer to its pin, so that fewer nets need a diode, and to spread the tile's input pins over more
of its edge.
