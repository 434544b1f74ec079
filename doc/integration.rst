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

The routed top is handed over by ``make views handoff LEVEL=puffin_dts``, which collects these
files in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with the tiles' and SRAMs' layouts merged
     - ``puffin_dts.gds``
   * - abstract, with the supply pins on the TopMetal1 straps
     - ``puffin_dts.lef``
   * - timing views, slow, typical and fast
     - ``puffin_dts_slow.lib``, ``puffin_dts_typical.lib``, ``puffin_dts_fast.lib``
   * - netlist
     - ``puffin_dts.v``
   * - parasitics, from the flow's extraction
     - ``puffin_dts.spef``
   * - constraints
     - ``puffin_dts.sdc`` (mode ``func``), which sources the sign-off's ``sdc.tcl``
   * - the tile's abstract and timing views
     - ``tile/puffin_tile.lef``, ``tile/puffin_tile_*.lib``

Each timing view is written in a session with only its corner loaded, from the SDC's mode
``views``, which leaves the clock ports undriven because the view would otherwise count the
driver into every arc. The views have not yet been checked against the layout by a timing run of
their own at the chip level.
