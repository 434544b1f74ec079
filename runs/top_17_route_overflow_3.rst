Top, global-route overflow under the supply straps
===================================================

The main line of ``top_16_route_overflow_2`` (its run ``I``, commit ``ba2ff3c``) ends the top's
global routing 52 tracks over the adjusted capacity on 47 gcell edges, one to three tracks each,
all with free tracks. This is the fourth attempt at zero, after ``top_11_route_overflow``
(floorplan), ``top_14_antenna_and_port_buffers`` (diode rule) and ``top_16_route_overflow_2``
(copy regions, cut gap, west width). Each run below is the flow's global route of the top at
eight threads on the tile of ``tile_08_input_diodes`` with the register copies, judged by the
overflow after each repair at that stage and by the nets on the overflowing edges.

What the edges hold
-------------------

``top_16_route_overflow_2`` named the hold buffers at the feeders' intake registers as the next
cause. Read edge by edge on run ``I``, they are not:

- Of the 46 overflowing edges in its final congestion report, 42 lie west of the tile column, at
  x = 151 to 274 um, the east half of the copy regions; three are horizontal edges in the north
  channel and one lies east of the tiles.
- Followed up through repeaters to the register that drives them, 250 of the 640 nets on those
  edges are the hand-out bus (``u_track_feeder.read_data``, 163 registers in the north channel,
  each bit a net that runs west and then down through all four copy regions to a copy register
  in each), 70 and 56 are the broadcast and track copies on their way to the tile pins, 119 are
  other logic; hold buffers drive about 40.
- The edges' capacity comes in a pattern with a 28.8 um period: 10 tracks in the gcell columns
  under a TopMetal1 strap (x = 237.6 and 266.4 um), 14 beside them, 18 to 19 between. The core
  grid joins the Metal1 rails to the 4 um straps by via stacks as wide as the strap, ten cuts on
  Via1 to Via4, with a 4 x 0.29 um pad on Metal2 to Metal5 in every row. Each closes about eight
  upright Metal2 and eight Metal4 tracks under every strap over the whole height of the rows.

The intake registers themselves are clocked before the mean arrival at the fast corner (1.35 to
1.40 ns against 1.41 ns), behind their clock gates; their hold buffers are a small share of the
edges' load.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change from ``I``
     - overflow: first routes, after design repair, after timing repair, final (tracks / edges)
     - hold buffers (tree, global route, after routing)
     - setup WNS at global route (ns)
   * - ``I``
     - none (``ba2ff3c``)
     - 5 / 5, 36 / 36, 74 / 64, 52 / 47
     - 872, 1,843, 516
     - +0.58
   * - ``J``
     - via stacks two cuts wide (``-max_columns 2``)
     - 3 / 2, 5 / 5, 4 / 4, 4 / 4
     - 818, 1,215, 1,158
     - +0.27
   * - ``K``
     - as ``J``, the stacks also aligned to the routing tracks (``-ongrid``)
     - 3 / 3, 9 / 8, 11 / 11, 9 / 9
     - 619, 771, 552
     - +0.37
   * - ``L``
     - via stacks one cut wide
     - 5 / 4, 4 / 4, 7 / 7, 6 / 6
     - 752, 1,317, 484
     - +0.42
   * - ``M``
     - as ``J``, with the hand-out and broadcast nets held to Metal4 and above
     - 1 / 1, 4 / 4, 5 / 5, 4 / 4
     - n.a., 1,305, 1,154
     - +0.27

Routing resources and demand after the first routes, by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - ``I`` resource
     - ``I`` usage
     - ``J`` resource
     - ``J`` usage
   * - Metal2
     - 188,772
     - 48.3%
     - 208,114
     - 44.9%
   * - Metal3
     - 357,050
     - 37.6%
     - 357,050
     - 36.6%
   * - Metal4
     - 452,819
     - 35.1%
     - 501,174
     - 31.0%
   * - Metal5
     - 716,330
     - 22.0%
     - 716,330
     - 21.5%
   * - TopMetal1
     - 68,652
     - 20.0%
     - 68,652
     - 17.6%

By hot spot, final overflow in tracks:

.. list-table::
   :header-rows: 1

   * - place
     - ``I``
     - ``J``
   * - copy regions west of the tiles, x = 151 to 274 um
     - 47 on 42 edges
     - 3 on 3 edges (two at tile 3's north-west corner, one beside tile 2)
   * - north channel
     - 3 on 3 edges
     - none
   * - east of the tiles
     - 1 on 1 edge
     - 1 on 1 edge, beside the west cut macro

Runs ``J`` to ``M`` are the same cause at four strengths, and their final figures (4 to 9 tracks)
lie within the spread that ``top_16_route_overflow_2`` saw from build to build at the same load.
``J`` keeps two cuts in every via of the stack and gave the lowest figure. ``K``'s alignment to
the tracks and ``L``'s single cut gained nothing over it. ``M`` held the 441 nets of the hand-out
and broadcast buses to Metal4 and above; the overflow did not move, and the hold step after
routing then added 1,154 buffers, so it was dropped.

The drop
--------

Narrower stacks put more resistance between the straps and the rails. With the chip grid's feed
points (``make feed-points``), run ``J`` drops 11.44 mV (0.95%) on VDD and 16.50 mV (1.38%) on
VSS, against 0.76% and 1.12% on ``I``; the specification allows 2% at the top. The kit's
back-end rules, run on a 120 x 170 um window of ``J``'s GDS at tile 3's north-west corner with
three straps in it, found nothing inside the window, the same as the same window of ``I``; what
they found lay on the window's edge, where the clip cuts shapes.

Result
------

Run ``J`` is the shipped layout (``flow/puffin_dts/grid.tcl``). Its checks by
``signoff run signoff/puffin_dts.toml --only``:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  electrical   19 of 19 items passed, 343 s
   PASS  slack        45 of 45 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 810 s
   PASS  routing      6 of 6 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1559 s
   figures: ... cell_area_um2=1.1767e+06 ... setup_slack_ns=0.39787 hold_slack_ns=0.10124

Setup slack is 0.28 ns lower than on ``I`` (+0.679), as it was already at global route (+0.27
against +0.58 ns), and hold 8 ps higher; sign-off's own drop, from its sources, is 0.11% on VDD and
0.12% on VSS.

The overflow target of zero is still missed: 4 tracks on 4 edges, one each, from 52 on 47. What
is left stands where the hand-out bus turns down from the north channel into the copy regions at
tile 3's north-west corner, and beside the west cut macro. Detailed routing is clean.
