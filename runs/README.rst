Runs
====

One row for each run that decided something. Slacks are at the slow corner (setup) and the fast
corner (hold), in func mode unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - ``tile_01_first_placement``
     - tile
     - placement
     - +0.841
     - 0
     - +0.046 (ideal clocks)
     - n/a
     - n/a
     - 331,326
   * - ``tile_02_placement_at_62``
     - tile
     - placement
     - +1.050
     - 0
     - +0.035 (ideal clocks)
     - n/a
     - n/a
     - 330,564
   * - ``tile_02_placement_at_62``
     - tile
     - detailed route (flow mode)
     - +0.58
     - 0
     - +0.04
     - 0
     - 0
     - 330,564 before the tree
   * - ``top_01_first_placement``
     - top
     - placement (stand-in tile view and SDC)
     - +0.821
     - 0
     - -0.232 (ideal clocks)
     - n/a
     - n/a
     - 1,128,000 (own cells)
   * - ``top_02_placement_on_tile_views``
     - top
     - placement
     - +0.738
     - 0
     - -0.290 (ideal clocks)
     - n/a
     - n/a
     - 1,129,480 (own cells)
   * - ``top_03_clock_tree``
     - top
     - placement
     - +0.752
     - 0
     - -0.270 (ideal clocks)
     - n/a
     - n/a
     - 1,132,743 (own cells)
   * - ``top_03_clock_tree``
     - top
     - clock tree and repair (flow mode)
     - +0.21
     - 0
     - +0.10
     - n/a
     - n/a
     - 1,178,948 (own cells)
   * - ``top_04_tile_diodes``
     - top
     - global route, diodes against the tile edge
     - n/a
     - n/a
     - n/a
     - 643 tracks over the adjusted capacity, none short of tracks
     - n/a
     - n/a
   * - ``top_04_tile_diodes``
     - top
     - global route (flow mode)
     - +0.309
     - 0
     - +0.100
     - 251 tracks over the adjusted capacity, none short of tracks
     - n/a
     - 1,193,930 (own cells)
   * - ``top_05_first_finish``
     - top
     - finished, sign-off slack and electrical
     - -0.289
     - -0.289
     - +0.009
     - as above
     - 0
     - 1,193,940 (own cells)
   * - ``top_06_capacitance_margin``
     - top
     - finished, sign-off slack, electrical and layout checks
     - +0.642
     - 0
     - +0.044
     - 306 tracks over the adjusted capacity, none short of tracks
     - 0
     - 1,213,182 (own cells)
   * - ``tile_03_stage_table``
     - tile
     - stage table, routed
     - +0.639 (worst stage, 14)
     - 0
     - n/a
     - n/a
     - n/a
     - 340,062
   * - ``tile_04_register_cloning``
     - tile
     - placement, two dz bits cloned
     - +1.023
     - 0
     - n/a
     - n/a
     - n/a
     - not recorded
   * - ``tile_05_signoff``
     - tile
     - whole sign-off, SIGNOFF PASS
     - +0.509
     - 0
     - +0.041
     - 0
     - 0
     - 340,062
   * - ``function_01_coverage_mutants``
     - both
     - benches, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_07_flat_timing``
     - flat
     - flat timing of top and tiles
     - +0.632
     - 0
     - +0.045
     - n/a
     - n/a
     - n/a
   * - ``top_08_signoff``
     - top
     - whole sign-off, 30 passed, record pending
     - +0.642
     - 0
     - +0.044
     - 306 tracks over the adjusted capacity
     - 0 router violations
     - 1,213,182 (own cells)
   * - ``top_09_clock_tree``
     - top
     - global route, clock tree without buffer distance and with a skew bound (flow mode)
     - +0.923
     - 0
     - +0.100
     - 183 tracks over the adjusted capacity, none short of tracks
     - n/a
     - not recorded
   * - ``top_09_clock_tree``
     - top
     - finished, sign-off slack, electrical and clocks
     - +0.671
     - 0
     - +0.005
     - as above
     - 0 router violations
     - 1,191,950 (own cells, flow's report)
   * - ``top_10_handoff_views``
     - top
     - finished, hand-off views and view check
     - +0.375 (flow's report)
     - 0
     - +0.024 (flow's report)
     - 959 tracks over the adjusted capacity, none short of tracks
     - 0 router violations
     - 1,191,970 (flow's count)
   * - ``top_12_unit_size``
     - both
     - synthesis, benches
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 890,422 (own cells, synthesized)
   * - ``tile_06_register_clones``
     - tile
     - detailed route, three lists of register copies against none
     - +0.583 without, +0.728 with five copies (flow's extraction)
     - 0
     - n/a
     - 0
     - 0 router violations
     - n/a
   * - ``top_11_route_overflow``
     - top
     - global route, eight floorplan and clock changes; last one routed
     - +0.570 (flow's extraction, with copies)
     - 0
     - n/a
     - 306 before, 14 after (tracks over the adjusted capacity, none short of tracks)
     - 0 router violations
     - n/a
   * - ``top_13_register_clones``
     - top
     - detailed route, with and without copies
     - +0.649 without, +0.570 and +0.366 with (flow's extraction)
     - 0
     - n/a
     - 12 without, 14 and 11 with
     - 0 router violations
     - n/a
   * - ``top_14_antenna_and_port_buffers``
     - top
     - detailed route, sign-off antenna and electrical
     - +0.58 (flow's report)
     - 0
     - n/a
     - 102 tracks over the adjusted capacity, none short of tracks
     - 0 router violations
     - n/a
   * - ``signoff_01_clean_checkout``
     - both
     - make signoff from a clean checkout: tile SIGNOFF PASS; top 30 checks passed, record failed
       on a stale pending row
     - tile +0.509, top +0.666, flat +0.632
     - 0
     - tile +0.041, top +0.051, flat +0.058
     - top 102 tracks over the adjusted capacity, none short of tracks
     - 0 router violations, DRC clean at both levels
     - tile 340,062, top 1,166,619 (own cells)
   * - ``tile_07_rtl_register_copies``
     - tile
     - detailed route, RTL with and without the register copies
     - +0.583 without, +0.656 with (flow's extraction)
     - 0
     - +0.043 without, +0.029 with (flow's report)
     - n/a
     - 0 router violations
     - n/a
   * - ``top_15_rtl_register_copies``
     - top
     - detailed route, RTL with and without the register copies
     - +0.682 without, +0.737 with (flow's extraction)
     - 0
     - +0.056 without, +0.033 with (flow's report)
     - n/a
     - 0 router violations
     - n/a
   * - ``tile_08_input_diodes``
     - tile
     - detailed route with a diode at every input, sign-off checks by --only
     - +0.492
     - 0
     - +0.064
     - n/a
     - 0 router violations; LVS passed
     - 341,540
   * - ``top_16_route_overflow_2``
     - top
     - global route for nine builds; two routed with the hold repair after routing and judged by
       sign-off checks by --only (``F`` without, ``I`` with the register copies)
     - ``F`` +0.700, ``I`` +0.679
     - 0
     - ``F`` +0.090, ``I`` +0.093
     - ``F`` 21 tracks on 21 edges, ``I`` 52 on 47 (102 before), none short of tracks
     - 0 router violations
     - ``F`` 1,173,000, ``I`` 1,186,800
   * - ``signoff_02_clean_checkout``
     - both
     - make signoff from a clean checkout of ``b4babb2``: SIGNOFF PASS at the tile and the top,
       18 own steps passed
     - tile +0.509, top +0.666, flat +0.632
     - 0
     - tile +0.041, top +0.051, flat +0.058
     - top 102 tracks over the adjusted capacity, none short of tracks
     - 0 router violations, DRC clean at both levels
     - tile 340,062, top 1,166,619 (own cells)
   * - ``top_17_route_overflow_3``
     - top
     - global route for five builds with narrower supply via stacks; ``J`` routed and judged by
       sign-off checks by --only, IR included
     - ``J`` +0.398
     - 0
     - ``J`` +0.101
     - ``J`` 4 tracks on 4 edges (52 on 47 before), none short of tracks
     - 0 router violations
     - ``J`` 1,176,700
   * - ``signoff_03_clean_checkout``
     - both
     - make signoff from a clean checkout of ``e84aa6b`` (release 1.0): SIGNOFF PASS at the tile
       and the top, 18 steps passed
     - tile +0.587, top +0.398, flat +0.397
     - 0
     - tile +0.056, top +0.101, flat +0.101
     - top 4 tracks over the adjusted capacity on 4 edges, none short of tracks
     - 0 router violations, DRC clean at both levels
     - tile 345,266, top 1,176,700 (own cells)
   * - ``top_18_eco1_pair_z_window``
     - top, release 1.1
     - ECO on 1.0's routed top (trial D): 591 cells added, 232 swept, none of 1.0's moved; sign-off
       of ``puffin_dts_eco1`` in three parts, not a release run; goal nets rerouted missed (1,422
       against 1,300)
     - +0.398
     - 0
     - +0.080
     - incremental route: 15 after the first pass, none after rerouting; 1.0's 4 on 4 edges
       remain
     - 0 router violations, DRC clean (sign-off's deck)
     - 1,185,375 (1.0: 1,176,700)

   * - ``top_19_eco1_products``
     - top, release 1.1
     - ECO with products that select the new value (trial E): patch 404 cells, 3 swept; 499 cells
       added, none of 1.0's moved, 946 nets rerouted against 1,300; sign-off checks by --only
     - +0.398
     - 0
     - +0.087
     - incremental route: 7 edges 8 tracks over after rerouting, all with free tracks; 1.0's
       4 on 4 edges remain
     - 0 router violations
     - not read
   * - ``signoff_04_clean_checkout``
     - tile, top release 1.1
     - make signoff from a clean checkout of ``d515000`` (release 1.1): 1.0's top DEF rebuilt byte
       for byte, the ECO (499 cells added, 3 removed, none moved, 946 nets rerouted), SIGNOFF PASS
       at the tile and at ``puffin_dts_eco1``, 22 steps passed
     - tile +0.587, ECO'd top +0.398, flat +0.397
     - 0
     - tile +0.056, ECO'd top +0.087, flat +0.090
     - 1.0's 4 tracks on 4 edges; the ECO's incremental route 8 tracks on 7 edges, all with free
       tracks
     - 0 router violations, DRC clean at both levels
     - tile 345,266, ECO'd top 1,186,452 (own cells)
   * - ``top_20_release_2_fold``
     - top, release 2.0
     - release 1.1's patches taken into the sources; synthesized top equal to 1.1's patched
       synthesis byte for byte, proved register by register; flow build to GDS
     - +0.58 (flow, finish)
     - 0
     - not read
     - not read
     - 0 router violations
     - not read
   * - ``top_21_where_the_area_is``
     - tile, top release 2.0
     - release 1.1's function through the flow, cells by unit and layout cells by cause
     - flow +0.58 (top)
     - 0
     - not read
     - not read
     - 0 router violations
     - tile 345,266, top 1,181,550 (own cells, routed)
   * - ``top_22_area_changes``
     - tile, top release 2.0
     - squares from half squares, ``scan_en``'s flow budget, first 2.0 floorplan: tile
       1,598.88 x 332.64 um at 61.92%, die 2,415.28 x 2,018.42 um (4.875 mm2); sign-off slack
       and electrical checks by --only
     - tile +0.697, top +0.576
     - 0
     - tile +0.053, top +0.088
     - tile 0; top final 27 tracks on 26 edges (19 on 19 after the first routes, north channel, under a supply strap)
     - 0 router violations at both levels
     - tile 332,124, top 1,158,906 (own cells, routed)
   * - ``top_24_register_copies``
     - tile, top release 2.0
     - register copies chosen again: with and without copies routed at both levels, a trial with
       the x shift copy; the loop phase's copy taken out, top routed again
     - tile +0.748, top +0.762 (sign-off, phase copy out)
     - 0
     - top +0.090 (sign-off)
     - top after the first routes: 19 (with the phase copy), 3 (no copies), 5 (trial), 7 (phase copy out); final 14 on 13 edges (phase copy out)
     - 0 router violations
     - top 1,098,688 placed (own cells, phase copy out)
   * - ``top_23_route_overflow_4``
     - top release 2.0
     - fifth attempt at zero overflow: rail stacks ending on Metal4 in the channels, channel
       blockages across the copy regions, a region for the pair chi-square's y branch (run
       ``K3``); not landed
     - flow +0.64 (``K3``), +0.67 on ``068c683``
     - 0
     - flow +0.31 (``K3``)
     - ``K3`` final 1 on 1 edge (fb75b21), 12 on 11 (068c683); five draws 1 to 15
     - 0 router violations; sign-off electrical fails (322.7 fF against 300 fF)
     - not read
   * - ``top_25_signoff_trial``
     - tile, top release 2.0
     - whole sign-off runs at ``068c683`` without ``--record``: every check passes but record
       (and levels); goals met, die 4.875 mm2, power 163.98 mW
     - tile +0.697, top +0.762
     - 0
     - tile +0.053, top +0.090
     - top 14 on 13 edges (final)
     - DRC, LVS clean at both levels
     - tile 332,124, top 1,170,208 (sign-off's cell area)
   * - ``signoff_05_clean_checkout``
     - tile, top release 2.0
     - make signoff from a clean checkout of ``06454e7``: SIGNOFF PASS at both levels, 27 steps
       passed in 86 minutes, goals met (die 4.875 mm2, power 163.98 mW); release bars not run
     - tile +0.697, top +0.762, flat +0.781
     - 0
     - tile +0.053, top +0.090, flat +0.108
     - top 14 on 13 edges (final)
     - 0 router violations, DRC and LVS clean at both levels
     - tile 332,124, top 1,170,208 (sign-off's cell area)
