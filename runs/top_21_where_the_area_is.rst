Both levels, release 2.0: where the area is
===========================================

Release 1.1's function, as the sources hold it since record ``top_20_release_2_fold``, was built
through the flow from a clean build folder at eight threads, tile first and the top on the tile's
routed views, at commit ``1a7a9f5``. Its synthesized top is release 1.1's patched synthesis byte
for byte. The layout is the flow's, not release 1.1's ECO layout, so its placement, tree and
repair cells are those that the flow gives this netlist. ``make size-table`` counted the
synthesized levels by unit, and ``make layout-cells`` (new with this record) the cells that
layout added, by cause, from the placed (``3_place``) and routed (``6_final``) databases.

Synthesized, by unit
--------------------

.. list-table:: Tile, synthesized (``make size-table LEVEL=puffin_tile``)
   :header-rows: 1
   :widths: 46 12 10 16

   * - unit
     - cells
     - flops
     - area (um2)
   * - distance products (stages 1-2), five multipliers
     - 4,806
     - 272
     - 57,254
   * - slope variance products (4-5)
     - 1,801
     - 108
     - 21,748
   * - reciprocal x, reciprocal y (7-12)
     - 2,546 + 2,535
     - 223 + 223
     - 33,041 + 32,936
   * - residual squares (11-12)
     - 2,071
     - 148
     - 25,834
   * - weighted squares (13-14), two 31 x 16
     - 4,651
     - 212
     - 52,543
   * - delay lines, sums, saturation
     - 1,926
     - 688
     - 45,515
   * - track registers, vertex and side bits, minimum, gates, shared
     - 600
     - 431
     - 22,576
   * - **tile**
     - **20,936**
     - **2,305**
     - **291,447**

.. list-table:: Top's own logic, synthesized (``make size-table LEVEL=puffin_dts``)
   :header-rows: 1
   :widths: 46 12 10 16

   * - unit
     - cells
     - flops
     - area (um2)
   * - pair math: chi-square datapath
     - 20,316
     - 1,806
     - 265,828
   * - pair math: reciprocal
     - 2,575
     - 223
     - 33,237
   * - pair math: difference line (1-12), 132 bits
     - 2,277
     - 1,584
     - 84,423
   * - pair math: tag line (1-27), 32 bits
     - 864
     - 864
     - 42,326
   * - pair math: products, zs and side lines
     - 7,418
     - 872
     - 105,778
   * - sorter
     - 4,469
     - 1,053
     - 81,365
   * - pair unit: descriptor, read sequence, track i
     - 479
     - 234
     - 13,745
   * - vertex feeder
     - 1,854
     - 1,341
     - 70,874
   * - APB registers and crossings
     - 2,367
     - 1,217
     - 72,070
   * - tile ports (copies, capture, tag line)
     - 1,868
     - 912
     - 54,432
   * - track feeder
     - 1,283
     - 703
     - 39,574
   * - cut
     - 667
     - 470
     - 24,887
   * - loop control, reset synchronizers, shared
     - 950
     - 96
     - 12,646
   * - **top's own logic**
     - **47,387**
     - **11,375**
     - **901,186**

Flops are the larger part of both levels once swapped for scan flops (``sg13g2_sdfrbpq_1``,
63.5 um2): 2,305 flops are 146,000 um2 of the tile's 345,000 um2 after layout (42%), and 11,375
are 722,000 of the top's 1,182,000 um2 (61%). They are the pipeline that the latency, the word
widths and full scan fix. The pair unit is 70% of the top's synthesized logic, and its
chi-square datapath is the tile's datapath again.

What layout adds
----------------

.. code-block:: text

   puffin_tile 6_final: synthesized 291,529 um2, layout 345,266 um2 without fill, difference +53,737
     scan +33,492 (2,305 flops), ports +1,517, repair +6,042 (13,078 added, 7,201 removed),
     clock +7,334 (635 cells), hold +1,914, ties +2,345 (325), diodes +1,094
   puffin_dts 3_place: synthesized 901,383 um2 of standard cells, layout 1,122,555, difference +221,172
     scan +165,216, ports +2,838, repair +32,463, SRAM hold +189, ties +20,466
   puffin_dts 6_final: layout 1,181,550 um2, difference +280,167
     scan +165,216, ports +2,843, repair +38,939 (58,213 added, 19,686 removed),
     clock +36,101 (2,099 cells), hold +11,057 (1,347), SRAM hold +5,507 (462), ties +20,466 (2,822)

The routed top's repair, hold and port cells by the driver of their buffer tree, largest first:

.. code-block:: text

   group                                 cells        area   repair     hold     port
   scan_en                                2482   +22019.56 +21943.35   +30.84   +45.36
   u_track_feeder.read_data[*]             742    +6880.20  +5709.92 +1170.29    +0.00
   trk_data[*]                             686    +4985.97     +0.00 +3940.88 +1045.09
   u_track_feeder.port_data[*]             415    +4824.49  +2191.80 +2632.69    +0.00
   core reset to the counters' RESET_B     227    +2126.48  +2090.19   +36.29    +0.00
   u_vertex_feeder.port_data[*]            130    +1720.05   +181.44 +1538.61    +0.00
   vtx_data[*]                             186    +1613.00     +0.00 +1264.64  +348.36
   u_vertex_feeder.capture_data[*]         120     +856.40   +841.88   +14.52    +0.00

The tie cells hold the reset pins of the 10,636 flops without a reset and the SRAMs' BIST pins.
The library's fanout limit of 8 keeps them near 6 loads each, so merging them further would save
about 3,000 um2 and was not pursued. The clock tree is within a third of the least that the
fanout limit of 8 allows (11,375 sinks need at least about 1,630 buffers); the pair arithmetic's
single gate takes 890 of its cells.

What can move
-------------

- The squares. The tile has three 16-bit squares and the pair unit's chi-square datapath three
  more, each built as a full multiplier with operand b split in halves. A square needs about half
  the partial products. The pair arithmetic's two slope squares are split the same way.
- ``scan_en``. Its tree is the largest single item that layout adds at the top, 22,020 um2 for
  about 11,400 loads, where a fanout-8 tree of the smallest buffer would take about 11,800. The
  flow times ``scan_en`` at the core period with 40% of it outside the block, five times tighter
  than its shift budget.
- Synthesis effort and goal, at each level.
- The floorplan: the top's rows are 56.7% full at placement (1,122,555 um2 over 1,978,335 um2),
  below the tile's 62%.

The flops stay. The tag and difference lines carry fields from the cut memory's read to the
sorter and to the chi-square, with no second read port to fetch them later, and a register file
of the event's 32 identifiers in place of the tag line's 24 identifier bits would cost more in
multiplexers than its flops save. The record ``top_22_area_changes`` takes these up one by one.
