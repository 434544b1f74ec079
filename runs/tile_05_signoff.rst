Tile, whole sign-off run
========================

The routed tile of record ``tile_02_placement_at_62``, rebuilt from commit b65f495 after the
stitch step began to connect supplies, went through a whole sign-off run with ``--record``. It
ended in SIGNOFF PASS. An earlier whole run on the same layout had failed ``structure``,
because the tile leaves the track identifier bits ``ld_track[143:132]`` and ``test_mode``
unread. Both are ports that the specification fixes: the top keeps the identifier in its track memory and
reads it back for the cut, and the tile receives an already synchronized reset. They are now
listed as allowed unread inputs with that reason.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 30 s
   N/A   macros       the layout holds no macro
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  equiv        5 of 5 items passed, 103 s
   PASS  placement    3 of 3 items passed, 176 s
   PASS  crossings    2 of 2 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  electrical   19 of 19 items passed, 217 s
   PASS  corners      12 of 12 items passed, 217 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  lvs          8 of 8 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 846 s
   PASS  constrained  19 of 19 items passed, 847 s
   PASS  clocks       10 of 10 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 848 s
   PASS  sdc          20 of 20 items passed, 847 s
   PASS  routing      6 of 6 items passed, 1259 s
   PASS  bench        10 of 10 items passed, 1260 s
   PASS  power        3 of 3 items passed, 1332 s
   PASS  grid         7 of 7 items passed, 1354 s
   PASS  gatesim      14 of 14 items passed, 1430 s
   PASS  ir           2 of 2 items passed, 1508 s
   PASS  rtl          6 of 6 items passed, 1575 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 2762 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (16) is not judged; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS puffin_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func
     - +0.509 ns
   * - hold slack, fast corner, func
     - +0.041 ns
   * - clock latency, skew (slow)
     - 1.400 ns, 63 ps
   * - placed cells, utilization (with tree and fill)
     - 23,027, 63.6%
   * - wire length, vias
     - 672,997 um, 159,306
   * - power on the bench's random run
     - 28.0 mW
   * - static IR drop
     - 0.14% (limit 1%)
   * - lines, branches covered
     - 100%, 100%
   * - mutants caught
     - 29 of 30, 20 of 20

The one surviving mutant sets the saturated low end of ``dx`` to -32767 in place of -32768. No
output can show it: with ``|dx|`` of 16,384 or more the chi-square already saturates at 0xFFFF.
The IR drop is fed from the tile's own Metal5 pins with ideal supplies, so it covers only the
tile's share (1%) of the 3% budget.

The finished tile is drawn in ``doc/images/puffin_tile.png`` by ``make readme-image
LEVEL=puffin_tile``.
