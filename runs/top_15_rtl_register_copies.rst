Top, register copies in the RTL
===============================

As in the tile (``tile_07_rtl_register_copies``), the top's register copies are now written into
the RTL, named after their originals with ``_copy_`` and a word for their loads, and the netlist
clone step of ``top_13_register_clones`` stays off. Each copy loads from the same source through
the same clock gate and reset as its original, and the RTL says which loads read it.

Choice
------

The specification names the sources of the vertex broadcast and of the pipeline enable, which
reach every tile copy. On the placed top without copies we traced the loads of the loop phase
(``u_loop_control.phase``, 13 to 15 loads a bit) forward to the registers that they reach:

- about four loads a bit go into the vertex bank's select, whose output reaches
  ``tile_bc_vertex`` of all four tile ports;
- four or five go into ``advance``, the pipeline enable, which reaches ``tile_pipe_en`` and the
  broadcast clock gates of every port;
- one goes to the tag line, two to the phase's own increment and the rest to the vertex copy's
  release, ``current_copy_open`` and the scan successor.

The bank select and the tag are both ``bc_tag``, so a copy of the phase
(``phase_copy_broadcast``) counts with it from reset and drives ``bc_tag``, and the original keeps
the slot engine and the enable. No port changed. Of the enable's other sources only the slot flag
has more than a few loads (``slot_active``, 11 loads, +2.301 ns at Q on the placed top), and it
was left alone. The bank entries drive only the select, and the track hand-out bus comes from the
track memory's read data, so neither has a register to copy.

In the pair unit the paths show the same registers as in the tile. The chi-square module reads
the closest-approach z (``zs_pipe[12]``, up to 122 loads for the sign) as its dz, so the pair unit
gives it the tile's split: ``zs_pipe_copy_x[12]`` and ``zs_pipe_copy_y[12]`` for the x and y
products, the original for the square and the result delay line. The reciprocal correction
products were left alone for the tile's reason, with the figures of ``top_13_register_clones``
(62 to 66 loads, +0.649 to +0.951 ns at Q).

The y shift-back amount was copied at first as in the tile, but its copy did not hold its gain and
is left out of the pair unit (below).

Proof
-----

Synthesis kept all 36 copies: 11,278 registers against 11,242, and 46,922 cells against 46,712.
The checks of the routed top, on the tile views of the routed tile with copies:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make equiv`` (placed netlist against the RTL)
     - equivalent, 47 s
   * - ``signoff run ... --only equiv,rtl``
     - equiv 6 of 6 items, 49 s; rtl 7 of 7 items, 408 s
   * - ``make scan-shift``
     - pass, 13 chains shift their full length (the top's four clk chains 2,703 flops each)
   * - ``make reset-x`` (top RTL at four, five and six tiles)
     - pass
   * - ``make check-floorplan``
     - 9 targets pass, placed utilization 56.30%
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - pass: bench 12 runs, lines and branches 100%, mutants 29 of 30 and 17 of 20

Sign-off's rtl check leaves 885 of 36,469 compare points of the pair unit's arithmetic to its
random cycles, as before the copies, and no copy is among them. The mutants are caught as in
``function_01_coverage_mutants``, with the same four survivors (``loaded_s0`` and
``current_copy_open`` never reset, ``stall_room`` stuck at 0, ``stage_b_valid`` left out of the
cut's room). One mutant fell on a copy, the read of ``zs_pipe_copy_x[12]``, and was caught by
``+test=pairing``.

Table
-----

Both tops were routed with ``make finish LEVEL=puffin_dts NUM_CORES=4``, each on the tile views of
its own tile: the one before from commit ``b4babb2`` without copies. ``make clone-table
LEVEL=puffin_dts CLONE_BEFORE=... CLONE_BEFORE_TILE_VIEWS=...`` read both routed databases with
their extraction at the slow corner. Loads after are the original's first, then the copies'.
The gain is the least slack after, less the slack before.

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after
     - slack at Q before (ns)
     - slack at Q after (ns)
     - gain (ns)
   * - ``u_loop_control.phase[0]``
     - 13
     - 8, 8
     - +1.795
     - +2.761, +2.034
     - +0.239
   * - ``u_loop_control.phase[1]``
     - 14
     - 10, 8
     - +1.766
     - +2.730, +2.606
     - +0.840
   * - ``u_loop_control.phase[2]``
     - 15
     - 10, 8
     - +1.888
     - +2.702, +2.415
     - +0.527
   * - ``u_loop_control.phase[3]``
     - 14
     - 9, 7
     - +1.934
     - +2.692, +2.635
     - +0.701
   * - ``zs_pipe[12][0]``
     - 62
     - 15, 26, 25
     - +1.633
     - +1.279, +1.918, +2.029
     - -0.354
   * - ``zs_pipe[12][1]``
     - 26
     - 18, 7, 6
     - +1.390
     - +1.524, +1.815, +1.586
     - +0.134
   * - ``zs_pipe[12][2]``
     - 27
     - 17, 9, 8
     - +0.949
     - +1.327, +1.342, +1.428
     - +0.378
   * - ``zs_pipe[12][3]``
     - 22
     - 19, 4, 4
     - +1.148
     - +1.467, +1.387, +1.445
     - +0.239
   * - ``zs_pipe[12][4]``
     - 24
     - 20, 5, 5
     - +1.215
     - +1.456, +1.520, +1.507
     - +0.241
   * - ``zs_pipe[12][5]``
     - 22
     - 19, 5, 5
     - +1.120
     - +1.294, +1.739, +1.707
     - +0.174
   * - ``zs_pipe[12][6]``
     - 24
     - 20, 8, 10
     - +1.401
     - +1.790, +1.788, +1.654
     - +0.253
   * - ``zs_pipe[12][7]``
     - 27
     - 21, 3, 4
     - +1.370
     - +1.620, +2.550, +2.035
     - +0.250
   * - ``zs_pipe[12][8]``
     - 28
     - 23, 6, 7
     - +1.478
     - +1.358, +2.131, +1.908
     - -0.120
   * - ``zs_pipe[12][9]``
     - 31
     - 19, 8, 9
     - +1.355
     - +1.538, +1.351, +1.483
     - -0.004
   * - ``zs_pipe[12][10]``
     - 21
     - 18, 4, 4
     - +1.349
     - +1.554, +1.417, +1.636
     - +0.068
   * - ``zs_pipe[12][11]``
     - 23
     - 20, 5, 5
     - +1.344
     - +1.481, +1.517, +1.853
     - +0.137
   * - ``zs_pipe[12][12]``
     - 24
     - 18, 4, 4
     - +1.169
     - +1.340, +1.695, +2.022
     - +0.171
   * - ``zs_pipe[12][13]``
     - 27
     - 20, 5, 6
     - +1.040
     - +1.274, +1.859, +2.155
     - +0.234
   * - ``zs_pipe[12][14]``
     - 20
     - 20, 3, 3
     - +1.414
     - +1.552, +2.424, +2.277
     - +0.138
   * - ``zs_pipe[12][15]``
     - 122
     - 19, 57, 57
     - +1.528
     - +1.855, +2.095, +1.833
     - +0.305

The pair unit's names are shortened: ``zs_pipe`` stands under ``u_pair_unit.u_pair_math``. The
top's worst setup slack rose from +0.682 to +0.737 ns. Neither worst path passes a copy: before it
ran from the y reciprocal's correction product into ``u_weighted_y``, after it runs from the track
memory into the feeder's read register. Hold at the fast corner, from the flow's finish report,
went from +0.056 to +0.033 ns, and the routed cell area of the top's own cells from 1,166,620 to
1,168,700 um2.

Judged by each register's worst bit, the phase went from +1.766 to +2.034 ns and ``zs_pipe[12]``
from +0.949 to +1.274 ns, so both copies stay.

What failed or was left
-----------------------

The copy of the y shift-back amount in the pair unit's chi-square did not hold. Its register's
worst bit went from +1.008 ns to +1.282 ns in the first build and to +0.925 ns in the second, and
bit 3 lost in both, so the pair unit sets the module's ``SHIFT_COPY`` to 0 and the tile keeps the
copy. The top's worst slack moved more between these builds than any copy could explain:

.. list-table::
   :header-rows: 1

   * - build
     - routed setup WNS, slow (ns)
   * - without copies (``b4babb2``)
     - +0.682
   * - first, with the shift copy, on the views of the tile without copies of dz bits 0 and 15
     - +0.478
   * - second, with the shift copy, on the views of the tile with all dz copies
     - +0.847
   * - shipped, without the shift copy
     - +0.737

In the first build the worst paths ran from the x reciprocal's correction product 13 into
``u_weighted_x`` and from the track memory into the feeder's read register, neither through a
copy. Single bits of ``zs_pipe[12]`` lost slack in the shipped build (bit 0 by 0.354 ns, bit 8 by
0.120 ns), 0.5 ns or more above the top's worst slack, within the spread of these builds.

The correction products stay uncopied. Sign-off's gatesim check was not run.
