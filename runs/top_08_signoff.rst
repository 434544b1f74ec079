Top, first whole sign-off run
=============================

The finished top of record ``top_06_capacitance_margin`` (built from commit c6bfc65, with the tile
of record ``tile_05_signoff`` as a hardened block) went through its first whole sign-off run.
Before it, two checks were mended with ``--only`` runs on the same layout:

- ``structure`` reported ``pwdata[31:16]`` unread. The writable registers are 16 bits wide or
  one bit, so the upper half of the write data is ignored, as the interface description says.
  The bits are listed as allowed unread inputs with that reason.
- ``crossings`` found 378 crossings with no entry. They are the two reset synchronizers, the
  synchronized core reset into the APB side, the four-phase request and acknowledge bits with the
  settings-valid status (two-flop synchronizers), and the held settings word and counter copies,
  qualified by those synchronizers. All eight entries pass.

The run was made without ``--record``, so its ``record`` check cannot compare anything yet and
stands in the pending list until the next whole run. Every other check passed, 30 in all. DRC
with the extra rules took 8,649 s (2 h 24 min) of the run, and found no marker. The levels check
found the tile's own passing run on the same GDS and RTL.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  bench        15 of 15 items passed, 804 s
   PASS  crossings    8 of 8 items passed, 1036 s
   PASS  placement    3 of 3 items passed, 1048 s
   PASS  grid         7 of 7 items passed, 1092 s
   PASS  antenna      1 of 1 items passed, 1200 s
   PASS  coverage     3 of 3 items passed, 1268 s
   PASS  parasitics   3 of 3 items passed, 1363 s
   PASS  electrical   19 of 19 items passed, 1368 s
   PASS  slack        45 of 45 items passed, 1378 s
   PASS  corners      12 of 12 items passed, 1379 s
   PASS  routing      6 of 6 items passed, 1390 s
   PASS  exceptions   3 of 3 items passed, 1718 s
   PASS  constrained  19 of 19 items passed, 1719 s
   PASS  clocks       16 of 16 items passed, 1719 s
   PASS  sdc          21 of 21 items passed, 1720 s
   PASS  power        4 of 4 items passed, 1793 s
   PASS  rtl          7 of 7 items passed, 2174 s
   PASS  lvs          14 of 14 items passed, 2260 s
   PASS  macros       23 of 23 items passed, 2333 s
   PASS  ir           2 of 2 items passed, 2346 s
   PASS  gatesim      22 of 22 items passed, 2501 s
   PASS  mutants      2 of 2 items passed, 3037 s
   PASS  drc          3 of 3 items passed, 8649 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL puffin_dts (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.642 ns
   * - hold slack, worst mode and corner
     - +0.044 ns (shift mode, fast corner, a cut SRAM input)
   * - clock latency, skew, port skew, clock slew
     - 3.50 ns, 0.59 ns, 0.26 ns, 55 ps
   * - static IR drop at the feed points
     - 0.12% on VDD, 0.10% on VSS (limit 2%)
   * - mutants caught
     - 29 of 30, 17 of 20
   * - lines, branches covered
     - 100%, 100%

Timing is by the tile's Liberty views as given. The project's flat timing (record
``top_07_flat_timing``) gives +0.632 ns setup and +0.045 ns hold on the same layouts.

The project's scan shift simulation (``make scan-shift LEVEL=puffin_dts``) ran on the finished
netlists of the top and the tile: all 13 chains (eight tile chains of 1,134 and 1,135 flops, four
core chains of 2,776 and the ``pclk`` chain of 466) shift a walking one out after exactly their
length, and the traced lengths agree with the stitch step's report.
