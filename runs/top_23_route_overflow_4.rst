Top, global-route overflow on release 2.0's smaller die
=======================================================

Release 2.0's die (2,415.28 x 2,018.42 um, tile 1,598.88 x 332.64 um, ``PUFFIN_SOUTH_CHANNEL``
45.42 um) ends the top's first build with global routing 19 tracks over the adjusted capacity on
19 gcell edges after the first routes, and 27 on 27 after the repairs at that stage. The top's
own cells fill 59.4% of its rows, against 56.7% in release 1.0, and the placer raises its target
density from 0.62 to 0.66 because the copy regions are closed to other cells. This is the fifth
attempt at zero, after ``top_11_route_overflow``, ``top_14_antenna_and_port_buffers``,
``top_16_route_overflow_2`` and ``top_17_route_overflow_3``.

Every run below is the flow's global route (``make grt LEVEL=puffin_dts NUM_CORES=4``) from the
same synthesized netlist and tile views, judged by the router's ``GRT-9010`` lines and the four
congestion reports of that stage, and by the nets on the overflowing edges, read from the route
guides. The flow is repeatable to the bit from the same inputs, so further draws of the placer
(``GLOBAL_PLACEMENT_ARGS=-random_seed 2`` and up) stand in for the spread from build to build.

What the edges hold
-------------------

Of the first build's 19 edges, 18 are horizontal and lie in the north channel, in the gcell
columns of the VSS straps at x = 586.6 and 471.4 um, and one is vertical on the west side,
between the copy regions of tiles 2 and 3. Under a strap a horizontal gcell edge has 19 or 20
tracks, against 22 or more between straps, because each rail stack's Metal3 pad and the Metal5
pad of its TopVia1 close two or three tracks in the gcell.

Counted across the channel's 22 gcell rows, about 420 nets cross x = 583.2 um on Metal3 and
Metal5. From x = 450 to 640 um the count is 390 to 430, and from x = 700 to 1,800 um about 300.
Each row takes 22 tracks at most, 484 in all.

.. list-table:: Nets across x = 583.2 um in the north channel, first build, by the register that drives them
   :header-rows: 1

   * - source
     - nets
   * - pair unit, mostly the chi-square y branch (``u_pair_unit.u_pair_math.u_chi2``)
     - 150
   * - track read data (``u_track_feeder.read_data``)
     - 88
   * - track feeder (write data, addresses)
     - 70
   * - ports, cut, clocks, settings
     - 33
   * - other gates and buffers
     - 80

The read data (128 bits, each to the copy regions in the west and to the cut in the east) and
the write data to the macros' inputs east of the line cross it whatever the placement, about 230
nets. The rest comes from the cells that stand in the channel. The y branch of the chi-square
(the y reciprocal, square and weighted products and their delay stages, 5,369 cells and
78,400 um2 as synthesized) is a long pipeline with few wires to the rest of the pair unit, and
the placer spread it over x = 0 to 1,000 um of the north channel. Its own wires make up most of
the crowded stretch. Its x twin lies in the south channel, which carries only the track tail and
the vertex memory's buses.

Runs
----

Each row names the run whose changes it keeps. Hold buffers after routing are given for the runs
taken through ``make finish``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow: first routes, after design repair, after timing repair, final (tracks / edges)
     - hold buffers (tree, global route, after routing)
     - setup WNS at global route (ns)
   * - base
     - none (first 2.0 build)
     - 19 / 19, 28 / 27, 31 / 30, 27 / 27
     - 584, 1,412, 353
     - +0.355
   * - base, second draw
     - 
     - 17 / 17, 32 / 32, 30 / 30, 23 / 23
     - 531, 1,281
     - +0.284
   * - ``A``
     - in the north channel and on the west side each rail keeps its stack at every other strap
       of its net only
     - 3 / 3, 9 / 8, 11 / 11, 8 / 8
     - 462, 876
     - +0.614
   * - ``A``, second draw
     - 
     - 7 / 7, 24 / 23, 28 / 26, 21 / 20
     - 531, 1,029
     - +0.483
   * - ``A3``
     - as ``A``, every third strap
     - 3 / 3, 11 / 11, 26 / 26, 19 / 19
     - 732, 989
     - +0.544
   * - ``B``
     - as ``A``, and the pair unit's nets weighted 3 in placement
     - 21 / 21, 29 / 27, 27 / 26, 25 / 25
     - 621, 1,042
     - +0.629
   * - ``C``
     - as ``A``, and a routability target of 0.9 in global placement
       (``-routability_target_rc_metric``)
     - 6 / 5, 11 / 10, 11 / 10, 8 / 8
     - 527, 1,150
     - +0.474
   * - ``D``
     - as ``E``, and a partial blockage of 50% over x = 400 to 700 um of the north channel
     - 485 / 361, 576 / 456, 761 / 600, 694 / 555
     - 536, 904
     - +0.510
   * - ``E``
     - as ``A``, and the blockages of the channels between tiles go on across the copy regions'
       width
     - 7 / 7, 11 / 11, 19 / 19, 14 / 14
     - 562, 644
     - +0.720
   * - ``E``, second draw
     - 
     - 4 / 3, 9 / 8, 27 / 20, 13 / 9
     - 534, 1,685
     - +0.854
   * - ``G``
     - as ``E``, one rail in four keeps its stack, south channel too
     - 3 / 3, 3 / 3, 5 / 5, 3 / 3
     - 575, 962, 460
     - +0.717
   * - ``H``
     - as ``G``, every other rail
     - 8 / 8, 14 / 13, 11 / 11, 11 / 11
     - 560, 1,413, 546
     - +0.909
   * - ``I``
     - as ``E``, but every other rail keeps its stack in the north and south channels only, each
       kept stack with its cuts up to Via4 three times over
     - 6 / 6, 9 / 9, 10 / 10, 9 / 9
     - 838, 1,014, 557
     - +0.854
   * - ``J``
     - as ``E``, but all stacks in the north and south channels end on a Metal4 strap under the
       TopMetal1 strap, and one rail in four keeps the cuts up to TopMetal1, with the west side's
       stacks as in the base
     - 2 / 2, 8 / 8, 6 / 5, 6 / 6
     - 559, 979, 406
     - +0.910
   * - ``J``, second draw
     - 
     - 5 / 5, 7 / 7, 6 / 6, 6 / 5
     - 469, 1,112
     - +0.743
   * - ``K``
     - as ``J``, and the y branch in a region from x = 1,100 um to the east cut macros
     - 9 / 9, 14 / 14, 35 / 33, 31 / 31
     - 615, 909
     - +0.628
   * - ``K2``
     - as ``K``, the region from x = 1,300 um
     - 2 / 2, 2 / 2, 3 / 3, 1 / 1
     - 583, 881
     - +0.783
   * - ``K2``, second draw
     - 
     - 1 / 1, 19 / 13, 21 / 20, 8 / 8
     - 748, 663
     - +0.700
   * - ``K3``
     - as ``K2``, the region leaves the top of the cut gap free
     - 1 / 1, 2 / 2, 4 / 4, 1 / 1
     - 599, 846, 664
     - +0.467
   * - ``K3``, second draw
     - 
     - 2 / 2, 4 / 4, 9 / 9, 1 / 1
     - 915, 951
     - +0.482
   * - ``K3``, third draw
     - 
     - 19 / 16, 16 / 15, 15 / 15, 15 / 15
     - 553, 939
     - +0.826
   * - ``L``
     - as ``K3``, and blockages over the halo bands above and below the column, across the copy
       regions' width
     - 1 / 1, 4 / 4, 3 / 3, 2 / 2
     - 462, 1,232
     - +0.571
   * - ``L``, second draw
     - 
     - 7 / 5, 9 / 9, 5 / 5, 5 / 5
     - 556, 587
     - +0.695
   * - ``M``
     - as ``K3``, and six more incremental routing passes after the last repair
     - final 1 / 1 after every pass, in both draws
     - as ``K3``
     - as ``K3``

Supply stacks and the drop
--------------------------

The cut layers Via1 to Via4 have 20 ohms a cut and TopVia1 4 ohms, so a two-cut stack from a
rail to a strap is about 42 ohms. Fewer stacks feed a rail from fewer straps, and the drop at
the chip grid's feed points (``make feed-points``) rose where the channels' cells draw most,
over the chi-square branch at x = 100 to 700 um of the north channel and in the south channel.

.. list-table::
   :header-rows: 1

   * - run
     - drop at the feed points, VDD / VSS
   * - base
     - 0.76% / 0.83%
   * - ``H``, every other rail
     - 1.75% / 2.19%
   * - ``G``, one rail in four
     - 5.77% / 5.59%
   * - ``I``, every other rail, cuts up to Via4 three times over
     - 1.68% / 1.83%
   * - ``J``, Metal4 straps
     - 0.92% / 0.96%
   * - ``K3``
     - 1.08% / 1.00%

``J`` keeps every rail on every strap of its net up to Metal4, so the drop hardly moves, and it
takes the Metal5 pads out of three gcells in four under each strap of the channels. A gcell
edge under a strap whose rail lost those cuts has 21 or 22 tracks.

The fixes of ``K3``
-------------------

- ``flow/puffin_dts/grid_stacks.tcl`` (``POST_PDN_TCL``, ``PUFFIN_STACK_STEP`` 4): in the north
  and south channels the rail stacks end on a Metal4 strap, 0.61 um wide, under each TopMetal1
  strap, and one rail in four keeps the cuts from Metal4 to TopMetal1. It then runs the supply
  check of ``grid_check.tcl``, which still finds every shape of VDD and VSS connected.
- ``flow/puffin_dts/macros.tcl``: the blockages of the channels between tiles go on across the
  copy regions' width, so that no cell stands between two regions where the hand-out and
  broadcast buses cross to the lower tiles. Without it, the rows between the regions of tiles 2
  and 3 held cells at 56% (79% after repair) and the buses overflowed there.
- ``flow/puffin_dts/regions.tcl`` (``PUFFIN_BRANCH_BOX``, ``PUFFIN_BRANCH_STRIP``): the
  chi-square y branch stands in a region in the east of the north channel, from x = 1,300 um to
  the east cut macros, less the top of the cut gap and a 30 um strip below the track macros'
  halo for the second macro's capture registers and hold buffers. Its named registers are found
  by name, and each unnamed gate of the synthesized netlist takes the side that most of its
  neighbours are on. The region holds 5,369 cells and 78,400 um2 in about 117,000 um2 (66%). As the
  router closes a region to every other cell, its size matters: from x = 1,100 um (``K``) it was
  53% full, and the cells that it pushed out stood at 80 to 100% along its west edge, where the
  overflow moved.

With the branch in the east, the crossings of the north channel are flatter: at most 403 nets
west of x = 800 um and 413 east of it, against 430 and 352 in the first build.

Result
------

``K3`` was the candidate. Its global route ends 1 track over on 1 edge, from 27 on 27. Its
finish (``make finish LEVEL=puffin_dts NUM_CORES=8``, the same figures as at four threads):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ``K3``
   * - overflow after global route, final (tracks / edges)
     - 27 / 27
     - 1 / 1
   * - detailed routing violations
     - 0
     - 0
   * - worst setup slack of the flow (``6_finish.rpt``, ns)
     - +0.60
     - +0.64
   * - worst hold slack of the flow (``6_finish.rpt``, ns)
     - +0.40
     - +0.31
   * - hold buffers after routing
     - 353
     - 664
   * - drop at the feed points, VDD / VSS
     - 0.76% / 0.83%
     - 1.08% / 1.00%

``K3``'s settings and the first build were also placed with four more draws each. Final
overflow in tracks, after the repairs:

.. list-table::
   :header-rows: 1

   * - draw (``-random_seed``)
     - 1 (the flow's)
     - 2
     - 3
     - 4
     - 5
   * - base
     - 27
     - 23
     - 12
     - 9
     - 12
   * - ``K3``
     - 1
     - 1
     - 15
     - 3
     - 7

The target of zero is not met. What is left are single tracks at the tile column's two west
corners, horizontal at tile 3's north-west corner (x = 266.4 um, y = 1,641.6 um, where the tile
covers part of the gcell and 11 tracks remain) and vertical at tile 0's south-west corner
(x = 266.4 to 273.6 um, y = 237.6 um). The nets there are clock nets and buffered nets that
turn round the corner. The spread from draw to draw is wide. The median falls from 12 tracks to
3, but the third draw of ``K3`` ends at 15, above two draws of the base, with edges at both west
corners, at tile 3's north-east corner, on the west side beside tile 3's copy region and beside
the west cut macro in the pair area. Away from the corners the north channel holds at most three
edges of one track in any draw of ``K3`` (draw 5 has two at the region's west edge, x = 1,296 um),
against 22 in the base's first draw.

Not kept:

- Fewer whole stacks (``A``, ``A3``, ``G``, ``H``): the overflow fell, but the drop went to 2.2%
  and more (measured on ``G`` and ``H``), over the top's share of 2%. Three times the cuts in
  the stacks that stay (``I``) brought it back to 1.83% without a better route.
- Weighting the pair unit's nets (``B``): the APB registers moved into the west of the north
  channel and the y branch stayed, with the same overflow.
- A partial blockage (``D``): the placer emptied the box instead of filling it to 50%, and the
  cells piled up at 100 to 120% on both sides of it.
- A lower routability target (``C``), blockages over the halo bands at the column's corners
  (``L``) and more incremental routing passes (``M``) changed nothing beyond the spread between
  draws.
- A region adjustment of Metal3 in the north channel (``set_global_routing_region_adjustment``,
  0.4) took that share away on top of the layer's 0.5, and the overflow rose to 446 tracks. The
  router's region adjustments only cut capacity.

On the register copies' RTL
---------------------------

The runs above are on the RTL of ``fb75b21``. Record ``top_24_register_copies`` then took the loop
phase's copy out (``068c683``), which gives the placer another netlist and another draw. Built
from it at eight threads, with and without the fixes above (overflow read from the same four
congestion reports, first routes to final):

.. list-table::
   :header-rows: 1

   * - build
     - overflow (tracks / edges)
     - worst setup slack of the flow (ns)
     - rows filled at placement
   * - ``068c683`` as committed
     - 7 / 7, 21 / 19, 19 / 17, 14 / 13
     - +0.78
     - 59.55%
   * - ``068c683`` with ``K3``'s fixes
     - 5 / 5, 10 / 10, 12 / 11, 12 / 11
     - +0.67
     - 59.65%

With the fixes the edges left are at tile 3's north-west corner (x = 266.4 um) and along the
branch region's west edge at x = 1,296 um, where the cells that the region keeps out stand; the
north channel west of the region holds none. The sign-off's checks of routing, slack, electrical rules, the supply grid, antennas, DRC and
IR drop were then run on that layout (``signoff run ... --only``). The electrical check failed on
one pin: ``max_cap21324``, a ``sg13g2_buf_1`` in the north channel at x = 877 um, drives
322.7 fF against the limit of 300 fF, on a net that runs 1,130 um east to an inverter at
x = 2,011 um, across the branch region. The router closes a region to every other cell, repair
buffers included, so a net that crosses the region gets no buffer inside it. Routing, slack
(45 of 45 items), grid and antennas passed. LVS passed 14 of its 15 items and could not judge
the tile inside, since that work tree held no sign-off report of the tile. DRC passed (3 of 3 items,
so the Metal4 spines and the stacks that end on them meet the kit's rules) and so did the static
IR drop at the sign-off's sources (2 of 2). Only the electrical check stands against the fixes.

``K3``'s fixes therefore do not land: main keeps the flow of the first 2.0 floorplan, whose
layout at ``068c683`` passes every sign-off check of its level but the record of figures (which
the release run writes again) and ends global routing at 14 tracks on 13 edges. The three fixes
are not kept in the repository, and section The fixes of ``K3`` above describes them. The target of zero is missed after
this fifth attempt, the first on release 2.0's die. Its best figure is ``K3``'s 1 track on 1 edge
on the RTL of ``fb75b21``, which does not pass the electrical check on the RTL as it stands.

The next step is at the corners and at the region's edge: the buses turn round the column's west
corners in gcells that the tiles partly cover, where the placer and the repairs put clock and
repair buffers, and the cells that the region keeps out pile up along its west edge.
