Tile, stage table of the routed tile
====================================

The tile has 17 pipeline stages (0 to 16) and a next-track register that is loaded from the port
ahead of stage 0. We measured the worst register-to-register path into each stage on the routed
tile of ``tile_02_placement_at_62`` (``6_final.odb`` with its ``6_final.spef``), at the slow
corner in func mode, with propagated clocks::

    make stage-table LEVEL=puffin_tile

``scripts/stage_table.tcl`` puts every register into a stage by its name (the ``_s<k>`` suffixes,
``valid_stage[k]`` and its neighbours, the multipliers' partial products and products, and the
reciprocal's ``_r<k>`` registers counted from stage 6). It stops if a register has no stage, if a
stage has no register, or if any register-to-register path starts anywhere but in the stage before
its end. The only exceptions are the registers that feed themselves: the next-track loaded bit,
the stage-0 position count and the stage-16 minimum. The table therefore also shows that 16
register stages lie between the stage-0 capture and the minimum.

Results
-------

A row's path is the one with the least setup slack among the paths that end in a register of that
stage. The delay runs from the launch register's clock pin to the end register's D pin, so it
holds the clock-to-output time but not the clock tree.

=====  =========  ==========  ==========  ======================================================  ========================================================
stage  registers  slack (ns)  delay (ns)  start register                                          end register
=====  =========  ==========  ==========  ======================================================  ========================================================
load   133        6.445       1.206       ``next_loaded$_DFFE_PN0P_``                             ``next_loaded$_DFFE_PN0P_``
0      187        6.595       1.041       ``position_s0[0]$_DFF_PN0_``                            ``position_s0[3]$_DFF_PN0_``
1      291        0.703       6.994       ``vertex_s0[34]$_DFF_P_``                               ``u_chi2.u_cx.low_partial[11]$_DFF_P_``
2      213        2.353       5.321       ``u_chi2.u_square_z.high_partial[1]$_DFF_P_``           ``u_chi2.u_square_z.product[16]$_DFF_P_``
3      108        0.995       6.537       ``u_chi2.y_s2[1]$_DFF_P_``                              ``u_chi2.dy_s3[0]$_DFF_P_``
4      144        0.841       6.828       ``u_chi2.square_z_s3[3]$_DFF_P_``                       ``u_chi2.u_tzy.high_partial[21]$_DFF_P_``
5      100        3.334       4.365       ``u_chi2.u_tzx.high_partial[1]$_DFF_P_``                ``u_chi2.u_tzx.product[15]$_DFF_P_``
6      68         2.484       5.106       ``u_chi2.ax_s5[0]$_DFF_P_``                             ``u_chi2.variance_x_s6[6]$_DFF_P_``
7      102        2.732       4.951       ``u_chi2.variance_x_s6[5]$_DFF_P_``                     ``u_chi2.u_recip_x.seed_r1[1]$_DFF_P_``
8      152        1.078       6.595       ``u_chi2.u_recip_y.fraction_r1[5]$_DFF_P_``             ``u_chi2.u_recip_y.u_estimate.high_partial[23]$_DFF_P_``
9      104        3.293       4.388       ``u_chi2.u_recip_x.u_estimate.low_partial[1]$_DFF_P_``  ``u_chi2.u_recip_x.u_estimate.product[15]$_DFF_P_``
10     104        3.221       4.480       ``u_chi2.u_recip_y.u_estimate.product[0]$_DFF_P_``      ``u_chi2.u_recip_y.error_r4[13]$_DFF_P_``
11     184        0.758       6.926       ``u_chi2.dx_s10[8]$_DFF_P_``                            ``u_chi2.u_square_x.high_partial[22]$_DFF_P_``
12     104        1.957       5.736       ``u_chi2.u_square_y.high_partial[1]$_DFF_P_``           ``u_chi2.u_square_y.product[28]$_DFF_P_``
13     152        0.645       7.037       ``u_chi2.u_recip_x.u_correction.product[1]$_DFF_P_``    ``u_chi2.u_weighted_x.low_partial[30]$_DFF_P_``
14     84         0.639       7.034       ``u_chi2.u_weighted_y.low_partial[2]$_DFF_P_``          ``u_chi2.u_weighted_y.product[35]$_DFF_P_``
15     20         0.712       6.985       ``u_chi2.shift_y_s14[0]$_DFF_P_``                       ``u_chi2.chi2[7]$_DFF_P_``
16     19         3.600       4.095       ``first_stage[15]$_DFF_PN0_``                           ``min_chi2[1]$_DFFE_PN1P_``
=====  =========  ==========  ==========  ======================================================  ========================================================

All 2,269 registers were placed in a stage. The tightest stages are the two halves of the weighted
squares (13 and 14, +0.645 and +0.639 ns), the first distance products (1, +0.703 ns, launched
from a dz bit of the vertex register) and the stage-15 shift and sum (+0.712 ns). The longest data
path is 7.04 ns of the 8.316 ns period. The stages that only add or carry bits (5, 9, 10, 16) keep
3.2 to 3.6 ns of slack. The sign-off setup slack of the tile (about +0.5 ns) is set by ports, not by
these paths: ``pipe_en`` into the pipeline clock gate.

Bad inputs
----------

The script was seen to stop on each of these (exit 1 from the router, 2 from make):

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - the routed DEF without a SPEF
     - ``FLW-0930 stage table: SPEF_FILE is not set``
   * - the placed ``3_place.odb`` with the routed SPEF
     - ``FLW-0932 ... 3_place.odb has no routed signal net``
   * - a copy of the script without the rule for ``u_tzx`` and ``u_tzy``
     - ``FLW-0936 stage table: 108 of 2269 registers have no stage``
   * - a copy that puts those partial products into stage 3
     - ``FLW-0938 stage table: u_chi2.square_z_s3[3]$_DFF_P_/Q feeds stage 3 through
       u_chi2.u_tzy.high_partial[21]$_DFF_P_/D``

A SPEF of another layout is caught by the annotation count (``FLW-0934``), which was not tried
with such a file. The routed DEF with its SPEF gave the same table as the database.

Open points
-----------

- The table checks the register depth of the layout. The cycle-exact latency against the model is
  the tile bench's ``+test=latency`` run, which was not repeated on this layout.
- Only the slow corner and func mode are read. Hold per stage is not tabulated.
