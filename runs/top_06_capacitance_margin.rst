Top, capacitance margin and finished layout
===========================================

The top was rebuilt from synthesis with ``CAP_MARGIN = 40``, the fix of
``top_05_first_finish.rst``. Nothing else changed. This is the finished layout of the top,
``build/puffin_dts/results/ihp-sg13g2/puffin_dts/base/6_final.{def,gds}``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - standard cell area (um2)
     - run time (s)
   * - placement
     - +0.826
     - -0.272 fast, -0.658 slow, ideal clocks
     - 1,133,214
     - 28
   * - clock tree and repair
     - +0.03
     - +0.10
     - 1,187,835
     - 55
   * - global route
     - +0.304
     - +0.101
     - 1,213,160
     - 17
   * - detailed route
     -
     -
     - 1,213,180
     - 13
   * - final report (flow's extraction)
     - +0.259
     - +0.064
     - 1,213,180
     - 28

Slacks are the flow's, at the slow corner for setup and the worse corner for hold unless the row
says otherwise. The placement row is from ``make timing``. The margin put 972 buffers into 917 nets at placement, against 669 before, and the tree
took 3,166 buffers for ``clk`` and 103 for ``pclk``. Hold repair added 828 buffers after the tree
and 1,367 at global route, most of them on scan inputs (``SCD``), on data inputs and on the SRAMs'
``A_DIN``.

Hold buffers drive 136 of the 384 ``A_DIN`` pins and 10 of the 53 ``A_ADDR`` pins directly, and
none of the enables (``A_MEN``, ``A_WEN``, ``A_REN``).

Global route ended with 306 tracks over the adjusted capacity on 265 gcell edges, none short of
tracks, against 251 in ``top_05_first_finish.rst``. Detailed routing ended with no violation, and
the antenna repair left none. The target of no overflow at global route is not met:

- The overflow stands in the same three places as in ``top_04_tile_diodes.rst``. Its first route
  had 429 tracks over, of which Metal2 136, Metal3 90, Metal4 34, Metal5 57 and TopMetal1 112.
- The same tree routed without the tile diodes had 291, so the diodes still cost about 140 tracks,
  most of them on Metal5 and TopMetal1.
- Cell density in 50 um squares is 50 to 70% across the feeder region, as elsewhere, so the cells
  are not packed there. The overflow comes from the buses that run through it.
- Over half of the nets on the overflowing edges are repair nets (setup rebuffering and hold
  buffers), and a tenth are clock nets.

Zero overflow would need more routing room in the feeder region (a wider ``PUFFIN_WEST_WIDTH``,
which the cut macro's strap alignment limits to about 30 um more) or fewer Metal1 to TopMetal1
via stacks under the straps. Neither was tried.

Sign-off
--------

Only the layout and timing checks that may run on a single layout were run (``--only``):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - slack
     - pass, 45 of 45
     - setup +0.642 ns, hold +0.044 ns, all modes and corners
   * - electrical
     - pass, 19 of 19
     -
   * - clocks
     - pass, 16 of 16
     - latency 3.50 ns, skew 0.59 ns, port skew 0.26 ns, slew 55 ps
   * - placement
     - pass, 3 of 3
     - 61,633 cells, 1,213,182 um2
   * - routing
     - pass, 6 of 6
     - 0 router violations, 3,831,859 um of wire, 480,451 vias
   * - antenna
     - pass
     -
   * - grid
     - pass, 7 of 7
     -
   * - macros
     - pass, 23 of 23
     -

The path that failed before, ``u_cut.displaced[5]`` to ``g_port[3].u_port.result_pending``, is no
longer among the worst. Hold at sign-off is 44 ps, so the flow's margin of 0.1 ns left less than
half of itself.

Static drop
-----------

``make feed-points`` on this layout, with the chip grid's feed points at 100 um and each tile at
88.3 mW:

.. code-block:: text

   [INFO FLW-0971] VDD: 912 feed points at a pitch of 100 um
   [INFO FLW-0971] VSS: 840 feed points at a pitch of 100 um
   [INFO FLW-0973] VDD: worst drop 9.80 mV (0.82 %) with 912 sources, tiles at 88.3 mW
   [INFO FLW-0973] VSS: worst drop 9.56 mV (0.80 %) with 840 sources, tiles at 88.3 mW

At 200 um the drop was 0.83% on both nets. A single feed row per net (2,500 um) gave 6.76% on
VSS, and the script stopped with FLW-0974.

Not run
-------

The sign-off's ``ir``, ``power``, ``drc`` and ``lvs`` checks and a whole run were left to the
integrator. The tile's routed layout holds ``sg13g2_decap`` cells (14,971 lines of its final DEF),
which the kit's rule M1.b may flag in the top's merged GDS.

Antennas in the merged GDS
--------------------------

The sign-off's antenna check reads the tiles only through their abstract. We therefore also ran
a stricter copy of the kit's antenna deck on ``6_final.gds``, in which a diode counts only where
the layer being checked already joins it to the gate, as the sign-off command's notes on IHP
suggest. The copy was made at run time and is not kept in the project. It took 49 minutes on 8
threads and reported no marker in any of its 31 rules, so the tile pin diodes and the router's
repair cover the nets across the tiles' edges.
