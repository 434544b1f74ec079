Top, global-route overflow at the tile edges and the cut gap
============================================================

The shipped top of ``top_14_antenna_and_port_buffers`` ended global routing 102 tracks over the
adjusted capacity on 78 gcell edges, all with free tracks. About 90 of them came from the 475
diodes beside the tile pins. Each run below is the flow's global route of the top, judged by its
final overflow (after the repairs at that stage), the layers and the nets on the overflowing
edges. All runs use the tile with a diode at every input (``tile_08_input_diodes``), so the top
places none at the tile pins.

Causes
------

- **Diodes at the tile pins.** With the diodes in the tile, the first run (``A``) ended at 26 tracks
  on 22 edges. Its worst edges stood at the north-west corner of tile 3 and east of tile 3.
- **Track copies outside their regions.** The nets on the north-west edges were the track copies of
  port 3 and repair buffers in the channel above tile 3 (``track_copy[119]`` at (288, 1701) um,
  50 um north of the tile). Since ``top_12_unit_size`` renamed the copies from ``tile_ld_track`` to
  ``track_copy``, ``regions.tcl`` had matched none of them, so 528 of the 720 input copies stood
  wherever the placer put them, against the specification's placement at the tile's west edge.
  With the pattern fixed each region holds 366 cells (102 before), and every pattern must now
  match in every port or the floorplan stops (seen to fail with the old pattern: ``FLW-0944 No cell
  of port 0 matches tile_ld_track*``). That run (``B``) ended at 130 tracks, 106 of them on
  Metal2.
- **The pair unit in the cut gap.** In ``B`` most overflowing edges lay in the 98 um gap between
  the tile column and the west cut macro, and the nets on them were the pair unit's: its settings
  (``pair_threshold``, ``parallel_limit``) and variances ran 400 to 960 um along the gap to cells
  that the placer had spread there in a thin column. The gap held 114,000 um2 of cells, 57,000 of
  them the pair unit's, at 60 to 80% density. The pair unit has no pin on that side, since the
  west cut macro faces east.
- **The west side.** With the gap blocked, what was left lay at the boundaries between the copy
  regions west of the tiles, vertical and on Metal2. The 132-bit hand-out bus and the 48-bit
  broadcast run north and south through all four regions to each port's copies, beside the
  feeders, in 225 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first and final (tracks / edges)
     - where
   * - shipped (``top_14``)
     - none
     - 117 / n.a., 102 / 78
     - beside the diode columns at the tiles' west edges, cut gap
   * - ``A``
     - diodes in the tile
     - 29 / 25, 26 / 22
     - tile 3's north-west corner, east of tile 3
   * - ``B``
     - and the track copies in their regions
     - 147 / 126, 130 / 111
     - cut gap (Metal2 106), copy regions
   * - ``C``
     - and the cut gap at 40% density (partial blockage)
     - n.a., 82 / 70
     - the placer kept the gap empty but packed the area east of the macro to 85%
   * - ``D``
     - and the cut gap blocked for cells
     - 49 / 40, 52 / 48
     - boundaries between the copy regions (Metal2 38)
   * - ``E``
     - and the west side 40 um wider (``PUFFIN_WEST_WIDTH`` 265), the gap 63 um
     - 15 / 14, 24 / 23
     - region boundaries and tile 3's corners, one track each
   * - ``F``
     - and the gap blocked over the whole height of the tile column, not only beside the macro
     - 8 / 6, 21 / 21
     - region boundaries west of the tiles and tile 3's north-west corner, one or two tracks each
   * - ``G``
     - and every net routed again after the repairs at global route, before detailed routing (not kept)
     - 8 / 6, 94 / 77
     - spread over the die: the full route of 1,350 new buffers' nets undid the first route

Run ``G`` was not kept: a route of every net from scratch, after the repairs had added their
1,350 buffers, spread the overflow over the die instead of leaving the first route's solution in
place.

Fixes kept
----------

- The tile carries a diode at each input (``tile_08_input_diodes``), and the top's rule places
  none at the tile pins.
- ``regions.tcl`` puts the track copies into their tile's region again and stops the floorplan
  when a pattern matches no cell of a port.
- The gap between the tile column and the west cut macro is blocked for cells over the column's
  height, so that only wire passes there.
- The west side is 265 um wide (``PUFFIN_WEST_WIDTH``), 40 um taken from the gap, which is 63 um
  wide now.

Per layer and per hot spot
--------------------------

Congestion of the first route by layer, in edges over the adjusted capacity, from the flow's final
congestion report (shipped top against run ``F``):

.. list-table::
   :header-rows: 1

   * - layer
     - shipped
     - ``F``
   * - Metal2
     - 95
     - 7
   * - Metal3
     - 7
     - 0
   * - Metal4
     - 15
     - 1
   * - Metal5, TopMetal1
     - 0
     - 0
   * - overflow after the repairs (tracks / edges)
     - 102 / 78
     - 21 / 21

.. list-table::
   :header-rows: 1

   * - place
     - shipped
     - ``F``
   * - diode columns at the tiles' west edges
     - most of the 102 tracks
     - none (no diode there)
   * - cut gap east of the tiles
     - second share
     - 1 edge, at tile 3's north-east corner
   * - boundaries between the copy regions, 200 to 266 um east
     - part of the above
     - 16 edges, one track each, Metal2, at y = 605 to 612 um and 1,325 to 1,346 um
   * - tile 3's north-west corner
     - part of the above
     - 4 edges, one track each

Hold after routing
------------------

Run ``F``, taken through detailed routing, missed hold at sign-off by 0.037 ns at one pin,
``u_cut.u_cut_sram_0.u_macro/A_DIN[58]``, where the flow's estimate at global route had read
+0.38 ns. The inverter that drives that net (``rebuffer15319``, ``sg13g2_inv_8``) saw 481 fF in
the estimate and 222 fF after extraction, so the repair at global route left the pin alone. Of the
438 SRAM input pins, the west cut macro's differ most between estimate and extraction (mean
-0.11 ns, worst -0.46 ns). Run ``E`` had the same miss, at +0.002 ns, on ``A_DIN[47]``.

``flow/puffin_dts/route_hold.tcl`` now runs after detailed routing: it extracts the routed nets
with the kit's extraction rules, repairs hold on those parasitics with a margin of 0.05 ns
(``ROUTE_HOLD_MARGIN``), takes the wires off every net whose pins changed and routes them again.
On run ``F`` it added 249 hold buffers, routed 257 nets again, and detailed routing ended with no
violation after three passes. The flow's worst hold moved from -0.04 to +0.09 ns.

With the register copies
------------------------

The RTL's register copies (``tile_07_rtl_register_copies``, ``top_15_rtl_register_copies``) came
in after run ``F``. The dz copies raise the tile's clock insertion, as its views give it, from
1.21 to 1.33 ns at the slow corner and from 0.50 to 0.55 ns at the fast one, so the top's tree,
which balances the tile pins against that insertion, comes out differently. In the builds with
copies the hold buffers west of the tiles rose from 782 to 1,416. Followed down each chain of
hold buffers to the pin it ends on, the rise is at the feeders' intake registers behind the track
and vertex input ports (459 chains against 143), whose hold budget counts from the mean clock
arrival, and at the scan inputs of flops (about 140 more), and not at the tile pins (46 chains end
there).

.. list-table::
   :header-rows: 1

   * - run
     - change from ``F``
     - overflow, first and final (tracks / edges)
     - hold buffers (tree, global route, after routing)
   * - ``H``
     - the register copies
     - 38 / 36, 319 / 191
     - 894, 1,564, 406
   * - ``I``
     - and the kit's hold margin of 0.05 ns at global route in place of 0.1
     - 5 / 5, 52 / 47
     - 872, 1,843, 516

The margin of 0.1 ns stood for the SRAMs, which the step after routing now covers. The two runs
show how much the overflow after the repairs moves from build to build at the same hold load, so
run ``I`` is not read as the margin's gain. Run ``I`` is the layout that the next ``make signoff``
builds. Its checks by ``--only``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  electrical   19 of 19 items passed, 316 s
   PASS  slack        45 of 45 items passed, 318 s
   PASS  routing      6 of 6 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 651 s
   figures: ... setup_slack_ns=0.67881 hold_slack_ns=0.093038

The hold buffers at the input ports' intake registers are now the largest added load west of the
tiles. The next step is to clock those intake registers no later than the mean arrival, against
which the port budgets count, so that the inputs need little hold repair, and to read the skew of
the top's tree at the intakes build by build.

Result
------

Run ``F`` with the hold step, judged by ``signoff run signoff/puffin_dts.toml --only`` on the
tile views of ``tile_08_input_diodes``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 352 s
   PASS  slack        45 of 45 items passed, 354 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  clocks       16 of 16 items passed, 662 s
   figures: ... setup_slack_ns=0.69952 hold_slack_ns=0.08954

.. list-table::
   :header-rows: 1

   * - figure
     - shipped (``signoff_01``)
     - ``F`` with the hold step
   * - overflow after global route (tracks / edges)
     - 102 / 78
     - 21 / 21
   * - diodes at the tile pins
     - 475
     - 0
   * - setup slack, slow (ns)
     - +0.666
     - +0.700
   * - hold slack, fast (ns)
     - +0.051
     - +0.090

The overflow target of zero is still not met. This is the third attempt at it after
``top_11_route_overflow`` (floorplan) and ``top_14_antenna_and_port_buffers`` (diode rule). Its
best figure is run ``F``, one track on each of 21 edges, on Metal2, where the 180-bit hand-out and
broadcast buses cross from one copy region to the next beside the tile pins. The shipped layout is
run ``I`` with the register copies, 52 tracks on 47 edges in the same places, and detailed routing
has no violation in either. Taking it further would need the buses off Metal2 in the copy regions or the copies spread
over more of the tile's height, which moves the tile's pins.
