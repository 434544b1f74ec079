Both levels, release 2.0: register copies derived again
=======================================================

Release 2.0 builds its squares from half squares and has a smaller floorplan, so the register
copies that release 1.0 chose from placed timing (specification, section Register copies) were
chosen again on 2.0's layouts. The RTL of commit ``5b13782`` copies four registers:

- in the tile, dz (``vertex_s0[47:32]``, copies ``vertex_s0_copy_x`` and ``vertex_s0_copy_y``) and
  the y shift-back amount (``u_chi2.shift_y_s14``, copy ``u_chi2.g_shift_copy.shift_y_s14_copy_low``),
- in the top, the loop phase (``u_loop_control.phase``, copy ``phase_copy_broadcast``) and the
  closest-approach z of the pair unit (``zs_pipe[12]``, copies ``zs_pipe_copy_x`` and
  ``zs_pipe_copy_y``).

A copy is kept where its original's worst bit, in a build without the copy, lies within about
0.5 ns of the level's worst slack, or where its loads are far above those of other registers.

Builds
------

Each level was built twice from commit ``5b13782`` with ``make finish`` at four threads, the tile
also with ``make views``, and each top on the views of its own tile:

- with the copies, as committed. The DEFs equal those of release 2.0's first routed layouts byte
  for byte (SHA-256 ``da15e78d`` for the tile, ``dca1d249`` for the top), and the routed tile
  gives the specification's stage table (worst stage 13 at +0.793 ns).
- without the copies, in the way of record ``signoff_03_clean_checkout``: the copies' RTL
  changes taken back in ``rtl/puffin_chi2.sv``, ``puffin_loop_control.sv``, ``puffin_pair_math.sv``
  and ``puffin_tile.sv``. The chi-square then reads dz from the vertex for all five products and
  shifts y in one piece, as before the copies. Synthesis gave 36 registers fewer at each level
  (2,268 in the tile, 11,334 in the top).

``make fanout-report`` read both placed databases of each level (estimated wires, ideal clocks,
slow corner, func mode). ``make clone-table`` read both routed databases with their extraction
at the slow corner.

Placed timing
-------------

Loads are counted at the leaves of each register's buffer tree, and each slack is the worst bit's
at Q. At ``5b13782`` the original and its copies are given apart.

.. list-table:: Tile, placed
   :header-rows: 1

   * - register
     - loads without copies (most on one bit)
     - without copies (ns)
     - with copies, original and copies (ns)
   * - dz, ``vertex_s0[47:32]``
     - 125
     - +1.163
     - +1.954, +1.387
   * - y shift-back amount, ``u_chi2.shift_y_s14``
     - 72
     - +1.402
     - +2.030, +1.972
   * - x shift-back amount, ``u_chi2.shift_x_s14``
     - 73
     - +1.253
     - +1.508 (no copy)
   * - correction products of both reciprocals
     - 49 to 65
     - +1.059
     - +1.117
   * - worst setup slack of the level
     -
     - +0.985
     - +1.117

.. list-table:: Top, placed
   :header-rows: 1

   * - register
     - loads without copies (most on one bit)
     - without copies (ns)
     - with copies, original and copies (ns)
   * - loop phase, ``u_loop_control.phase``
     - 14
     - +2.706
     - +3.176, +1.261
   * - closest-approach z, ``zs_pipe[12]``
     - 125
     - +1.353
     - +2.208, +1.368
   * - correction products of the pair unit's reciprocals
     - 60 to 66
     - +1.124
     - +0.956
   * - pair unit's y shift-back amount
     - 73 (51 at ``5b13782``)
     - +1.128
     - +1.421
   * - pair unit's x shift-back amount
     - 73
     - +1.244
     - +1.331
   * - cut pointer, ``u_cut.cut_pointer``
     - 63
     - +1.762
     - +1.731
   * - hand-off pointer, ``u_cut.handoff_pointer``
     - 140
     - +3.296
     - +2.870
   * - slot flag, ``u_loop_control.slot_active``
     - 12
     - +3.205
     - +2.959
   * - worst setup slack of the level
     -
     - +0.971
     - +0.754

The worst placed path of the tile runs from an x correction product into ``u_weighted_x`` in both
builds, and that of the top from the track memory into the feeder's read register. Without the
copies, the worst bit of dz lies 0.18 ns above the tile's worst slack, and its sign bit has the
most loads of the tile. ``zs_pipe[12]`` lies 0.38 ns above the top's worst. The loop phase lies
1.7 ns above it with hardly more loads than the slot flag, and at ``5b13782`` its copy is placed
at +1.261 ns, 1.4 ns below the phase without a copy. The pair unit's y shift-back amount has 51
loads at ``5b13782``, because there the pair unit shifts y in two pieces without a copy. The
other registers within 0.5 ns of a level's worst carry 16 to 42 loads, mostly operand bits of
the multipliers that follow them.

Routed figures
--------------

Loads and slack after are the original's first, then its copies' by name. The gain is the least
slack after, less the slack before. Names in the top's table stand under
``u_pair_unit.u_pair_math`` where they begin with ``zs_pipe``.

Tile (``make clone-table LEVEL=puffin_tile CLONE_BEFORE=...``):

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after
     - slack at Q before (ns)
     - slack at Q after (ns)
     - gain (ns)
   * - ``u_chi2.shift_y_s14[0]``
     - 72
     - 4, 33
     - +1.244
     - +1.986, +2.505
     - +0.742
   * - ``u_chi2.shift_y_s14[1]``
     - 72
     - 7, 35
     - +1.505
     - +1.896, +1.895
     - +0.390
   * - ``u_chi2.shift_y_s14[2]``
     - 52
     - 8, 39
     - +1.674
     - +1.877, +1.868
     - +0.194
   * - ``u_chi2.shift_y_s14[3]``
     - 32
     - 8, 47
     - +2.310
     - +1.986, +1.957
     - -0.353
   * - ``vertex_s0[32]``
     - 65
     - 14, 29, 31
     - +1.092
     - +2.845, +1.967, +2.200
     - +0.875
   * - ``vertex_s0[33]``
     - 28
     - 22, 9, 8
     - +1.046
     - +2.838, +1.355, +1.541
     - +0.309
   * - ``vertex_s0[34]``
     - 28
     - 19, 9, 9
     - +1.313
     - +2.928, +1.405, +1.403
     - +0.090
   * - ``vertex_s0[35]``
     - 23
     - 26, 3, 3
     - +1.349
     - +2.401, +1.520, +1.483
     - +0.134
   * - ``vertex_s0[36]``
     - 21
     - 17, 5, 5
     - +1.369
     - +3.279, +1.498, +1.441
     - +0.072
   * - ``vertex_s0[37]``
     - 26
     - 23, 3, 3
     - +1.224
     - +2.798, +1.789, +1.767
     - +0.543
   * - ``vertex_s0[38]``
     - 28
     - 21, 4, 5
     - +1.334
     - +2.870, +1.880, +1.907
     - +0.546
   * - ``vertex_s0[39]``
     - 24
     - 20, 3, 3
     - +1.712
     - +3.117, +2.288, +2.384
     - +0.576
   * - ``vertex_s0[40]``
     - 14
     - 9, 6, 7
     - +1.410
     - +1.882, +1.823, +1.808
     - +0.398
   * - ``vertex_s0[41]``
     - 16
     - 9, 8, 9
     - +1.182
     - +1.855, +1.519, +1.501
     - +0.319
   * - ``vertex_s0[42]``
     - 5
     - 5, 4, 4
     - +1.098
     - +2.322, +1.484, +1.398
     - +0.300
   * - ``vertex_s0[43]``
     - 13
     - 16, 5, 5
     - +1.266
     - +2.388, +1.736, +1.576
     - +0.310
   * - ``vertex_s0[44]``
     - 8
     - 10, 4, 4
     - +1.232
     - +2.557, +1.851, +1.911
     - +0.619
   * - ``vertex_s0[45]``
     - 13
     - 14, 5, 7
     - +1.176
     - +2.808, +2.013, +2.151
     - +0.837
   * - ``vertex_s0[46]``
     - 10
     - 12, 3, 3
     - +1.555
     - +2.802, +2.118, +2.429
     - +0.563
   * - ``vertex_s0[47]``
     - 125
     - 28, 55, 55
     - +1.255
     - +2.716, +1.734, +2.054
     - +0.479

The tile's worst setup slack is +0.781 ns without the copies and +0.748 ns with them, both times
from ``pipe_en`` into the pipeline clock gate, so neither passes a copy.

Top (``make clone-table LEVEL=puffin_dts CLONE_BEFORE=... CLONE_BEFORE_TILE_VIEWS=...``):

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after
     - slack at Q before (ns)
     - slack at Q after (ns)
     - gain (ns)
   * - ``u_loop_control.phase[0]``
     - 11
     - 8, 9
     - +1.932
     - +2.994, +1.462
     - -0.470
   * - ``u_loop_control.phase[1]``
     - 14
     - 10, 9
     - +2.191
     - +3.139, +1.360
     - -0.831
   * - ``u_loop_control.phase[2]``
     - 14
     - 9, 8
     - +2.083
     - +3.005, +1.484
     - -0.599
   * - ``u_loop_control.phase[3]``
     - 13
     - 9, 7
     - +2.090
     - +2.995, +1.408
     - -0.682
   * - ``zs_pipe[12][0]``
     - 65
     - 19, 25, 27
     - +1.523
     - +3.121, +1.839, +2.054
     - +0.316
   * - ``zs_pipe[12][1]``
     - 33
     - 25, 8, 6
     - +1.487
     - +3.175, +1.605, +1.463
     - -0.024
   * - ``zs_pipe[12][2]``
     - 25
     - 20, 8, 8
     - +1.370
     - +3.198, +1.628, +1.169
     - -0.201
   * - ``zs_pipe[12][3]``
     - 26
     - 26, 4, 4
     - +1.303
     - +2.935, +1.651, +1.181
     - -0.122
   * - ``zs_pipe[12][4]``
     - 17
     - 20, 5, 5
     - +1.488
     - +2.973, +1.757, +1.266
     - -0.222
   * - ``zs_pipe[12][5]``
     - 22
     - 26, 5, 5
     - +1.534
     - +2.713, +1.887, +1.465
     - -0.069
   * - ``zs_pipe[12][6]``
     - 26
     - 23, 8, 6
     - +1.343
     - +2.888, +1.814, +1.533
     - +0.190
   * - ``zs_pipe[12][7]``
     - 21
     - 25, 4, 3
     - +1.475
     - +3.224, +2.121, +2.328
     - +0.646
   * - ``zs_pipe[12][8]``
     - 15
     - 12, 6, 6
     - +1.586
     - +2.287, +2.423, +2.231
     - +0.645
   * - ``zs_pipe[12][9]``
     - 20
     - 14, 8, 8
     - +0.995
     - +2.047, +1.412, +1.606
     - +0.417
   * - ``zs_pipe[12][10]``
     - 6
     - 6, 4, 4
     - +1.236
     - +2.298, +1.542, +1.574
     - +0.306
   * - ``zs_pipe[12][11]``
     - 18
     - 20, 5, 5
     - +1.009
     - +2.043, +1.643, +1.741
     - +0.634
   * - ``zs_pipe[12][12]``
     - 10
     - 11, 4, 5
     - +1.319
     - +2.594, +1.856, +1.826
     - +0.507
   * - ``zs_pipe[12][13]``
     - 11
     - 18, 4, 6
     - +1.556
     - +2.425, +1.940, +1.980
     - +0.384
   * - ``zs_pipe[12][14]``
     - 11
     - 13, 3, 3
     - +1.498
     - +2.989, +2.253, +2.515
     - +0.755
   * - ``zs_pipe[12][15]``
     - 125
     - 28, 57, 57
     - +1.567
     - +3.095, +2.057, +1.926
     - +0.359

The top's worst setup slack is +0.729 ns without the copies, from the x reciprocal's correction
product 13 into ``u_weighted_x``, and +0.599 ns with them, from the y reciprocal's correction
product 13 into ``u_weighted_y``. Neither passes a copy. The flow's finish reports give:

.. list-table::
   :header-rows: 1

   * - routed level
     - without copies
     - with copies
   * - tile: setup, hold (ns)
     - +0.792, +0.047
     - +0.749, +0.055
   * - tile: cell area (um2)
     - 328,982 (63.7%)
     - 332,124 (64.3%)
   * - top: setup, hold (ns)
     - +0.729, +0.107
     - +0.598, +0.069
   * - top: own cell area (um2)
     - 1,141,630
     - 1,158,910
   * - top: global route overflow after the first routes (tracks)
     - 3
     - 19

Choice
------

.. list-table::
   :header-rows: 1

   * - register
     - worst bit without copies, above the level's worst (ns)
     - worst bit, without and with copies (ns)
     - decision
   * - tile: dz
     - 0.27
     - +1.046, +1.355
     - keep
   * - tile: y shift-back amount
     - 0.46
     - +1.244, +1.868
     - keep
   * - top: ``zs_pipe[12]``
     - 0.27
     - +0.995, +1.169
     - keep
   * - top: loop phase
     - 1.20
     - +1.932, +1.360
     - take out
   * - tile: x shift-back amount (no copy)
     - 0.10
     - +0.879, +1.376
     - candidate, below

dz, the y shift-back amount and ``zs_pipe[12]`` lie within 0.5 ns of their level's worst without
copies, and their sign or low bits carry 72 to 125 loads. Each gained on its worst bit. Single
bits lost, by up to 0.35 ns (``shift_y_s14[3]``, ``zs_pipe[12]`` bits 1 to 5), where they stay 0.5
ns or more above the level's worst.

The loop phase needs no copy. It lies 1.2 ns above the top's worst without one, with 11 to 14
loads a bit. Its copy lost 0.47 to 0.83 ns on each bit, and on release 1.0's layouts its worst
bit lost 0.15 ns. The copy's worst path runs through the vertex bank's select to a tile port
register (``g_port[3].u_port.tile_bc_vertex[41]``), where a ``nand4_1`` drives 0.09 pF in 1.40 ns. Taking
it out means ``bc_tag = phase`` in ``puffin_loop_control.sv`` and the copy's register gone, which
is the RTL of ``phase`` before record ``top_15_rtl_register_copies``. The six-tile bench's names
stay.

The x shift-back amount is new on this list. Its bit 0 has 73 loads and came 0.10 ns above the
tile's worst in the routed build without copies (+0.879 ns), and 0.27 ns above it when placed.
With the copies of ``5b13782`` it came to +1.376 ns, 0.63 ns above, which shows the spread of
these builds. Record ``tile_06_register_clones`` left it alone after a netlist clone did not
shorten its worst path, but the y amount's split in the RTL (the copy shifts the low 16 bits,
the original the saturation bits) did. The reciprocals' correction products (49 to 67 loads,
0.1 to 0.4 ns above the tile's worst, and two of the three routed tops have their worst path
starting at one) stay uncopied for
the reason of record ``tile_07_rtl_register_copies``, since their loads are bits of a multiplier
operand. The hand-off pointer (116 to 140 loads) lies 1.9 ns or more above the top's worst and
the cut pointer (61 to 65 loads) 0.46 to 1.44 ns, so neither needs a copy.

Trial of the changes
--------------------

A third pair of builds took the loop phase's copy out and gave the x shift-back amount the y
amount's split and copy (``u_chi2.g_shift_copy.shift_x_s14_copy_low``). The module's
``SHIFT_COPY`` now covers both amounts, so the pair unit, which sets it to 0, shifts x in two
pieces too, without a copy. The stage table's rule for the copy names both amounts. Synthesis
gave the tile 2,308 registers and 279,139 um2 (279,334 at ``5b13782``) and the top 11,366
registers. Against the same builds without copies:

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after (original, copies)
     - worst bit before, after (ns)
     - gain (ns)
   * - tile: x shift-back amount
     - 73
     - 4, 33
     - +0.879, +1.450
     - +0.571
   * - tile: y shift-back amount
     - 72
     - 4, 33
     - +1.244, +1.531
     - +0.287
   * - tile: dz
     - 125
     - 24, 54, 54
     - +1.046, +1.178
     - +0.132
   * - top: ``zs_pipe[12]``
     - 125
     - 29, 55, 56
     - +0.995, +1.567
     - +0.572
   * - top: loop phase (no copy)
     - 14
     - 14
     - +1.932, +2.155
     - +0.223

The tile's worst setup slack came to +0.717 ns, again from ``pipe_en`` into the pipeline clock
gate, and the top's to +0.915 ns, from the track memory into the feeder's read register. The
flow reports hold at +0.059 and +0.072 ns, 332,030 um2 of tile cells and 1,157,280 um2 of the
top's own, and global routing left 5 tracks of overflow at the top after its first routes. Bits 0 and 1 of the x amount
gained 1.00 and 0.20 ns. Bits 2 and 3, with 53 and 31 loads before, lost 0.21 and 0.88 ns, bit 3
to +1.450 ns, and the stage table puts stage 15 there, 0.71 ns above the tile's worst stage (14,
+0.737 ns).

On the trial's RTL ``make compare-1-1`` found all 19 locked runs equal to release 1.1 at every
port in every cycle, and ``make equiv`` proved the placed netlists equal to the RTL (tile 5 s,
top 24 s). ``make stage-table`` passed with the new rule and stopped without it (4 of 2,308
registers have no stage). ``make unit-proofs`` did not pass: the tile's chi-square against its
release 1.1 version ended undecided after 502 s, with 19 compare points of the final sum left
open by the budget, where the same proof takes 6 s at ``5b13782``. The pair unit's chi-square,
with x in two pieces and no copy, was proved in 10 s. The x copy therefore waits for a proof,
and taking out the loop phase's copy does not depend on it.

A second build without copies
-----------------------------

Before the build above, a first build without copies set ``SHIFT_COPY`` to 0 in the tile, which
keeps the y shift in two pieces, and read dz, the phase and zs from their originals. Against it
the copies of ``5b13782`` gave:

.. list-table::
   :header-rows: 1

   * - register
     - worst bit before, after (ns)
     - gain (ns)
   * - tile: dz
     - +0.846, +1.355
     - +0.509
   * - tile: y shift-back amount (55 loads before, on bit 3)
     - +1.175, +1.868
     - +0.693
   * - top: ``zs_pipe[12]``
     - +1.174, +1.169
     - -0.005
   * - top: loop phase
     - +2.045, +1.360
     - -0.685

Its levels came to +0.643 ns (tile) and +0.647 ns (top), against +0.781 and +0.729 ns for the
build without copies above, so two builds without copies differ by 0.14 and 0.08 ns at the worst
path. The y copy gains against the split shift as well, so its gain is not the split's alone.
``zs_pipe[12]`` gained nothing against this build, and is kept for its 125 loads on the sign and
its gain in the other two pairs of builds. The loop phase's copy lost against both builds
without copies.

Decision
--------

The loop phase's copy is taken out (commit after ``2804a5e``, ``bc_tag = phase`` and the copy's
register gone), and dz, the y shift-back amount and ``zs_pipe[12]`` keep their copies. The x
shift-back amount gets no copy while the proof of the tile's chi-square with it stays undecided.
With the phase's copy out, the locked top bench passes, ``make compare-1-1`` finds all 19 runs
equal to release 1.1, and ``make unit-proofs`` proves the loop control equal to its 1.1 version
after the reset (a case with ``bc_tag = phase + 1`` was found unequal). The top built again from
it routes with the flow's worst setup slack at +0.78 ns, 59.55% of its rows filled at placement,
and its global route ends at 14 tracks on 13 edges (7 on 7 after the first routes, 21 on 19 after
design repair, 19 on 17 after timing repair). The sign-off's slack and electrical checks on
it passed (45 of 45 and 19 of 19 items), setup +0.762 ns at the slow corner and hold +0.090 ns at
the fast one.

What failed or was left
-----------------------

- ``make unit-proofs`` is undecided on the tile's chi-square with the x copy (above).
- Both changes alter the RTL that was frozen at ``fb75b21``; the phase's change moves the freeze
  (specification, section RTL freeze of release 2.0).
- The trial took out the loop phase's copy and added the x copy together, so the top's figures
  of the trial are not the phase's change alone. Each pair of builds ran once, and single
  registers move by a few tenths of a nanosecond between builds.
- The pair unit's x and y shift-back amounts (53 to 73 loads, 0.27 to 0.51 ns above the top's
  worst without copies) were not copied, and no copy of the correction products was tried.
- On a routed layout a hold delay cell at Q hides the register's tree from the load count. The
  hand-off pointer shows 1 load in the routed top with copies, against 140 placed.
- Sign-off, the benches, ``make scan-shift``, ``make reset-x`` and the flat timing were not run
  on the trial, nor was the equivalence check on the builds without copies, which are studies
  only.
