Make signoff from a clean checkout, commit d515000 (release 1.1)
================================================================

``make signoff`` was run in a fresh clone of commit ``d515000``, beside the locked limits, with an
empty ``build/`` (``scripts/signoff_all.sh``): the tile rebuilt to GDS and signed off, release
1.0's top rebuilt to GDS and its DEF checked against 1.0's release DEF, the ECO of release 1.1
applied to it (``make eco1``), the sign-off command with ``--record`` on ``puffin_tile`` and
``puffin_dts_eco1``, the project's own checks on the tile and on the ECO'd top, the window's
mutants, the hand-off from the ECO'd top and its view check, and the four-state reset simulation
of 1.0's RTL. The commit carries the ECO patch by products of record ``top_19_eco1_products`` and
the run order of ``make signoff`` in which the tile's sign-off run goes beside the top's layout and
the ECO, and the window's mutants and the project's checks go beside the ECO'd top's sign-off run;
one whole sign-off run still runs at a time.

The run started at 00:46 UTC and ended at 04:10 UTC, 3 h 25 min (12,275 s) in all, with exit status 0 and
22 steps passed, none failed. A CI trial of a later commit that adds only documents (``8cc439e``), from a clean clone
with an empty HOME, ran beside the top's sign-off run for 13 minutes and passed its 21 steps in
790 s.

.. code-block:: text

   SIGNOFF PASS puffin_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS puffin_dts_eco1: 31 passed; not applicable: rebuilt, faults, record

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 641 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 112 changes
   PASS  lvs          14 of 14 items passed, 4588 s
   PASS  electrical   19 of 19 items passed, 5607 s
   PASS  slack        45 of 45 items passed, 5611 s
   PASS  mutants      2 of 2 items passed, 9353 s
   PASS  drc          3 of 3 items passed, 9608 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=1.1865e+06 wire_length_um=3.8421e+06 power_mw=168.8 period_ns=8.316
            setup_slack_ns=0.39787 hold_slack_ns=0.086841

``record`` is not applicable in a run with ``--record``: the run writes its figures to
``runs/signoff.csv`` instead of comparing them. The file is committed from this run: the tile's
row holds the same figures as in release 1.0's run, and ``puffin_dts_eco1``'s rows are new.
``puffin_dts``'s rows stay those of release 1.0's run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - tile layout to GDS, with its views
     - pass
     - 93
   * - tile whole sign-off run, beside the next steps
     - SIGNOFF PASS, setup +0.587 ns, hold +0.056 ns, the same figures as release 1.0's run
     - 2,390
   * - tile floorplan targets, scan shift, stage table, equivalence
     - pass (2 chains of 1,153 and 1,152 flops, worst stage 13 at +0.767 ns, equivalent in 20 s)
     - 26
   * - 1.0's top layout to GDS
     - pass
     - 338
   * - 1.0's top DEF against the release DEF (``make eco1-start``)
     - pass, SHA-256 ``36520836...``, release 1.0's
     - 1
   * - the ECO (``make eco1``): synthesis of the patched copy, ECO points, patch, layout steps,
       final report and GDS, proof of the ECO netlist against the patched synthesis
     - pass: patch 404 cells, 3 of 1.0's swept; 499 cells added, none moved; the ECO netlist
       equal to the patched synthesis at 48,294 points, 105 multiplier points undecided by the
       compare's solver
     - 1,339
   * - feed points of the ECO'd top
     - pass, 0.95% VDD and 1.38% VSS at the chip grid's feed points
     - 4
   * - the window's mutants (``make eco1-mutants``, four lanes), beside the top's sign-off run
     - pass: the unmutated patched copy passes and all 10 mutants are caught
     - 1,669
   * - the ECO'd top's whole sign-off run
     - SIGNOFF PASS, setup +0.398 ns, hold +0.087 ns
     - 9,608
   * - floorplan targets of the ECO'd top
     - pass (59.97% utilization, 60,403 cells, channels 22.68 um, 13 chains)
     - 35
   * - scan shift of the ECO'd top
     - pass, 13 chains shift their full length: ``clk`` 2,703, 2,703, 2,713 and 2,758 flops at the
       top, ``pclk`` 498, and the tiles' eight of 1,153 and 1,152
     - 18
   * - flat timing of the ECO'd top, both corners
     - pass, setup +0.397 ns, hold +0.090 ns (+0.222 ns into the tiles, +0.214 ns out of them)
     - 17
   * - equivalence of the ECO'd top against the patched RTL
     - equivalent
     - 25
   * - clock report of the ECO'd top
     - pass, 1,978 buffers, 2.563 to 2.819 ns at the registers
     - 2
   * - four-state reset simulation of the ECO'd top
     - pass
     - 2
   * - hand-off from the ECO'd top (views, netlists, constraints, manifest)
     - pass, 16 files, the manifest naming commit ``d51500079225`` with ``runs/signoff.csv`` and
       the scripts' bytecode folder as its changed paths
     - 55
   * - view check of the hand-off, and its bad inputs
     - pass: the abstract as the DEF, the three timing views within tolerance of the layout's
       timing; each bad input failed its part
     - 112
   * - four-state reset simulation of 1.0's RTL
     - pass
     - 3

The times are those that the run printed for each step; the steps that ran beside another
overlap.

Figures
-------

The frozen check's items, from the ECO'd top's sign-off run:

.. code-block:: text

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen placement pass 0 changes
   frozen clock_tree pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   goal bench_event_cycles pass 1020 (at most 1442)
   goal die_area_um2 pass 5.0882e+06 (at most 5.0882e+06)
   goal cells_added pass 499 (at most 640)
   goal cells_moved pass 0 (at most 0)
   goal nets_rerouted pass 946 (at most 1300)

Slack by level, mode and corner, from the two sign-off runs (ns):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - tile, func
     - +0.587
     - +1.253
     - +1.590
     - +0.212
     - +0.116
     - +0.056
   * - tile, shift
     - +10.173
     - +10.758
     - +11.095
     - +0.212
     - +0.116
     - +0.056
   * - ECO'd top, func
     - +0.398
     - +2.782
     - +3.369
     - +0.257
     - +0.152
     - +0.087
   * - ECO'd top, shift
     - +20.543
     - +21.816
     - +22.524
     - +0.257
     - +0.152
     - +0.087

The ECO'd top's power at the typical corner on the bench's activity is 168.80 mW, with each tile
at the 28.63 mW of its own run. Its static drop from sign-off's sources is 0.18% on VDD (2.21 mV,
at ``u_tile_0``) and 0.12% on VSS; from the chip grid's feed points 0.95% on VDD and 1.38% on VSS.
Its clock skew is 0.264 ns, its port skew 0.114 ns and its worst clock slew 93 ps. Coverage on the
patched copy is 100% of lines and branches; mutants 29 of 30 and 17 of 20 in control, the
survivors being release 1.0's (``loaded_s0`` and the three of the cut's room check and the loop
control), as the run's notes list.

The ECO, before and after
-------------------------

1.0's figures are those of its release run (record ``signoff_03_clean_checkout``); the ECO'd top's
come from this run's sign-off of ``puffin_dts_eco1`` and from the ECO stage's log.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's top
     - ECO'd top (1.1)
   * - cells added / removed / moved
     - the start
     - 499 / 3 / 0: the patch's 404, the clock step's 14 leaf buffers and 81 from repair, of
       which the repair log counts 80 (45 buffers for fanout and capacitance, 60 setup buffers
       less 31 of its own taken out again, 6 hold buffers); the log does not name the last one
   * - nets rerouted
     - the start
     - 946, against the bound of 1,300
   * - setup slack (WNS), slow corner
     - +0.398 ns
     - +0.398 ns, the same path
   * - TNS
     - 0
     - 0
   * - hold slack, fast corner
     - +0.101 ns
     - +0.087 ns
   * - global-route overflow
     - 4 tracks over the adjusted capacity on 4 gcell edges, none short of tracks
     - the ECO's incremental global route left 7 gcell edges 8 tracks over, all with free
       tracks, beside release 1.0's 4 on 4 in the database
   * - DRC
     - 0 router violations; sign-off DRC clean
     - detailed route 320, 31, 8, 3, 1, 0 violations, ending at 0; 6 jumpers on 5 nets for
       antennas; sign-off DRC clean
   * - clock skew, worst clock slew
     - 0.265 ns, 64 ps
     - 0.264 ns, 93 ps
   * - cell area, wire length
     - 1,176,700 um2, 3,770,200 um
     - 1,186,452 um2, 3,842,070 um
   * - power, typical corner
     - 168.74 mW
     - 168.80 mW

Antennas in the merged layout
-----------------------------

The stricter copy of the kit's antenna deck of ``top_11_route_overflow`` ran on the merged GDS of
the ECO'd top built in the work tree (trial E of record ``top_19_eco1_products``), whose DEF is
this run's byte for byte (SHA-256 ``a879ed90ec31...``), tiles and SRAMs included. It took 45
minutes on one core and reported no marker in any of its 31 rules.

What was not run
----------------

The sign-off command's release bars (``--release``) were not run, since ``signoff/pending`` holds
release 1.0's row for the top's global-route overflow. Release 1.0's top was rebuilt as the ECO's
start and checked against its release DEF, and not signed off again in this run; its sign-off is
that of record ``signoff_03_clean_checkout``, on the same DEF.
