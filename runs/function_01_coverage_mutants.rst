Benches: coverage and mutants at both levels
=============================================

Both levels' benches were run under sign-off's coverage and mutant checks (``--only
lock,design,bench,coverage,mutants``). The tile's figures come from its whole sign-off run
(record ``tile_05_signoff``). The top's first run had nine bench runs.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top, nine runs
     - top, eleven runs
   * - lines covered
     - 100%
     - 100% (893 of 893)
     - 100%
   * - branches covered
     - 100%
     - 99.43% (349 of 351)
     - 100% (351 of 351)
   * - mutants caught, all modules
     - 29 of 30
     - 27 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 17 of 20
     - 17 of 20

The top's survivors were answered with tests where the specification gives the behaviour:

- A bit of the tile's ``dx^2`` multiplier stuck at 0 survived because no run put a track's
  minimum near the cut threshold. The new run ``+test=near_cut`` builds such tracks for four
  thresholds and checks the exact displaced and dropped counts.
- The settings send flag inverted made the crossing restart by itself. STATUS bit 1 must now stay
  low on three reads after every completed transfer.

Four survivors remain, and no test can catch them:

- ``loaded_s0`` in the tile never reset. After any reset the first enabled edge always carries
  ``bc_first``, which reloads the bit, and the stale value travels down as a bubble that stage 16
  treats like an unloaded vertex. The port traces are identical.
- ``current_copy_open`` in the loop control never reset. It clears at the first edge after the
  release, and its only reader is masked until then.
- ``stall_room`` stuck at 0. With four tiles the cut queue is empty by about phase 11 of a slot,
  so the phase-15 hold on cut room can only occur with six tiles, and the sign-off bench runs
  four.
- ``stage_b_valid`` left out of the cut's room check. The event then closes one cycle early while
  its last read-back is in flight. The data stays correct, and the only effect is a one-cycle shift
  of ``trk_ready`` and of the output, whose cycle the interface description leaves free.

The tile's one survivor sets the saturated low end of ``dx`` to -32767 in place of -32768, which
no output shows because the chi-square already saturates there.

With eleven runs the top's bench simulates in about 3 s in Verilator. The sign-off check's time
is mostly the Verilator build: bench 458 s, coverage 462 s and mutants 1,067 s on a busy machine.
