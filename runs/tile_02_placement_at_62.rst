Tile, placement at 62% and first route
======================================

The core was set from the first placement's cell area: 86 rows of 3.78 um and 3,425 sites of
0.48 um, 1,644.0 by 325.08 um, on a die of 1,653.6 by 332.64 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - at 62%
   * - placed cells
     - 22,282
     - 22,141
   * - placed to synthesized cells
     - 1.067
     - 1.060
   * - utilization
     - 60.41%
     - 61.85%
   * - setup WNS, slow, func
     - +0.841 ns
     - +1.050 ns
   * - hold, fast, ideal clocks
     - +0.046 ns
     - +0.035 ns

The worst placed path is stage 3 (``u_chi2.y_s2[0]`` to ``u_chi2.dy_s3[0]``, 38 cells, arrival
6.50 ns). The 31 by 8 partial products and the reciprocal's first product follow within 0.1 ns.
Every stage is inside the per-stage budget, so the RTL needs no change.

The same database went on through the clock tree, routing and finishing in the flow's own mode
(``scan_en`` and ``test_mode`` free). The tree has 1.34 to 1.40 ns of latency and 53 ps of skew,
and 104 hold buffers were added. Global routing had no overflow (24.65% of the resources used),
and detailed routing ended with no violation. The flow's extracted report gave +0.58 ns setup and
+0.04 ns hold. After the tree the tightest path is ``pipe_en`` into the pipeline clock gate
(+0.61 ns), because the gate's clock pin is about 1.1 ns ahead of the registers.

These flow figures are not sign-off figures. The sign-off run of this layout is recorded
separately.
