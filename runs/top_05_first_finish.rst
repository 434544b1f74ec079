Top, first detailed route and finish
====================================

The tree of ``top_03_clock_tree.rst`` went on through global routing with the spread tile diodes
of ``top_04_tile_diodes.rst``, detailed routing, fill and the GDS merge. The rows were filled with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since decap cells break the kit's rule M1.b.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 266 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO] No orphan cells in the final layout

Detailed routing reached zero violations in its sixth round and took 14 s. The antenna repair
after it bridged the 266 nets with 295 jumpers and added one diode, and the routes stayed clean.
The GDS holds the tile's GDS from its views and the SRAM macros' GDS from the kit.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report
     - sign-off, ``--only slack,electrical``
   * - setup WNS, slow, func
     - +0.476 ns
     - -0.289 ns (1 of 24,382 endpoints)
   * - hold WNS
     - +0.016 ns
     - +0.009 ns
   * - slew, capacitance, fanout
     - 0 violations
     - pass

Failing path
------------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.28939 ns (at least 0),
     u_cut.displaced[5]$_DFFE_PP0P_/Q to g_port[3].u_port.result_pending$_DFFE_PP0P_/D

   Fanout  Cap (fF)  Slew    Delay    Time
        2   214.85   1.3465  0.9701   4.9923 ^ rebuffer20439/Y (sg13g2_inv_1)
        2   131.36   0.9301  1.2818   6.2742 v rebuffer20440/Y (sg13g2_inv_1)
        6   192.07   1.0005  1.1024   8.3116 v _036415_/Y (sg13g2_nand2_2)
        5   229.18   0.8625  1.1443   9.4559 ^ rebuffer20269/Y (sg13g2_inv_2)

The path runs from the cut, east of the tiles, to tile 3's port in the feeder region. Setup repair
had strung inverters of size 1 and 2 along it, the first driving 0.19 pF over 840 um. The flow's
extraction gave the same path +0.527 ns. Sign-off times the slow corner with the extraction rules'
maximum RC, about 11% above the flow's, and on a path of weak cells and long wires its data
arrived 0.74 ns later. The flow's last slack was therefore not within a few tens of picoseconds of
sign-off's on wire-dominated paths.

Fix
---

``CAP_MARGIN = 40`` in the top's settings, so that every repair keeps each cell to 60% of its
capacitance limit (0.18 pF for an inverter of size 1). The result is in
``top_06_capacitance_margin.rst``.

Other figures
-------------

- Standard cell area 1,193,940 um2 after routing, 53.7% of the rows that the macros and halos leave.
- Stage run times on 8 threads: tree 77 s, global route 18 s, detailed route 14 s, fill, report and GDS merge 45 s.
- Static drop with the chip grid's feed points at 100 um (``make feed-points``): VDD 9.45 mV
  (0.79%), VSS 9.75 mV (0.81%), of a 2% share. A single feed row per net (2,500 um pitch) gave
  6.76%, and the script stopped with FLW-0974 as it must.

This layout is kept outside the build as the fallback, and was not run through the other layout
checks.
