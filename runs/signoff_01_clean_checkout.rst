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
