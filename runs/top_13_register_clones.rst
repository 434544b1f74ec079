Top, register copies
====================

The top runs the same clone step as the tile (``tile_06_register_clones``), with the list in
``flow/puffin_dts/clones.txt``, after the first global placement and before its five chains are
stitched.

Choice
------

``make fanout-report LEVEL=puffin_dts`` on the placed top listed fourteen registers with 48 loads
or more at the leaves of their buffer trees within 0.5 ns of the placed worst slack, all in the
pair unit's chi-square datapath: the correction products of both reciprocals, the shift-back
amounts and bits 0 and 15 of the closest-approach z. The specification also names the sources of
the vertex broadcast and of the pipeline enable, which reach every tile copy:

- The broadcast sends the vertex slot that the loop phase (``u_loop_control.phase``, 12 to 16
  loads) selects from the vertex bank, and the phase is also the tag that the tag line delays.
- The pipeline enable is logic behind the phase, the slot flag and the vertex copy's progress. Of
  its sources only the phase has many loads. The slot flag (``slot_active``, 11 loads) has 2.3 ns
  to spare and was left alone.
- The track hand-out bus comes straight from the track memory's read data, so it has no register
  to copy.

The first list held ten of the pair unit's registers and the four phase bits. It was taken to a
routed layout (``L``), and a second build with the same settings and no clone step (``N``) gave the
figures before. Both builds used the floorplan and clock settings of ``top_11_route_overflow``.
``make clone-table LEVEL=puffin_dts`` read loads and slack at Q from each routed database with the
flow's extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - register
     - loads before (N)
     - loads after (L)
     - slack at Q before (ns)
     - slack at Q after (ns)
     - kept
   * - ``u_loop_control.phase[0]``
     - 12
     - 6, 7
     - +1.817
     - +2.025, +2.040
     - yes
   * - ``u_loop_control.phase[1]``
     - 14
     - 8, 7
     - +1.765
     - +1.903, +2.030
     - yes
   * - ``u_loop_control.phase[2]``
     - 16
     - 10, 7
     - +1.858
     - +1.889, +2.204
     - yes
   * - ``u_loop_control.phase[3]``
     - 15
     - 9, 7
     - +1.801
     - +1.971, +2.424
     - yes
   * - ``u_recip_x.u_correction.product[13]``
     - 63
     - 35, 29
     - +0.738
     - +0.902, +2.488
     - yes
   * - ``u_recip_x.u_correction.product[3]``
     - 66
     - 41, 26
     - +0.871
     - +0.889, +2.177
     - yes
   * - ``u_recip_y.u_correction.product[3]``
     - 63
     - 33, 31
     - +0.649
     - +0.675, +1.659
     - yes
   * - ``zs_pipe[12][0]``
     - 65
     - 41, 25
     - +1.218
     - +1.631, +2.352
     - yes
   * - ``u_recip_x.u_correction.product[11]``
     - 64
     - 36, 29
     - +0.795
     - +0.713, +2.418
     - no
   * - ``u_recip_x.u_correction.product[5]``
     - 64
     - 33, 32
     - +0.951
     - +1.008, +0.757
     - no
   * - ``u_recip_y.u_correction.product[11]``
     - 65
     - 25, 41
     - +0.742
     - +0.608, +0.570
     - no
   * - ``u_recip_y.u_correction.product[13]``
     - 62
     - 28, 35
     - +0.833
     - +0.711, +1.064
     - no
   * - ``u_chi2.shift_y_s14[0]``
     - 73
     - 39, 35
     - +1.186
     - +1.149, +1.047
     - no
   * - ``zs_pipe[12][15]``
     - 123
     - 60, 64
     - +1.257
     - +1.167, +2.218
     - no

The pair unit's names are shortened: ``u_recip_x`` and the rest stand under
``u_pair_unit.u_pair_math.u_chi2``, and ``zs_pipe`` under ``u_pair_unit.u_pair_math``. The routed
worst setup slack was +0.649 ns without copies and +0.570 ns with the first list, at the copy of
``u_recip_y.u_correction.product[11]``. As in the tile, the registers left alone keep their worst
load on a path that the multiplier logic behind it bounds, so a copy moves the load without
shortening that path.

Conclusion
----------

The second list (the eight registers marked kept) was routed once more (``O``): overflow 11 tracks,
routed worst slack +0.366 ns at ``u_recip_y.u_correction.product[13]``, which was no longer
copied, and the four phase bits and ``u_recip_x.u_correction.product[3]`` again above their
figures without copies. The slacks of a register move by up to 0.2 ns from build to build here,
so one pair of builds decides little for registers that are not on the worst path.

The clone step is nevertheless off in the shipped top, as in the tile (``tile_06_register_clones``):
the equivalence checker proved the placed top without copies (``N``) equal to the RTL in 42 s, with
the project's job, and on the placed top with the eight copies (``O``) the same job ended after
1,005 s with no relation between the registers found (exit 2), so a netlist with copies has no
complete proof. The shipped top has no copies, and the list in ``flow/puffin_dts/clones.txt`` stands
for when a proof is found.
