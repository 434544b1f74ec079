Both levels, release 2.0: the area changes and the first 2.0 floorplan
======================================================================

Record ``top_21_where_the_area_is`` found the flops fixed by the pipeline and named the
squares, ``scan_en``'s tree, synthesis effort and the top's row use as what could move. Each
change below was built on its own and judged by synthesis, by placement and, for what was kept,
by routed layouts of both levels signed off for slack at the slow and fast corners
(``signoff run ... --only slack,electrical``). Synthesis and layout ran at four or eight
threads on the work tree of commit ``fb75b21`` with the settings below.

Changes taken
-------------

.. list-table::
   :header-rows: 1
   :widths: 38 20 20 22

   * - change
     - tile, synthesized (um2)
     - top's own, synthesized (um2)
     - judged on
   * - none (release 1.1's function)
     - 291,447
     - 901,186
     - record ``top_21``
   * - squares from half squares in ``puffin_multiplier``: three in the tile, three in the pair
       unit's chi-square datapath
     - 279,483 (-4.1%)
     - 887,428 (-1.5%)
     - synthesis; tile placed and routed in 1.0's core: 320,301 um2 placed, flow WNS +0.64 ns
   * - and the pair arithmetic's two slope squares the same way
     - 279,334
     - 879,826 (-2.4%)
     - synthesis, estimate slack +0.17 ns (was +0.13)
   * - ``scan_en`` timed at the core period with the whole period inside the block, in the flow
       only
     - unchanged
     - unchanged
     - top placed: ``scan_en``'s tree 13,572 um2, from 18,195

A square ``a * a`` with ``a = h * 2^k + l`` is ``h^2 * 2^2k + 2 h l * 2^k + l^2``: two half
squares, which sit in one word, and one half product, where the general form takes two full
half products. Both forms were run on every operand against 1.1's (65,536 values for the 16-bit
squares at both drop widths, 16,384 for the 14-bit slopes) and agreed on all. The locked benches
pass at both levels (tile 10 of 10 items, top 16 of 16, ``event_cycles`` 1,020 and
``stall_cycles`` 552 as in 1.1), and ``make compare-1-1`` finds no difference at any port in its
19 runs.

``scan_en`` and ``test_mode`` are held by case analysis in every sign-off mode, so no sign-off
mode times them. The flow leaves ``scan_en`` free, so that hold repair sees the shift paths, and
timed it at the core period with 40% of the period outside, 5 ns for the tree to reach 11,400
flops, against a requirement of 24 ns inside a 40 ns shift cycle. The flow now gives it the
whole core period. The tile's ``scan_en`` budget, which its timing view carries to the top, is
unchanged.

Changes tried and not taken
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - change
     - result
     - why not
   * - synthesis at effort max, tile, before the squares
     - 287,567 um2 (-1.3%), estimate slack +0.29 to +0.02 ns
     - the margin goes; with the squares, effort max kept the medium build (no gain)
   * - synthesis at effort high, top, with the squares
     - 3,583,017 against 3,585,422 um2 with macros (-2,400 um2), estimate slack +0.17 to +0.01 ns
     - 0.3% for nearly all of the estimate's margin
   * - synthesis goal area, tile
     - 291,342 um2 (-0.04%), estimate slack +0.12 ns
     - no gain
   * - the reciprocal's seed carried as its 5-bit index and looked up again at stage 4
     - 18 fewer flops a reciprocal for a second 32-entry table, about 400 um2 net (estimated)
     - too small for a second table on the Newton step's path
   * - tie cells shared further
     - about 3,000 um2 at the top at best, from the fanout limit of 8
     - left, record ``top_21``

The first 2.0 floorplan
-----------------------

The tile's core was set at 62% from the placed figure above, 516,624 um2: 86 rows by 3,311 sites,
a tile of 1,598.88 by 332.64 um. The top narrows by the tile's 54.72 um, so that the gap west of
the cut macro (62.84 um) and the cut and pair region between the cut macros keep 1.0's widths,
and the south channel gives up 11 rows (41.58 um), which brings the die to 2,415.28 by 2,018.42 um,
4.875 mm2, 1.197:1. The north channel, the copy regions and the pin bands are 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (flow build, record ``top_21``)
     - first 2.0 floorplan
   * - tile placed cells, utilization
     - 332,043 um2, 62.13% (1.0's figure, same netlist)
     - 319,911 um2, 61.92%
   * - tile routed cells (without fill)
     - 345,266 um2
     - 332,124 um2
   * - tile setup / hold slack, sign-off, func
     - +0.587 / +0.056 ns (record ``signoff_04``)
     - +0.697 / +0.053 ns
   * - tile global-route overflow
     - 0
     - 0
   * - top's own cells placed, utilization
     - 1,122,555 um2, 56.74% of 1,978,335 um2
     - 1,096,714 um2, 59.44% of 1,845,047 um2
   * - top's own cells routed (without fill)
     - 1,181,550 um2
     - 1,158,906 um2
   * - of which hold and SRAM hold
     - 11,057 + 5,507 um2
     - 18,240 + 6,851 um2
   * - top setup / hold slack, sign-off, func
     - +0.398 / +0.087 ns (the ECO'd top, record ``signoff_04``)
     - +0.576 / +0.088 ns
   * - top global-route overflow: first routes, after design repair, after timing repair, final
       (tracks / edges)
     - final 4 / 4 (1.0's release layout)
     - 19 / 19, 28 / 26, 31 / 27, 27 / 26
   * - die
     - 2,470 x 2,060 um, 5.088 mm2
     - 2,415.28 x 2,018.42 um, 4.875 mm2

Detailed routing ended with no violation at both levels. ``signoff run --only slack,electrical``
passed at both: 42 of 42 and 19 of 19 items in the tile, 45 of 45 and 19 of 19 at the top.

The global route of the first floorplan
---------------------------------------

The top's global route ends 27 tracks over on 26 gcell edges, after 19 on 19 at the end of the
first routes (all horizontal there but one: Metal3 on 15, Metal5 on 3, Metal2 on 1), 28 on 26
after design repair and 31 on 27 after timing repair. Those of the first routes nearly all lie in one column of the north channel, x = 576 to 590 um from the tile
column's top (y = 1,644) to the track SRAMs' halo (y = 1,806), under the TopMetal1 strap at
x = 586.6 um, whose via stacks take horizontal capacity; the rest are at the copy regions by tile
3's north-west corner. The nets there are the track SRAMs' read data on its way west to the tile
ports and east to the cut, tile 3's broadcast copies, clock nets, and cells of the pair unit's
chi-square datapath, which the placer has spread into the north channel's west part now that the
top fills 59.4% of its rows: that part holds 64% of cells at placement, against 57% in the cut and
pair region. Three ideas were tried at global route and failed:

- ``PLACE_DENSITY`` 0.60 spread the cells further, into the channel too: 26 tracks on 22 edges
  after the first routes and 35 on 31 at the end.
- A 45% partial placement blockage over the north channel west of x = 1,600 um pushed cells into
  the west region, where 2,753 nets then had to cross 1,531 tracks and global routing stopped.
- An inclusive region for the pair unit: the router closes a region to every other cell, and the
  rest of the top went over 100% utilization.

The overflow is the open item of this floorplan; it stands in ``signoff/pending`` with this
figure.
