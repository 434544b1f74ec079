Both levels, size by unit and cells without function
====================================================

Both levels were synthesized again from the frozen RTL and counted by unit with the new
``make size-table``. The tile gave 20,880 cells, as at its first synthesis. The top gave 47,214
standard cells and 11 macros (47,225 in synthesis' own count) against the 47,171 of record
``top_02_placement_on_tile_views``, which predates the pair unit's third read cycle.

The table's review lists the registers that are loaded from a constant, that reach no port or
macro pin, or that always equal another register. At the top it gave:

.. code-block:: text

   - registers loaded from a constant: 70
       u_apb_regs.start_delay (1), u_apb_regs.started (1), u_apb_reset_sync.stages (2),
       u_core_reset_sync.stages (2), u_pair_unit.u_pair_math.u_chi2.vx (32),
       u_pair_unit.u_pair_math.u_chi2.vy (32)
   - registers and gates that always equal another: 442, in 130 groups
       g_port.u_port.tag: 204 in 68 groups
       g_port.u_port.tile_bc_vertex: 144 in 48 groups
       u_pair_unit.u_pair_math.u_chi2.vx = u_pair_unit.u_pair_math.u_chi2.vy: 62 in 2 groups
       g_port.u_port.tag_first: 12 in 4 groups

The tile's review listed nothing. No register without a reader is left in either netlist, since
synthesis removes those. The 12 track id copies of each tile port were found by reading the tile's
unread inputs against the tile ports, because the top sees the tile as a macro.

Three groups serve no function and were taken out, each in a commit of its own: the pair
chi-square's vertex x and y registers (constant zero), the slot tag lines of tile ports 1 to 3
(equal to port 0's) and the track id copies (unread by the tile). The reasons for the candidates
that stay are in the specification, section Cells without function.

.. list-table::
   :header-rows: 1

   * - step
     - top's cells
     - flops
     - clock gates
     - area (um2)
   * - frozen RTL
     - 47,214
     - 11,570
     - 89
     - 906,870
   * - pair chi-square on the z axis
     - 46,963
     - 11,506
     - 89
     - 902,346
   * - one slot tag line
     - 46,871
     - 11,290
     - 87
     - 892,414
   * - track id pins held low
     - 46,701
     - 11,242
     - 87
     - 890,422

The flop and gate figures fall exactly by what was removed. The cell figures also carry
synthesis' own restructuring of untouched units, up to about 50 cells a unit between runs (the
loop control went from 582 to 630 cells and back to 583). At the top's ratio of 1.1581 the top's
planned placed cells go from 54,678 to 54,084, and the planned total at four tiles from 143,242
to 142,648. The tile's netlist is the same before and after, byte for byte, because the tile's
chi-square keeps ``ON_AXIS`` at its default.

Function was checked by the sign-off's benches on the new RTL, each run with ``-j 4`` in its own
output folder:

.. code-block:: text

   puffin_tile  design   PASS  14 of 14 items
                bench    PASS  10 of 10 items (7 runs), bench_tile_latency=16
                coverage PASS  lines 190 of 190, branches 73 of 73
                mutants  PASS  29 of 30 caught, control 20 of 20
   puffin_dts   design   PASS  14 of 14 items
                bench    PASS  15 of 15 items (11 runs), bench_event_cycles=1020
                coverage PASS  lines 894 of 894, branches 351 of 351
                mutants  PASS  29 of 30 caught, control 17 of 20

The same benches on the frozen RTL gave the same items and the same 1,020 cycles per event. The
mutant survivors are the four of the top and the one of the tile listed in record
``function_01_coverage_mutants``. The lock check had nothing to compare in this working copy
(``N/A``, there is no shared lock beside it).

Not checked here: the top was not placed or routed again, so its placed count, timing and the
effect of 48 new tie cells and of one 4-bit tag bus along the tile column are planned, not
measured. The equivalence and flat timing checks were not rerun. ``puffin_chi2.sv`` is one of
the tile's sources, so the top's ``levels`` check needs a whole tile sign-off run on this RTL
before the top's next whole run.
