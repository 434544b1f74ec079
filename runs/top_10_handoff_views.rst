Top, hand-off views and their check
===================================

Both levels were built on four threads from commit 7e16f5f, with the per-corner view rules of
commit 1fc2432 already in the working tree, the tile with
``make finish def views LEVEL=puffin_tile NUM_CORES=4`` (3 min 38 s) and the top on the tile's
new views with ``make finish def views LEVEL=puffin_dts NUM_CORES=4`` (10 min 26 s). The views and
the hand-off were then written again from commit 14bfd0c with a clean tree, which left every view
the same byte for byte, and checked with ``make check-views`` and ``make check-views-cases`` at
commit 7fb4b7b. The check code differs between the two commits only in the wording of its
summary line.

The views are now written with the parasitics of their own corner. Before, the slow, typical and
fast views all read the flow's nominal extraction.

Layout
------

From the flow's reports of the top (its own extraction, nominal capacitance):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst slack
     - +0.375 ns
   * - hold, worst slack
     - +0.024 ns
   * - global route overflow
     - 959 tracks on 942 edges, none short of tracks
   * - detailed route violations
     - 0
   * - standard cell area
     - 1,191,970 um2

No sign-off run was made on this layout.

Manifest
--------

``build/handoff/manifest.txt`` as written:

.. code-block:: text

   design puffin_dts
   commit 14bfd0c5ed5b23b7b6499d411a3f6004c20c9c5d
   tree clean
   layout build/puffin_dts/results/ihp-sg13g2/puffin_dts/base
   tile_views build/puffin_tile/views
   file 109035960 520ff27355094043cb1e3f31b5be08ac73eba7b3fd829a494c2badfb9238ff84 puffin_dts.gds
   file 264707 7612ed50c359ba429b01baea0092d7c2dd63aaad223ffb7835b1f8a2fb155639 puffin_dts.lef
   file 9050621 0ac42ba2e8516d571b1bdb458060c262ae516bd77d7b8c54041b0ae850401adf puffin_dts.v
   file 1363686 50ada038b3a4412fd62cfd5dc3a813c5576e26f09179f394ce9f0e8e63df5ba2 puffin_dts_fast.lib
   file 186286 71978d5b4bf0fe7917732b34c1a8d70d6a81106db7f63716a3080e4013322275 puffin_dts_func.sdc
   file 10857196 3fa4e79040ee6a6e15cb7978947a593eaa2c5fcbdb9336a77d04d14bddbeccc7 puffin_dts_power.v
   file 87743418 5ed716c29eec376d1a8e8e7db427f43f9da796747b41230f3876cab23c7d3dfc puffin_dts_rcmax.spef
   file 87788080 4459f09410d112e210105b6b45c677df3d9355cc1e8cf945e5265d5cf166e128 puffin_dts_rcmin.spef
   file 87775404 d69771f507c3fc2ba1f4b30029bdf91fce9a3171e2b305f467e018abdf99900f puffin_dts_rcnominal.spef
   file 186282 7b36929a8b0ea81cc9ff9b4fc71cd84c667615dd5fcc405a82abbbea1b6b4ed4 puffin_dts_shift.sdc
   file 1355952 448e405ebc54cc5b3a18bc37108d1bb7693f912064d595bfdd7b609b81745b1c puffin_dts_slow.lib
   file 1365335 6cb43f66e1eb5945e8e3a9d565cf9cbbb65351cc758cb6018642dcd8c6ef1f05 puffin_dts_typical.lib
   file 132013 c9050e7f59d86f7c37b3e9805a83aa237cb123c5732fe883c3b6f0b02d41a8f7 tile/puffin_tile.lef
   file 785348 455323d72aac5dbfff9b7a3c46ac421326b98cb79a844ecf9e1c3a80cc433697 tile/puffin_tile_fast.lib
   file 780795 3f6a6f6d8db29d0c5b8d68b4c3d4d19b161accb310b9aa43c67b88cec0e53a67 tile/puffin_tile_slow.lib
   file 784635 15a56518bcd1ad9fe4c7b5833d20d2c154d48fc1d15251c75a69309092edba21 tile/puffin_tile_typical.lib

The two SDC files differ in the clock periods (8.316 and 20 ns against 40 ns), the scan budgets,
the bounds on the resets and crossings, and the case analysis on ``scan_en`` and ``test_mode``.

View check
----------

``make check-views LEVEL=puffin_dts`` took 1 min 52 s, most of it in the three reference
sessions, and 7 s when run again with their tables kept:

.. code-block:: text

   PASS manifest: 16 files with their sizes and checksums, commit 14bfd0c5ed5b (tree clean), layout build/puffin_dts/results/ihp-sg13g2/puffin_dts/base
   PASS lef: 2470 x 2060 um as the DEF, 419 signal pins as the DEF and the netlist (east 80 on Metal3, north 113 on Metal2, west 226 on Metal3), shapes on TopMetal1 as the DEF (VDD 44, VSS 42), obstructions on Metal1 to TopMetal1 over the block
   PASS liberty_slow: puffin_dts_slow.lib (puffin_dts_slow/puffin_dts) reads, 419 ports as the netlist, 799 port timings within tolerance (least room: in paddr[4] pclk max off by -0.010 ns, allowed 0.012), 4 bounds timed with the clock latency counted
   PASS liberty_fast: puffin_dts_fast.lib (puffin_dts_fast/puffin_dts) reads, 419 ports as the netlist, 799 port timings within tolerance (least room: in paddr[4] pclk max off by -0.007 ns, allowed 0.012), 4 bounds timed with the clock latency counted
   PASS liberty_typical: puffin_dts_typical.lib (puffin_dts_typical/puffin_dts) reads, 419 ports as the netlist, 799 port timings within tolerance (least room: in paddr[4] pclk max off by -0.009 ns, allowed 0.012), 4 bounds timed with the clock latency counted

The differences, view minus layout, in ns. For an input's setup a negative figure is pessimistic,
for an input's hold a positive one is optimistic.

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output
     - largest where the wire is under 5 ps
     - largest beyond the wire's delay
   * - slow
     - -0.035 to +0.009
     - -0.009 to +0.024
     - -0.005 to +0.001
     - -0.010 (``paddr[4]``)
     - 0.008
   * - typical
     - -0.025 to +0.011
     - -0.013 to +0.019
     - -0.001 to +0.001
     - -0.009 (``paddr[4]``)
     - 0.007
   * - fast
     - -0.015 to +0.013
     - -0.015 to +0.009
     - -0.001 to +0.001
     - -0.007 (``paddr[4]``)
     - 0.005

The largest differences are on the scan inputs, whose ports on the north edge reach the tiles
through wires of 30 to 120 ps. ``paddr[4]`` has the least room at every corner: its setup path
into ``u_apb_regs.prdata[31]`` is 6.5 ns long at the slow corner and comes out 10 ps shorter in
the view, against 12 ps allowed. Clock to output agrees within 5 ps everywhere.

A slow view written from the nominal parasitics, as before this change, was checked in a scratch
copy of the hand-off with the same commands:

.. code-block:: text

   FAIL liberty_slow: puffin_dts_slow.lib: 759 of 799 port timings outside the tolerance, worst in paddr[2] pclk max off by +0.393 ns (allowed 0.010)

Such a view is optimistic by up to 0.39 ns of setup at the slow corner. The tile's slow view was
written the same way, so the top's sign-off runs before this change timed the tiles' port paths
at nominal capacitance.

Bad inputs
----------

``make check-views-cases LEVEL=puffin_dts`` took 2 min 17 s, and every case failed in its part
with the message it names:

.. code-block:: text

   FAILED AS MEANT views_lef_obstruction_missing: lef: no obstruction over the whole block on TopMetal1
   FAILED AS MEANT views_lef_pin_dropped: lef: 1 pins of the DEF not in the LEF, such as trk_valid; 1 pins of the netlist not in the LEF, such as trk_valid
   FAILED AS MEANT views_lef_pin_layer: lef: pin cand_ready: LEF [('Metal4', (2469.0, 930.62, 2470.0, 930.82))] against DEF [('Metal3', (2469.0, 930.62, 2470.0, 930.82))]
   FAILED AS MEANT views_lef_size_turned: lef: SIZE 2060 BY 2470 against the DEF's die (0.0, 0.0, 2470.0, 2060.0); pin clk on Metal2 is not on exactly one edge; ...
   FAILED AS MEANT views_lef_supply_layer: lef: VDD on ['TopMetal2'], not on TopMetal1 alone; VDD shapes differ from the DEF's; ...
   FAILED AS MEANT views_lef_unparsed: lef: puffin_dts.lef:13: line not understood: PROPERTY checked TRUE ;
   FAILED AS MEANT views_liberty_fast_from_slow: liberty_fast: puffin_dts_fast.lib: 791 of 799 port timings outside the tolerance, worst in paddr[6] pclk max off by -3.969 ns (allowed 0.011)
   FAILED AS MEANT views_liberty_fast_other_clock: liberty_fast: puffin_dts_fast.lib: 2 port timings of the layout missing from the view, such as in trk_valid clk max; 1 port timings in the view that the layout lacks, such as in trk_valid pclk max
   FAILED AS MEANT views_liberty_slow_port_dropped: liberty_slow: puffin_dts_slow.lib: 1 netlist ports not in the view, such as pready; 2 port timings of the layout missing from the view, such as out pready pclk max; ...
   FAILED AS MEANT views_liberty_typical_unparsed: liberty_typical: model_typical session stopped (1): [ERROR STA-0164] .../puffin_dts_typical.lib line 31, syntax error: a name is expected
   FAILED AS MEANT views_manifest_checksum: manifest: puffin_dts.lef does not match its checksum
   FAILED AS MEANT views_manifest_missing_file: manifest: puffin_dts_shift.sdc is missing
   FAILED AS MEANT views_manifest_unparsed: manifest: manifest.txt:4: line not understood: signed-off yes

Open
----

- The top was not run through the sign-off on the tile's new views, so its sign-off slack with
  the tile's slow view at maximum capacitance is not known. The flow's own final report above
  reads the nominal extraction.
- The view check compares the top's views with the top timed on the tile's views, not with the
  flat timing of the top and the routed tiles. The tile's own views are not checked against the
  tile's layout.
- The constraint files of each mode are written and listed, but no check reads them back.
- The maximum and minimum parasitics are the nominal extraction scaled, not extractions of their
  own, and the sign-off's extraction of this layout was not compared with the flow's.
