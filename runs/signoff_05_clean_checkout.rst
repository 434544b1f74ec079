Make signoff from a clean checkout, commit 06454e7 (release 2.0 sources)
========================================================================

``make signoff`` was run in a fresh clone of commit ``06454e7`` with an empty ``build/``
(``scripts/signoff_all.sh``): both levels rebuilt from their sources to GDS, the sign-off command
with ``--record`` on ``puffin_tile`` and ``puffin_dts``, the comparison with release 1.1, the unit
proofs and runs, the saturated ``zs`` run, the window's mutants, the project's own checks on both
levels, the hand-off with its view check, and the power report. Its RTL, constraints and layout
scripts are those of the RTL freeze ``068c683``. Since then the commits have changed documents,
CI, the crossing waiver's reason in ``signoff/puffin_dts.toml``, which now states the core reset's
minimum width, and the run records.

The run started at 03:09:57 UTC and ended at 04:36:16 UTC, 86 minutes in all, with exit status 0
and 27 steps passed, none failed. ``signoff/pending`` lists the top's global-route overflow, so
the release bars (``--release``) were not run.

.. code-block:: text

   SIGNOFF PASS puffin_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS puffin_dts: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 315 s
   PASS  lvs          14 of 14 items passed, 1160 s
   PASS  electrical   19 of 19 items passed, 2325 s
   PASS  slack        45 of 45 items passed, 2327 s
   PASS  ir           2 of 2 items passed, 3720 s
   PASS  drc          3 of 3 items passed, 3787 s
   PASS  mutants      2 of 2 items passed, 4116 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=4.875e+06 ... cell_area_um2=1.1702e+06 power_mw=163.98
            period_ns=8.316 setup_slack_ns=0.76177 hold_slack_ns=0.089628

``record`` is not applicable in a run with ``--record``: the run writes its figures to
``runs/signoff.csv``, which is committed from this run. The rows of ``puffin_tile`` and
``puffin_dts`` are new. Those of ``puffin_dts_eco1`` stay from release 1.1's run. Every figure of
both levels equals that of the trial at ``068c683`` (record ``top_25_signoff_trial``), so the
build repeats from a clean checkout.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - tile layout to GDS, with its views
     - pass
     - 43
   * - tile floorplan targets, scan shift, stage table, equivalence
     - pass (61.92%, 2 chains of 1,152 flops, worst stage 13 at +0.793 ns, equivalent)
     - 6
   * - tile whole sign-off run, beside the next steps
     - SIGNOFF PASS, setup +0.697 ns, hold +0.053 ns, die 531,851 um2 (goal 532,000)
     - 883
   * - top layout to GDS
     - pass, global route ending at 14 tracks over on 13 edges, router violations 0
     - 196
   * - feed points of the chip grid
     - pass, 0.84% VDD and 0.93% VSS
     - 3
   * - comparison with release 1.1, and its case
     - 19 runs equal at every port in every cycle; the one-cycle shift fails as it must
     - 35
   * - saturated ``zs`` run, and its case
     - pass; the case fails as it must
     - 4
   * - unit proofs, multiplier unit runs, pair arithmetic beside 1.1
     - 10 proved, 7 runs passed, 132,771 cycles with no mismatch
     - 33
   * - the window's mutants (four lanes), beside the top's sign-off run
     - pass: the unmutated copy passes and all 10 mutants are caught
     - 907
   * - top whole sign-off run
     - SIGNOFF PASS, setup +0.762 ns, hold +0.090 ns, die 4,875,049 um2, power 163.98 mW
     - 4,124
   * - top floorplan targets
     - pass (59.55%, 53,009 cells, channels 22.68 um, 13 chains)
     - 4
   * - top scan shift
     - pass, 13 chains shift their full length: the tiles' eight of 1,152, ``clk`` four of 2,717
       at the top, ``pclk`` 498
     - 7
   * - flat timing, both corners
     - pass, setup +0.781 ns, hold +0.108 ns (+0.216 ns into the tiles)
     - 7
   * - top equivalence
     - equivalent
     - 28
   * - clock report
     - pass, 1,937 buffers, 17 levels, 2.410 to 2.668 ns at the registers
     - 1
   * - four-state reset simulations (RTL, netlist, access bench)
     - pass
     - 3
   * - hand-off, view check and its bad inputs
     - pass: 16 files, the manifest naming commit ``06454e76f73b`` with ``runs/signoff.csv`` as its
       changed path; the abstract as the DEF, the three timing views within tolerance; each bad
       input failed its part
     - 98
   * - power report, three corners
     - pass, 117.20 / 140.49 / 172.47 mW at slow / typical / fast
     - 36

The times are those that the run printed for each step. The steps that ran beside another
overlap. Flat timing ran beside the top's sign-off run, so it read the flow's extraction of the
top.

Checks of note
--------------

- Mutants: tile 29 of 30 and 20 of 20, top 28 of 30 and 17 of 20, the same counts as in record
  ``top_25_signoff_trial``. The tile's survivor is the saturated low end of ``dx``. The top's are
  the tile multiplier's ``low_partial[12]`` stuck at 1 (caught by ``make unit-runs``), the tile's
  ``loaded_s0`` never reset, and the three control survivors (``stall_room``, caught by
  ``make six-tiles-mutant``, ``current_copy_open`` and ``stage_b_valid``), which record
  ``function_01_coverage_mutants`` explains.
- Coverage: lines and branches 100% at both levels.
- IR drop at the sign-off's sources: tile 0.13% VDD and 0.05% VSS, top 0.15% and 0.15%.
- The crossings check passed 8 of 8 with the snapshot waiver's new reason.

Not run or open
---------------

- The release bars, because ``signoff/pending`` lists the top's global-route overflow (14 tracks
  on 13 edges, record ``top_24_register_copies``).
- Density in DRC, which the sign-off command does not check.
- No tag was set and no release notes were written from this run.

A CI trial of ``0966d42``, the next commit, which changes only the README, the pending row's text
and record ``top_23_route_overflow_4``, ran from a clean clone with an empty HOME beside the top's
sign-off run and passed its 27 steps in 809 s.
