make signoff from a clean checkout, commit b4babb2
==================================================

``make signoff`` was run in a fresh clone of commit ``b4babb2``, beside the locked limits, with an
empty ``build/`` (``scripts/signoff_all.sh``): both levels rebuilt from their sources to GDS, the
sign-off command on each with ``--record``, tile first, then the project's own scripts, the
hand-off and its view check. The commit differs from ``f80fdb4`` of ``signoff_01_clean_checkout``
only in documents and in the removed pending row, so this is the whole run that the top still
lacked.

It started at 05:29 UTC and ended at 09:00 UTC, 3 h 31 min in all, with exit status 0 and
18 steps passed, none failed. The top's sign-off run took 9,412 s, longer than the 7,658 s of
``signoff_01_clean_checkout``, because layout experiments shared the machine during its DRC
(9,399 s).

.. code-block:: text

   SIGNOFF PASS puffin_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS puffin_dts: 30 passed; not applicable: frozen, rebuilt, faults, record

   PASS  antenna      1 of 1 items passed, 2085 s
   PASS  electrical   19 of 19 items passed, 2259 s
   PASS  slack        45 of 45 items passed, 2262 s
   PASS  lvs          14 of 14 items passed, 2930 s
   PASS  ir           2 of 2 items passed, 7208 s
   PASS  mutants      2 of 2 items passed, 7956 s
   PASS  drc          3 of 3 items passed, 9399 s
   figures: ... power_mw=165.41 period_ns=8.316 setup_slack_ns=0.66585 hold_slack_ns=0.051102 ...

``record`` is not applicable in a run with ``--record``: the run writes its figures to
``runs/signoff.csv`` instead of comparing them. Both levels wrote the same figures as
``signoff_01_clean_checkout`` to the last digit, so the file did not change, and neither did the
feed points that the run writes into ``signoff/puffin_dts.toml``. The layouts are those of that
record, rebuilt byte for byte at the same thread counts.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - tile layout to GDS, with its views
     - pass
     - 118
   * - tile whole sign-off run
     - SIGNOFF PASS, setup +0.509 ns, hold +0.041 ns
     - 2,302
   * - tile floorplan targets, scan shift, stage table, equivalence
     - pass (61.85% placed, 2 chains of 1,135 and 1,134 flops, worst stage 14 at +0.639 ns,
       equivalent in 10 s)
     - 18
   * - top layout to GDS
     - pass, global route 102 tracks over the adjusted capacity on 78 edges, none short
     - 495
   * - feed points
     - pass, 0.78% VDD and 1.50% VSS at the chip grid's feed points
     - 13
   * - top whole sign-off run
     - SIGNOFF PASS, setup +0.666 ns, hold +0.051 ns
     - 9,412
   * - top floorplan targets
     - pass (channels 22.68 um, 13 chains)
     - 12
   * - top scan shift
     - pass, 13 chains shift their full length
     - 19
   * - flat timing, both corners
     - pass, setup +0.632 ns, hold +0.058 ns (+0.240 ns into the tiles)
     - 19
   * - top equivalence
     - equivalent
     - 60
   * - clock report
     - pass
     - 2
   * - hand-off, view check, view check's 13 bad inputs
     - pass, each bad input failed its part
     - 198
   * - four-state reset simulation, both levels
     - pass
     - 3

This run signs off commit ``b4babb2`` at both levels. The register copies and the routing work of
records ``tile_07_rtl_register_copies``, ``tile_08_input_diodes``, ``top_15_rtl_register_copies``
and ``top_16_route_overflow_2`` came after it.
