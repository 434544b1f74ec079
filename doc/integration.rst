============================
Puffin-DTS integration notes
============================

``puffin_dts`` is handed to chip integration as a routed block of 2,470 by 2,060 um on IHP SG13G2.
It holds the four tiles, the seven SRAMs and the top's own logic, routes signals on Metal2 to
TopMetal1 and leaves TopMetal2 to the chip grid. These notes give what the chip needs to place,
power and clock it. The behaviour at the ports is in Puffin-DTS interface, and the floorplan in
Puffin-DTS specification, section Floorplan.

Figures below come from the routed top of ``runs/top_06_capacitance_margin.rst`` unless a row
names another run.

Pins
====

Every signal pin is 1 um long and lies inside the die on the edge named. West and east pins are on
Metal3 and north pins on Metal2. Bits of a bus run upward (west, east) or eastward (north) from bit 0.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - span (um)
     - pitch (um)
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_first``, ``vtx_last``, ``vtx_empty``, ``vtx_event``,
       ``vtx_data``
     - west
     - y = 222.60 to 383.88
     - 2.52
   * - ``trk_valid``, ``trk_ready``, ``trk_first``, ``trk_last``, ``trk_empty``, ``trk_event``,
       ``trk_data``
     - west
     - y = 1,430.10 to 1,833.30
     - 2.52
   * - ``cand_valid``, ``cand_ready``, ``cand_last``, ``cand_empty``, ``cand_event``, ``cand_data``
     - east
     - y = 928.20 to 1,127.28
     - 2.52
   * - ``clk``, ``rst_n``
     - north
     - x = 803.04, 805.92
     - 2.88
   * - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``pready``, ``pslverr``, ``prdata``
     - north
     - x = 1,619.04 to 1,855.20
     - 2.88
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - x = 1,869.60 to 1,947.36
     - 2.88

Supplies and feed points
========================

The block's supply pins are its TopMetal1 straps, 4.0 um wide, which run the height of the core
(y = 11.34 to 2,048.76 um). There are 44 VDD straps centred at x = 36.52 + 57.6 k um and 42 VSS
straps centred at x = 65.32 + 57.6 k um. The strap pattern is fixed by the east cut macros, whose
Metal4 supply pins only TopMetal1 can reach.

The chip grid must feed the block from TopMetal2 straps that run east to west over it, VDD and VSS
in turn, each net at a pitch of at most 100 um, and that drop a via stack onto every TopMetal1
strap of their own net where they cross it. The block's IR drop was computed for straps at
y = 25 + 100 k um (VDD) and y = 75 + 100 k um (VSS), 912 VDD and 840 VSS feed points. These are
the sign-off's ``[power]`` sources, written by ``make feed-points`` (``scripts/feed_points.tcl``).

We chose the pitch from the top's share of the drop, 2% of 1.2 V (24 mV), of the 3% per rail that
the chip allows. The flow's own analysis (slow corner, the flow's default activity, each tile at
its own routed run's 88.3 mW) gives:

.. list-table::
   :header-rows: 1

   * - TopMetal2 pitch per net
     - worst VDD drop
     - worst VSS drop
   * - 100 um
     - 9.80 mV (0.82%)
     - 9.56 mV (0.80%)
   * - 200 um
     - 10.00 mV (0.83%)
     - 10.02 mV (0.83%)
   * - 2,500 um (one strap of each net)
     - 51.09 mV (4.26%)
     - 81.09 mV (6.76%)

Most of the drop lies in the via stacks and Metal1 rails between the TopMetal1 straps, so it
changes little between 100 and 200 um. We still ask for 100 um, because the TopMetal1 straps then
carry current over no more than 50 um to a feed point and the drop stays under half of the top's
share. That leaves room for the difference between the flow's power estimate (573 mW in all) and
the workload's, which the sign-off uses. The drop of the chip grid itself, from the bumps to the
TopMetal2 straps, is the chip's own and is not included.

Clock
=====

``clk`` and ``pclk`` enter on the north edge and each drives its own tree inside the block, built
with a fanout of at most 8. The tiles' clock pins are clocked about 1.3 ns (slow corner) before
the top's registers, which makes up for the tiles' own insertion delay, and the SRAMs up to 0.9 ns
before them, for their read paths.

The chip tree must balance the block's insertion delay from its ``clk`` pin to its registers
against its other registers. The figures are the mean arrival at the block's registers from the
sign-off's extraction. The clock skew among the block's registers is 0.59 ns, and the registers
on port paths lie within 0.26 ns of the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latency from the pin to the registers (ns)
   * - ``clk``
     - slow
     - 3.50
   * - ``clk``
     - typical
     - 2.18
   * - ``clk``
     - fast
     - 1.42
   * - ``pclk``
     - slow
     - 1.31
   * - ``pclk``
     - fast
     - 0.56

``pclk`` is asynchronous to ``clk`` and need not be balanced against it.

Port budgets
============

Every budget counts from the mean arrival of its clock at the block's registers (``at_mean_arrival``
in ``constraints/puffin_dts.sdc``), not from the clock pin. The chip's logic outside a port may use
the time below, measured from the same edge at the registers that the chip tree balances. Inputs
are driven by ``sg13g2_buf_4`` and outputs see 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, inputs and outputs (ns)
   * - ``trk_*``, ``vtx_*``
     - ``clk``
     - 3.7
   * - ``cand_*``
     - ``clk``
     - 3.3
   * - APB
     - ``pclk``
     - 10.0
   * - ``scan_in``, ``scan_out`` bits 0 to 11, ``scan_en``, ``test_mode``
     - ``clk``
     - 40% of the period (16.0 in shift mode)
   * - ``scan_in``, ``scan_out`` bit 12
     - ``pclk``
     - 40% of the period (16.0 in shift mode)

Hold outside the block counts from 0. ``rst_n`` and ``presetn`` are asynchronous and must reach
the block within one period of their own clock.

Views
=====

The routed top is handed over by ``make handoff LEVEL=puffin_dts``, once both levels are built
(``make finish views LEVEL=puffin_tile``, then ``make finish views LEVEL=puffin_dts``). It
empties ``build/handoff/`` and fills it with the files below. ``manifest.txt`` lists each of them
with its size and SHA-256, the commit it was built from (``git rev-parse HEAD``), whether the
working tree was clean, and the layout folder of the top and the tile's views folder.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - layout, with the tiles' and the SRAMs' layouts merged in
     - ``puffin_dts.gds``
     - the flow's final GDS
   * - abstract
     - ``puffin_dts.lef``
     - the routed database, every layer from Metal1 to TopMetal1 blocked over the whole block
   * - timing views
     - ``puffin_dts_slow.lib``, ``puffin_dts_typical.lib``, ``puffin_dts_fast.lib``
     - the routed database and the parasitics of the view's corner, one session each
   * - netlist
     - ``puffin_dts.v``, and with ``VDD`` and ``VSS`` ports and pins ``puffin_dts_power.v``
     - the routed database, without fill cells, with the antenna diodes
   * - parasitics
     - ``puffin_dts_rcmax.spef``, ``puffin_dts_rcnominal.spef``, ``puffin_dts_rcmin.spef``
     - the flow's extraction
   * - constraints, one file a mode
     - ``puffin_dts_func.sdc``, ``puffin_dts_shift.sdc``
     - the top's SDC, read on the routed database with all three corners loaded
   * - the tile's abstract and timing views, as the top was built on them
     - ``tile/puffin_tile.lef``, ``tile/puffin_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the tile's own views (``make views LEVEL=puffin_tile``)

The netlists name the tiles as ``puffin_tile`` cells, so a timing run of the top from its netlist
reads the tile's Liberty views. The abstract has the signal pins of section Pins, the ``VDD`` and
``VSS`` straps of section Supplies and feed points as pins on TopMetal1, and nothing on TopMetal2.

Corners
-------

Each view and each parasitics file belongs to one of the sign-off's three corners.

.. list-table::
   :header-rows: 1

   * - corner
     - timing view
     - parasitics
     - the SRAMs' Liberty
   * - ``slow_1p08V_125C``
     - ``puffin_dts_slow.lib``
     - ``puffin_dts_rcmax.spef``
     - ``slow_1p08V_125C``
   * - ``typ_1p20V_25C``
     - ``puffin_dts_typical.lib``
     - ``puffin_dts_rcnominal.spef``
     - ``typ_1p20V_25C``
   * - ``fast_1p32V_m40C``
     - ``puffin_dts_fast.lib``
     - ``puffin_dts_rcmin.spef``
     - ``fast_1p32V_m55C``

Three things in these views rest on an estimate or on another corner:

- The nominal parasitics are the flow's own extraction with the kit's rules. The maximum and the
  minimum are the same extraction with every capacitance 12% higher and lower and the resistance
  unchanged, which is how the sign-off builds its slow and fast corners from the same rules. They
  are not extractions with rules of their own. The sign-off's extraction of the same layout is a
  different tool's, and it is not what these views were written from.
- The SRAMs have Liberty at all three corners, so no view rests on a typical-only SRAM model. Their
  fast models are characterized at -55 C, where the cells' are at -40 C.
- Each of the top's views holds the tile as the tile's view at the same corner, not as its
  layout.

How the timing views are written
--------------------------------

Each view is written in a timing session of its own that loads only its corner's Liberty, the
tile's view of that corner and the parasitics of that corner. With
several corners in one session, the fast view can take the slow corner's clock-to-output delays,
which hides hold misses at the chip. The session reads the SDC in its mode ``views``, which is the
flow's mode (``test_mode`` held at 0, ``scan_en`` free) with the clock ports left undriven,
because the timing model counts a clock port's driver into every arc. With the present tools a
fast view written with the clocks driven came out the same byte for byte, and the mode is kept so
that the views do not depend on that. The clocks' source latency is set to 0, so each arc counts
from the block's clock pin and includes the block's own clock tree.

The views hold every port check against the clock pin, with the block's clock latency inside.
The top's SDC bounds ``rst_n``, ``presetn`` and the crossings between ``clk`` and ``pclk`` by a
``set_max_delay -ignore_clock_latency``. The same bound applied by the chip to a view's arc would
take the latency off twice, about 3.3 ns too optimistic for ``rst_n`` at the slow corner. The
chip must time these paths against the views with the latency counted, or use the budgets of
section Port budgets.

The constraints of each mode are written by reading the top's SDC with the clock tree marked as
built and all three corners loaded. Each port budget then names a register clock pin near the mean
arrival of its clock at every corner as its ``-reference_pin``, so the files need neither the
sign-off's helper nor a mode variable. ``set_driving_cell`` names no library, so each corner takes
the driver from its own.

The view check
--------------

``make check-views LEVEL=puffin_dts`` (``scripts/check_views.py``) reads ``build/handoff/`` and
checks the views, not what the sign-off checks. It fails on a missing or empty file, on a line of
the manifest, the abstract, the DEF's pins or a timer log that it does not understand, and on a
timer session that stops.

.. list-table::
   :header-rows: 1

   * - part
     - checks
   * - ``manifest``
     - every hand-off file is listed with its size and checksum, and no other file is present
   * - ``lef``
     - the size equals the final DEF's die, the signal pins equal the DEF's pins (names, layer,
       shape) and the netlist's ports (names, direction), each lies on one edge, ``VDD`` and
       ``VSS`` equal the DEF's TopMetal1 shapes and are ports of the power netlist, and every layer
       from Metal1 to TopMetal1, and no other, is blocked over the whole block
   * - ``liberty_slow``, ``_typical``, ``_fast``
     - the view reads into the timer, has every port of the netlist and no other, and its port
       timing agrees with the routed top within the tolerance below

For the timing comparison both sides are timed at the view's corner in the SDC's mode ``views``.
The reference is the routed top from ``puffin_dts.v``, the corner's parasitics and the tile's view.
The other side is a wrapper with one instance of the view. For every port, every clock and both
ends of the window, the worst path's figures are compared: setup and hold at an input as the slack
plus or minus the arrival at the port, that is at the block's pin, so that the driver outside drops
out, and clock to output as the slack at the output. A path present on only one side fails. The
four ``-ignore_clock_latency`` bounds are timed with the latency counted on both sides, as above.

The tolerance for each port, clock and check is 10 ps plus the delay of the port's own wire in the
layout at that corner:

- A view holds a port's net as a pin capacitance, with the wire's delay inside its arcs. The edge
  that reaches the first cell inside can then differ from the layout's by up to the wire's delay,
  and a cell's delay moves by less than its input edge does, so the path moves by at most that
  delay. The longest port wire is that of ``scan_out[1]``, 0.18 ns at the slow corner.
- The 10 ps cover the view's interpolation in its tables and its reduction of each port's paths to
  one arc. We hold them to a fifth of the hold uncertainty of both clocks (0.05 ns), so that a
  view within the tolerance leaves most of the hold margin that the chip relies on.

``make check-views-cases LEVEL=puffin_dts`` runs the bad inputs in ``tests/cases/views_*.sed``.
Each edits, removes or replaces one file in a copy of the hand-off, names the part that must fail
and a piece of its message, and counts as a miss if that part passes or fails for another reason.
The run record "Top, hand-off views and their check" gives the test build's manifest, the check's
results and the cases.
