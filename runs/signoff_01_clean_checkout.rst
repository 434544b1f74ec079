make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of the project, beside the locked limits, with an empty
``build/``: both levels rebuilt from their sources to GDS, the sign-off command on each with
``--record``, and the project's own scripts (``scripts/signoff_all.sh``), tile first.

First run, commit 1da1336
-------------------------

Started at 00:14 UTC. The tile's part took 54 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - tile layout to GDS, with its views
     - pass
     - 155
   * - tile whole sign-off run
     - SIGNOFF PASS, 27 checks passed, 7 not applicable
     - 2,832
   * - floorplan targets
     - pass, 8 targets (utilization 61.85%, aspect 4.971:1, 2 chains)
     - 3
   * - scan shift, both chains
     - pass (1,135 and 1,134 flops)
     - 5
   * - stage table
     - pass
     - 2
   * - placed netlist against the RTL
     - equivalent
     - 9

.. code-block:: text

   PASS  slack        42 of 42 items passed, 220 s
   PASS  drc          3 of 3 items passed, 2826 s
   SIGNOFF PASS puffin_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.50852 hold_slack_ns=0.040865 ... power_mw=27.994 ...

The tile's figures equal those of ``tile_05_signoff`` to the last digit: its sources and settings
did not change, and the flow repeats exactly at a fixed thread count. The row in
``runs/signoff.csv`` is this run's.

The top's layout took 426 s and the feed points 7 s (static drop at the chip grid's feed points
0.90% on VDD and 1.51% on VSS). Its whole sign-off run failed two checks, antenna and electrical,
and was stopped 45 minutes in, during DRC (record ``top_14_antenna_and_port_buffers``).

Second run of the top, commit f80fdb4
-------------------------------------

The fixes of ``top_14_antenna_and_port_buffers`` touch only the top's settings, so the clone was
moved to ``f80fdb4`` and the top's part run again with ``make signoff LEVELS=puffin_dts`` from
02:02 UTC, with the tile's results of the first run in ``build/``. The top's layout took 360 s and
came out the same, byte for byte, as the build on which the two checks had passed alone. Global
route ended 102 tracks over the adjusted capacity on 78 edges, none short of tracks, and detailed
routing with no violation. Static drop at the feed points: 0.78% on VDD and 1.50% on VSS.

The top's part took 2 h 18 min. Its whole sign-off run took 7,658 s, DRC (7,607 s) most of it:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 3418 s
   PASS  electrical   19 of 19 items passed, 3658 s
   PASS  slack        45 of 45 items passed, 3662 s
   PASS  ir           2 of 2 items passed, 7122 s
   PASS  drc          3 of 3 items passed, 7607 s
   PASS  mutants      2 of 2 items passed, 7644 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row puffin_dts:record: remove the row
   figures: ... setup_slack_ns=0.66585 hold_slack_ns=0.051102 ... power_mw=165.41 ...
   SIGNOFF FAIL puffin_dts (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check of the design passed. The one failure is the record check. The run wrote the top's
15 figures to ``runs/signoff.csv``, but ``signoff/pending`` still held the row that the missing
figures had needed, and a pending row under which nothing fails is itself a failure. The row has
since been removed. The top is therefore not signed off by this run: the next whole run, with
nothing else changed, gives the verdict.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top
     - tile (first run)
   * - setup slack, slow corner, func (ns)
     - +0.666
     - +0.509
   * - hold slack, fast corner (ns)
     - +0.051
     - +0.041
   * - clock latency, skew, port skew (ns)
     - 2.44, 0.28, 0.11
     - 1.40, 0.06, 0.03
   * - static IR drop at the power sources
     - 0.12%
     - 0.14%
   * - power, workload (mW)
     - 165.4 (tiles from their own runs)
     - 28.0
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - lines and branches covered, mutants killed
     - 100%, 100%, 29 of 30, 17 of 20
     - 100%, 100%, 29 of 30, 20 of 20

The project's own steps of the top all passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - floorplan targets
     - pass, 9 targets (1.199:1, 55.97% of the rows, channels 22.68 um, 13 chains)
     - 7
   * - scan shift, 13 chains
     - pass (longest 2,694 flops)
     - 13
   * - flat timing, both corners
     - pass: setup +0.632 ns, hold +0.058 ns, with the routed tiles in place of their views
     - 13
   * - placed netlist against the RTL
     - equivalent
     - 51
   * - clock report
     - 1,876 buffers, at most 15 levels, 2.389 to 2.691 ns at the registers
     - 3
   * - hand-off with manifest
     - 16 files
     - 50
   * - view check, and its 13 bad inputs
     - pass, each bad input failing its part
     - 41, 61
   * - four-state reset simulations, both levels
     - pass
     - 3

``make feed-points`` rewrote the chip grid's feed points in ``signoff/puffin_dts.toml`` for the new
strap pattern before the top's run, so the clone's tree differed from ``f80fdb4`` in that file and
in ``runs/signoff.csv``, as the hand-off manifest says. Both files were committed after the run.

Not run in this checkout: the tile's part again at ``f80fdb4``, whose inputs did not change, and a
single ``make signoff`` that passes both levels in one run.
