Top, clock tree by branch
=========================

The routed top of ``top_08_signoff`` clocked its 11,104 registers at 3.50 ns (slow corner) through
3,166 buffers, with 0.59 ns of skew. With 5% derates on both sides, that much latency costs up to
0.35 ns of the 8.316 ns period wherever launch and capture part near the root. ``make
clock-report`` now lists the ``clk`` tree by branch: the registers behind each of the 83 clock
gates, the ungated registers, each SRAM and each tile, with the buffers that serve only that
branch, their levels from the root, the span of the sinks and the latency at them. Its figures
are late arrivals at the slow corner with the 5% derate, so they stand above the sign-off's mean
(3.59 against 3.50 ns before).

Cause
-----

The report on the routed layout of ``top_08_signoff``:

.. code-block:: text

   buffers 3166, levels 10 to 22, sinks 11115
   registers 11104: latency 3.426 to 3.922 ns, mean 3.588 ns, spread 0.496 ns, worst slew 84 ps

   branch                      sinks  buffers  levels    span (um)  min (ns)  mean (ns)  max (ns)
   registers behind 83 gates   10731  2968     17 to 22  4466       3.426     3.582      3.922
   ungated registers           373    89       18 to 19  3718       3.488     3.754      3.877
   SRAMs                       7      15       12 to 19  4229       2.551     3.177      3.512
   blocks                      4      4        10        1066       2.155     2.187      2.221
   shared by several branches         90

Where the buffers and the latency went:

- The latest register (``u_apb_regs.g_counter[9].count[24]``) lies 430 um from the ``clk`` pin
  on the north edge, but its path ran through 19 cells over 3,400 um to reach it at 3.92 ns.
  Cells took 3.77 ns of that and wires 0.15 ns. Most stages were ``sg13g2_buf_1`` and ``_2`` at
  0.19 to 0.32 ns each, a few microns to 400 um apart. The tree is balanced, so every branch is
  delayed to the deepest one, and the wire length of the trunk costs little.
- The tree had 10 levels before it reached a tile pin and 17 to 22 before a register. The leaves
  held 5.1 sinks on average, in 2,191 leaf buffers, although the cluster size and the fanout limit
  allow 8. The settings asked for a buffer every 160 um. The tree builder reported that it could
  not keep that distance (its cells stood up to 409 um apart), but the tree it built was still cut
  into short stages of small cells.
- The deepest branch is that of the pair math gate (``u_pair_unit.u_pair_math.u_clock_gate``),
  which clocks 5,380 registers across the east side and the south edge (4,095 um of half
  perimeter). The tree reached the gate at 1.31 ns and spent another 2.1 to 2.3 ns and 1,547
  buffers below it.
- The SRAMs and tile pins do not have a tree of their own. 3,092 buffers serve only registers,
  15 only SRAMs, 4 only tiles, and the other 55 serve registers and macros together. Hanging the
  SRAMs on the register tree therefore changes nothing here. The SRAMs were clocked up to 0.9 ns
  before the registers on purpose, since the tree builder spends skew on timing when no bound is
  given.
- The tiles' pins were clocked at 2.16 to 2.22 ns, and their views add 1.21 ns of insertion, so
  the tiles' registers stood at 3.37 to 3.44 ns, within the spread of the top's. The tree builder
  already balances the pins against the views.
- None of the 3,166 buffers is a hold buffer. The 2,195 hold buffers (828 after the tree and 1,367
  at global route) sit on data paths. Of the pins that they drive, 737 are scan inputs, 586 data
  inputs, 136 SRAM data inputs, 10 SRAM address inputs, 95 scan enables, and 629 are further hold
  buffers.

With at most 8 loads a buffer, 11,104 registers need at least five levels, and a gated branch
adds its gate. The cluster size of 8 is the fanout limit itself and cannot be raised. The root
stage, the port's driver over 360 to 610 um and the first buffer, costs 0.28 to 0.33 ns in every
tree below and gave no cause for a change.

Fix
---

Each change was run from the placed top of this branch through the tree and global routing, and
judged there. With the old settings that placement gave exactly the tree of ``top_08_signoff``
(3,166 buffers, then 828 and 1,367 hold buffers).

1. No buffer distance. The tree fell to 15 levels and 2,016 buffers, the leaves filled to 7.0
   sinks on average, and latency fell by 1 ns.
2. The tree builder's own option to copy clock gates, for the pair math gate, gave exactly the
   same tree. The project's gates are kept untouched, so none was copied, and the option is not
   used.
3. A skew bound of 0.25 ns, half the 0.5 ns within which the sign-off wants the registers on port
   paths, since routing had added 0.3 ns to the tree's spread. The tree builder then clocked the
   SRAMs with the registers, and the whole tree came out 0.3 ns earlier, with the tile pins at
   1.0 ns.

The top's settings now build the tree without a distance and with the bound (``CTS_ARGS`` with
``PUFFIN_CLOCK_SKEW = 0.25``). The bound applies to ``pclk`` too, which now takes 82 buffers
instead of 103. The tile's tree is unchanged.

.. list-table:: After the tree, placement parasitics
   :header-rows: 1

   * - figure
     - 160 um (before)
     - no distance
     - no distance, skew bound
   * - ``clk`` buffers
     - 3,166
     - 2,016
     - 1,969
   * - levels
     - 10 to 22
     - 6 to 15
     - 4 to 12
   * - register latency, mean (ns)
     - 3.577
     - 2.617
     - 2.238
   * - register spread (ns)
     - 0.202
     - 0.131
     - 0.125
   * - hold buffers added
     - 828
     - 672
     - 628
   * - setup WNS, slow / fast (ns)
     - +0.026 / +2.542
     - +0.538 / +2.740
     - +0.638 / +2.699
   * - hold WNS, fast / slow (ns)
     - +0.100 / +0.199
     - +0.100 / +0.210
     - +0.100 / +0.228

.. list-table:: After global routing, global-route parasitics
   :header-rows: 1

   * - figure
     - 160 um (before)
     - no distance
     - no distance, skew bound
   * - register latency, mean (ns)
     - 3.594
     - 2.496
     - 2.182
   * - register spread (ns)
     - 0.774
     - 0.533
     - 0.470
   * - hold buffers added
     - 1,367
     - 829
     - 549
   * - setup WNS, slow / fast (ns)
     - +0.301 / +2.707
     - +0.808 / +2.918
     - +0.923 / +2.970
   * - hold WNS, fast / slow (ns)
     - +0.101 / +0.295
     - +0.101 / +0.220
     - +0.100 / +0.254
   * - overflow (tracks)
     - 306
     - 162
     - 183

Slacks are in the flow's mode, from the stage databases with both corners loaded. The worst setup
paths before were ``scan_en`` into the tiles and into the ``pclk`` snapshot registers: their
budget counts from the mean ``clk`` arrival, so they gained the whole fall in latency. After the
change the worst is a read of track SRAM 1 into ``read_data`` at +0.92 ns, since that SRAM is no
longer clocked early.

Result
------

The settings of the last column went through detailed routing and finishing once. Detailed routing
ended with no violation and the antenna repair left none.

.. list-table:: Routed top
   :header-rows: 1

   * - figure
     - before (``top_08_signoff``)
     - after
   * - ``clk`` buffers
     - 3,166
     - 1,969
   * - levels
     - 10 to 22
     - 4 to 12
   * - register latency, late, extracted (ns)
     - 3.426 to 3.922, mean 3.588
     - 2.050 to 2.355, mean 2.156
   * - register spread (ns)
     - 0.496
     - 0.305
   * - tile pins, with the views' insertion (ns)
     - 2.155 to 2.221, 3.366 to 3.435
     - 0.913 to 0.919, 2.139 to 2.145
   * - SRAM clock pins (ns)
     - 2.551 to 3.512
     - 1.951 to 2.156
   * - hold buffers (after the tree, at global route)
     - 2,195 (828, 1,367)
     - 1,177 (628, 549)
   * - standard cells, area
     - 61,633, 1,213,180 um2
     - 59,490, 1,191,950 um2
   * - setup WNS, flow's final report (ns)
     - +0.259
     - +0.909
   * - hold WNS, flow's final report (ns)
     - +0.064
     - +0.056
   * - sign-off setup / hold (ns)
     - +0.642 / +0.044
     - +0.671 / +0.005
   * - sign-off ``clk`` latency, skew, port skew, clock slew
     - 3.50 ns, 0.59 ns, 0.26 ns, 55 ps
     - 2.15 ns, 0.26 ns, 0.08 ns, 68 ps

The report figures come from ``make clock-report`` on each routed layout with the flow's
extraction. The sign-off figures are from ``--only slack,electrical,clocks`` on the new layout,
with the tile views of ``top_08_signoff``. All three checks passed. The mean ``clk`` arrival is
now 2.15, 1.38 and 0.93 ns at the slow, typical and fast corners, and that of ``pclk`` 0.86 and
0.36 ns at slow and fast.

Setup at sign-off gained only 29 ps. Its worst path, from tile 3's port unit to tile 2's
(``g_port[3].u_port.result_pending`` to ``g_port[2].u_port.result_pending``), is 5.9 ns of data,
of which the register's output into 185 fF takes 1.1 ns, and the clock costs it 13 ps net of
the common path. Hold lost 39 ps:

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.004698 ns (at least 0),
     u_track_feeder.read_data[63]$_DFF_P_/Q to u_cut.u_cut_sram_0.u_macro/A_DIN[63]

     0.8602 ^ u_track_feeder.read_data[63]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1.3144 ^ u_cut.u_cut_sram_0.u_macro/A_DIN[63] (RM_IHPSG13_1P_64x64_c2_bm_bist)
     0.8943 ^ u_cut.u_cut_sram_0.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
     0.3749    1.3097   library hold time

The SRAM's hold time at the fast corner is 0.375 ns. Before, the tree clocked that SRAM 0.5 ns
before the registers that write it (3.21 against 3.70 ns, slow corner), which hold into it used.
It is now clocked 0.21 ns before them (2.00 against 2.21 ns), and at the fast corner 34 ps after
the register of the path above. The flow's hold margin of 0.1 ns left 5 ps at sign-off.

What is open
------------

- The latency now has two floors of about 2.2 ns: the tiles (0.92 ns to the pins and 1.23 ns in
  the views) and the pair math gate (0.73 ns to the gate and 1.3 to 1.4 ns below it). Going lower
  needs both a faster trunk to the tile pins and copies of that gate near its registers, which
  the tree builder does not make for a gate that is kept untouched.
- The register spread still grows between the tree and routing (0.125 ns after the tree, 0.47 ns
  at global route, 0.31 ns extracted).
- The hold margin of 0.1 ns, which the SRAMs asked for, applies to every endpoint. Whether it,
  rather than skew, sets most of the remaining hold buffers on scan paths was not checked.
- Hold into the SRAMs' data inputs now passes sign-off by 5 ps. A larger hold margin on those
  pins alone, or on the SRAMs' clock pins a little earlier than the registers, was not tried.
- The integration notes still give the latencies of ``top_08_signoff`` (3.50 ns at slow for
  ``clk``, the tiles' pins 1.3 ns and the SRAMs up to 0.9 ns before the registers). They follow
  once this layout has a whole sign-off run.
- Only the slack, electrical and clocks checks were run on the new layout. The whole sign-off,
  flat timing and the stricter antenna deck were not.
