Top, flat timing with the routed tiles
======================================

The finished top of ``top_06_capacitance_margin.rst`` holds four copies of the routed tile
(``u_tile_0`` to ``u_tile_3``). Sign-off times each level alone, the top with the tile's Liberty
views, so no sign-off figure covers a path that crosses a tile's edge with both of its ends as
laid out. ``make flat-timing LEVEL=puffin_dts`` (``scripts/flat_timing.tcl``) times the two levels
as one design, in func mode, one corner a session: setup at ``slow_1p08V_125C`` and hold at
``fast_1p32V_m40C``. Nothing was rebuilt for it.

What was read
-------------

Each session reads the kit's standard cells and the four SRAMs at its corner, the top's netlist
and the tile's netlist, and links ``puffin_dts`` flat from Liberty, so the tile's module takes the
place of its black box. It reads the top's SPEF once and the tile's SPEF once for each tile, with
``-path u_tile_k``. The SDC is ``constraints/puffin_dts.sdc`` with ``SIGNOFF_MODE=func``, read
after the parasitics with the tree marked as built. Clocks are propagated, the analysis is on-chip
variation, and derates are 5% early and late on cells and nets. The parasitics are read again
after the SDC, as sign-off does.

For each level, the script takes sign-off's ``layout/final.v`` and
``parasitics/CORNER.spef`` when the run's ``report.json`` lists the level's current
``6_final.def`` with the same SHA-256, and the flow's ``6_final.v`` and ``6_final.spef``
otherwise. It prints which it took and why.

.. list-table::
   :header-rows: 1

   * - level
     - run ``default``
     - run ``signoff_top``
   * - tile
     - ``build/signoff/puffin_tile`` (whole sign-off run, PASS)
     - the same
   * - top
     - flow's ``6_final.v`` and ``6_final.spef`` (no ``build/signoff/puffin_dts`` yet)
     - ``build/f4/so_slack2`` (``--only slack,electrical`` on the same DEF)

Run ``default`` is ``make flat-timing LEVEL=puffin_dts``. Run ``signoff_top`` adds
``TOP_SIGNOFF_DIR=$PWD/build/f4/so_slack2``. Both took about 15 s for the two corners on four
threads, with logs and paths in ``build/flat/run_flow_top`` and ``build/flat/run_signoff_top``.

Results
-------

Every check passed in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``default`` (ns)
     - ``signoff_top`` (ns)
   * - setup, all paths
     - +0.632
     - +0.632
   * - setup, into tiles
     - +0.971
     - +0.761
   * - setup, out of tiles
     - +1.787
     - +1.464
   * - hold, all paths
     - +0.064
     - +0.045
   * - hold, into tiles
     - +0.286
     - +0.258
   * - hold, out of tiles
     - +0.263
     - +0.255
   * - unconstrained endpoints
     - 16
     - 16
   * - drivers without parasitics (all unloaded)
     - 44
     - 60

The 16 unconstrained endpoints are ``pwdata[31:16]``, input ports without a load. The drivers
left without parasitics are 44 unused ``A_DOUT`` bits of ``u_cut.u_cut_sram_2`` in both runs,
and the same 16 ports in the sign-off netlist. The script lets both kinds pass and fails on any
other.

We take ``signoff_top`` as the result, since its netlist and extraction are the ones that sign-off
times. Run ``default`` differs in two ways. The flow's extraction is about 11% below sign-off's at
the slow corner, and the flow's netlist leaves out the top's 1,002 antenna cells, 993 of them the
tile diodes. Reading its SPEF then warns about their pins (STA-1647 and STA-1654, until both reach
their limit of 1,000), and their load is missing.

Worst paths across the tile edge
--------------------------------

From ``build/flat/run_signoff_top``:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - start
     - end
   * - setup into
     - +0.761
     - ``scan_in[0]``
     - ``u_tile_0/next_track[5]$_DFF_P_/SCD``
   * - setup out of
     - +1.464
     - ``u_tile_0/vertex_s0[23]$_DFF_P_``
     - ``scan_out[1]``
   * - hold into
     - +0.258
     - ``g_port[0].u_port.tile_bc_vertex[12]$_DFF_P_``
     - ``u_tile_0/vertex_s0[12]$_DFF_P_/D``
   * - hold out of
     - +0.255
     - ``u_tile_1/min_chi2[15]$_DFFE_PN1P_``
     - ``g_port[1].u_port.result_chi2[15]$_DFF_P_/D``

The worst setup path into a tile is the first scan chain's input, which is timed in func mode
because the scan input pin keeps its setup check. It crosses the die through three repair buffers
with slews up to 1.0 ns:

.. code-block:: text

                   0.073    0.000    3.613 ^ u_pair_unit.u_pair_math.difference[2][52]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                            3.326    6.939 ^ input external delay
     1    0.318    1.003    0.759    7.781 ^ rebuffer22133/X (sg13g2_buf_2)
     1    0.094    0.312    0.904    8.685 ^ rebuffer19647/X (sg13g2_buf_2)
     2    0.282    0.895    0.798    9.483 ^ rebuffer21681/X (sg13g2_buf_2)
     1    0.006    0.075    0.531   10.014 ^ u_tile_0/scan_in_0_buffer/X (sg13g2_buf_2)
                   0.045    0.002   11.465 ^ u_tile_0/next_track[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                    10.895   data required time
                                     0.761   slack (MET)

The worst functional path into a tile is the reset from ``u_core_reset_sync`` to the recovery
check of ``u_tile_2/min_chi2[3]``, at +0.857 ns. Across the edge, hold is set by the copy
registers of ``g_port`` and the result registers. The tile's register in the hold path above is
clocked 90 ps after the top's copy register (1.419 against 1.329 ns), and the data takes 0.242 ns.

Against the levels alone
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - setup, slow (ns)
     - hold, fast (ns)
     - worst path
   * - tile alone, ``build/signoff/puffin_tile/report.json``
     - +0.509
     - +0.041
     - ``rst_n`` to the recovery check of ``min_chi2[3]``, ``bc_vertex[37]`` to ``vertex_s0[37]``
   * - top alone, ``build/f4/so_slack2/report.json``
     - +0.642
     - +0.045
     - hold from ``u_cut.port_fields[5]`` to ``u_cut.u_cut_sram_2``
   * - flat, ``signoff_top``
     - +0.632
     - +0.045
     - setup inside the tiles, hold as the top alone

Both worst paths of the tile alone start at its ports, whose budgets take the top's side at a
share of the period (50% for the reset, a minimum delay of 0 for data). Flat, the same pins see
+0.857 ns of setup on the reset and at least +0.258 ns of hold on data, so the tile's budgets hold
with room. The worst flat setup path lies inside each tile
(``u_chi2.u_recip_x.u_correction.product[1]`` to ``u_chi2.u_weighted_x.low_partial[30]``), the
tile's own worst register path at +0.633 ns in its sign-off report. In a scratch session with the
same files and settings, the tile's internal register paths came out equal, alone and flat, to
0.1 ps at both corners (setup +0.632 ns, hold +0.112 ns). The top's own worst hold path, into an
SRAM, is the same alone and flat.

Failing runs on bad input
-------------------------

The check was run on three bad inputs, and failed on each:

- A tile without a SPEF (``TILE_RESULTS`` pointed at a folder with ``6_final.v`` and
  ``6_final.def`` only, ``TILE_SIGNOFF_DIR`` at an empty folder). make exited with 2:

  .. code-block:: text

     [ERROR FLW-0981] flat timing: build/flat/cases/tile_no_spef/6_final.spef is missing or empty
     Error: flat_timing.tcl, 82 FLW-0981

- The tile's SPEF cut down to its first 2,000 of 23,184 nets:

  .. code-block:: text

     FAIL parasitics: 83848 loaded drivers without full parasitics, such as u_tile_0/_18610_/Y, u_tile_0/_18611_/Y, u_tile_0/_18612_/Y
     [ERROR FLW-0986] flat timing: build/puffin_dts/results/ihp-sg13g2/puffin_dts/base/6_final.spef and build/flat/cases/tile_partial_spef/6_final.spef leave nets unannotated

- A copy of the script that reads the tile's SPEF without ``-path``, so that its names match
  nothing at the top (exit 1):

  .. code-block:: text

     FAIL parasitics: 92443 loaded drivers without full parasitics, such as u_tile_0/_18610_/Y, u_tile_0/_18611_/Y, u_tile_0/_18612_/Y

Not checked
-----------

- Shift mode, the typical corner, hold at the slow corner and setup at the fast one.
- The top's port paths as sign-off sees them. In the flat design, the SDC's mean clock arrival
  counts the tiles' registers too, so the top's port delays hang on another reference register
  (``u_pair_unit.u_pair_math.difference[2][52]`` at the slow corner, against
  ``u_vertex_feeder.port_data[29]`` alone). Sign-off judges those ports on the top alone.
- Slew, capacitance and fanout limits, pulse widths and crosstalk. Couplings count as ground.
- The fast corner reads the SRAMs' -55 C views, because the kit has no -40 C view for them. The
  flow and sign-off do the same.
- The top's sign-off extraction comes from a partial run. ``make flat-timing`` takes the top from
  ``build/signoff/puffin_dts`` by itself once a whole run on this DEF is there.
- The check is not in CI.
