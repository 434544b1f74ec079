Both levels, release 2.0: whole sign-off runs on the frozen RTL
================================================================

Before the release's own run, the sign-off command ran whole on both levels of the work tree at
commit ``068c683`` (the RTL freeze after the register copies, with the first 2.0 floorplan), as
built at four to eight threads in this build folder: ``signoff run signoff/puffin_tile.toml`` and
``signoff run signoff/puffin_dts.toml``, without ``--record``, one after the other. This is not a
clean checkout, so it is not the release; it shows what the release run will meet.

.. code-block:: text

   SIGNOFF FAIL puffin_tile (not signed off): 28 passed; failed: record
   SIGNOFF FAIL puffin_dts (not signed off): 29 passed; failed: levels, record
   FAIL  record       10 of 17 items passed
   PASS  goals        4 of 4 items passed
   figures: die_area_um2=4.875e+06 cell_area_um2=1.1702e+06 power_mw=163.98
            setup_slack_ns=0.76177 hold_slack_ns=0.089628

Every check passed at both levels but ``record``, whose figures (die, core and cell area, cells,
wire length, power) differ from release 1.1's rows in ``runs/signoff.csv`` as they should, and the
top's ``levels``, which fails because the tile's report fails on ``record``. The release run
records the figures anew with ``--record``, where ``record`` is not applicable. The goals passed:
the die at 4,875,049 um2 against at most 4,880,000, and power at 163.98 mW against at most 168.8
(release 1.1: 168.8).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup / hold, func (slow / fast corner, ns)
     - +0.697 / +0.053
     - +0.762 / +0.090
   * - setup / hold, shift (ns)
     - +10.202 / +0.053
     - +20.515 / +0.090
   * - clock skew, port skew (ns)
     - 0.064
     - 0.242, 0.119
   * - static IR drop at sign-off's sources
     - 0.13%
     - 0.15% (VDD), 0.15% (VSS)
   * - power, typical corner (mW)
     - 27.66
     - 163.98
   * - coverage: lines, branches
     - 100%, 100%
     - 100%, 100%
   * - mutants: all, control
     - 29 of 30, 20 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS, antennas
     - pass
     - pass

The top's draw of mutants has one survivor new against release 1.1:
``u_tile_1.u_chi2.u_recip_y.u_estimate.g_general.low_partial[12]`` stuck at 1, in the general
form of ``puffin_multiplier``. Bit 12 lies below the 15 bits that the product drops and reaches
the product only by a carry, which the top's runs did not show in the tile that the draw chose.
The multiplier unit run catches it: with the bit forced to 1, the reciprocal's parameter set
(16 x 15, drop 15) gave 58,044 wrong products of 100,420. The locked bench cannot change, and the
bars are met without it (28 of 30 against 26). The three control survivors are release 1.0's.

The sign-off's ``rtl`` check passed with the note that 812 of its 36,733 compare points, in the
pair arithmetic's numerator, rest on 20,000 random cycles. The project's equivalence check
(``make equiv``) proved the top's placed netlist equal to the RTL in full.

``make power-report LEVEL=puffin_dts`` on the same layouts and the activity of these runs, against
release 1.0's figures in the integration notes:

.. list-table::
   :header-rows: 1

   * - corner
     - top in all, 2.0 (1.0)
     - each tile, 2.0 (1.0)
     - block, 2.0 (1.0)
   * - ``slow_1p08V_125C``
     - 39.24 (39.93)
     - 19.49 (20.29)
     - 117.20 (121.08)
   * - ``typ_1p20V_25C``
     - 46.35 (47.20)
     - 23.53 (24.52)
     - 140.49 (145.26)
   * - ``fast_1p32V_m40C``
     - 56.82 (57.86)
     - 28.91 (30.12)
     - 172.47 (178.33)

Not run here: the release's clean checkout, ``--record``, the hand-off views and their check, and
the release bars, which wait on ``signoff/pending``.
