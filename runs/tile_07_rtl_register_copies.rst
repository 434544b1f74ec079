Tile, register copies in the RTL
================================

The specification asks for high-fanout registers to be copied from placed timing. The clone step
of ``tile_06_register_clones`` copied them in the netlist, where the equivalence checker found no
relation between a copy and its original, so the step stayed off. The copies are now written into
the RTL. Each copy is a register of its own, loaded from the same source through the same clock
gate as its original, and the RTL connects each group of loads to its copy. A copy is named after
its original with ``_copy_`` and a word for its loads, and keeps the original's indices
(``vertex_s0_copy_x[32]`` is a copy of ``vertex_s0[32]``). Synthesis keeps every register under
its RTL name and does not merge equal ones, so the netlist pairs with the RTL register by register
and the equivalence checks need nothing special. The netlist clone step stays off.

Choice
------

The specification names the extrapolation distance dz (bits 32 to 47 of the stage-0 vertex
register) as the tile's fanout problem. On the placed tile without copies we traced each load of
a dz bit forward to the partial-product registers that it reaches:

.. list-table::
   :header-rows: 1

   * - dz bit
     - loads
     - ``u_ex``
     - ``u_cx``
     - ``u_ey``
     - ``u_cy``
     - ``u_square_z``
   * - ``vertex_s0[32]`` (bit 0)
     - 63
     - 13
     - 11
     - 14
     - 10
     - 13
   * - ``vertex_s0[47]`` (sign)
     - 123
     - 28
     - 24
     - 28
     - 24
     - 15

The remaining loads of each bit are its scan successor and loads shared by several multipliers.
The x products (``u_ex``, ``u_cx``) and the y products (``u_ey``, ``u_cy``) feed the x and y
halves of the datapath, so each axis reads a copy of its own (``vertex_s0_copy_x``,
``vertex_s0_copy_y``) and the original keeps the square. That takes 32 flops, where one copy for
each multiplier would take 64 for loads of 10 to 28.

Of the shipped list of ``tile_06_register_clones``, the y shift-back amount splits cleanly. Bits
35 to 16 of ``weighted_y_s14 >> shift_y_s14`` equal ``weighted_y_s14[35:16] >> shift_y_s14`` and
only show saturation, so the original amount now shifts those bits and a copy
(``u_chi2.g_shift_copy.shift_y_s14_copy_low``) shifts the low 16. The chi-square module takes the
two dz copies as ports and has a parameter for the shift copy, because the pair unit uses the same
module (``top_15_rtl_register_copies``).

The y reciprocal's correction products 3, 11 and 13 are bits of operand b of ``u_weighted_y``. Each
bit of b multiplies all 31 bits of a within one half of the array, so their loads could only be
split by splitting a between two partial products, which is a different multiplier. They were left
alone, with the figures of ``tile_06_register_clones``: 62 or 63 loads at +0.714 to +0.855 ns at
Q, which the netlist copies raised to +0.875 to +1.102 ns.

Proof
-----

Synthesis kept all 36 copies under their RTL names: 2,305 registers against 2,269, and 20,936
cells against 20,880. ``make size-table`` lists them as registers that always equal another, in
20 groups. The checks of the routed tile:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make equiv`` (placed netlist against the RTL)
     - equivalent, 22 s
   * - ``signoff run ... --only equiv,rtl``
     - equiv 5 of 5 items, 22 s; rtl 6 of 6 items, 201 s
   * - ``make scan-shift``
     - pass, chains of 1,153 and 1,152 flops (36 copies among them)
   * - ``make reset-x`` (tile RTL and netlist)
     - pass
   * - ``make check-floorplan``
     - 8 targets pass, placed utilization 62.13%
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - pass: bench 7 runs, lines and branches 100%, mutants 29 of 30 and 20 of 20

Sign-off's rtl check proves every compare point of a copy. As before, 565 points of the
multipliers' partial products rest on its random cycles (565 of 6,933, against 565 of 6,825
without copies), and no copy is among them. The mutants are caught as in
``function_01_coverage_mutants``, and the one survivor is the same (the saturated low end of
``dx`` set to -32767). Two mutants fell on the new logic, an inverted bit of ``vertex_s0_copy_x``
and a stuck bit in the saturation shift of y, and ``+test=back_to_back`` caught both.

Table
-----

Both layouts were routed with ``make finish LEVEL=puffin_tile NUM_CORES=4``, the one before from
commit ``b4babb2`` without the copies. ``make clone-table LEVEL=puffin_tile CLONE_BEFORE=...`` read
loads and slack at Q from both routed databases with their extraction at the slow corner. Loads
after are the original's first, then the copies' (x, y). The gain is the least slack after, less
the slack before.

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
     - 5, 33
     - +0.712
     - +1.624, +1.989
     - +0.912
   * - ``u_chi2.shift_y_s14[1]``
     - 71
     - 7, 35
     - +1.540
     - +1.448, +1.863
     - -0.092
   * - ``u_chi2.shift_y_s14[2]``
     - 54
     - 7, 39
     - +1.526
     - +1.455, +1.335
     - -0.191
   * - ``u_chi2.shift_y_s14[3]``
     - 35
     - 10, 47
     - +1.969
     - +1.616, +1.462
     - -0.507
   * - ``vertex_s0[32]``
     - 63
     - 14, 28, 31
     - +1.486
     - +1.519, +1.883, +1.266
     - -0.220
   * - ``vertex_s0[33]``
     - 26
     - 15, 9, 8
     - +0.871
     - +1.324, +1.263, +1.489
     - +0.392
   * - ``vertex_s0[34]``
     - 25
     - 17, 10, 10
     - +0.703
     - +1.221, +1.010, +1.275
     - +0.307
   * - ``vertex_s0[35]``
     - 18
     - 18, 3, 3
     - +1.036
     - +1.235, +1.344, +1.335
     - +0.199
   * - ``vertex_s0[36]``
     - 32
     - 19, 6, 5
     - +0.784
     - +0.995, +1.338, +1.325
     - +0.211
   * - ``vertex_s0[37]``
     - 23
     - 21, 3, 3
     - +1.047
     - +1.455, +1.584, +1.598
     - +0.408
   * - ``vertex_s0[38]``
     - 25
     - 20, 4, 6
     - +1.094
     - +1.563, +1.802, +1.576
     - +0.469
   * - ``vertex_s0[39]``
     - 25
     - 19, 3, 3
     - +1.296
     - +1.098, +2.478, +2.226
     - -0.198
   * - ``vertex_s0[40]``
     - 29
     - 21, 8, 6
     - +1.134
     - +1.160, +1.527, +1.599
     - +0.026
   * - ``vertex_s0[41]``
     - 29
     - 19, 10, 10
     - +0.798
     - +1.218, +1.438, +1.106
     - +0.308
   * - ``vertex_s0[42]``
     - 19
     - 18, 4, 4
     - +0.807
     - +1.439, +1.444, +1.110
     - +0.303
   * - ``vertex_s0[43]``
     - 22
     - 17, 5, 5
     - +0.783
     - +1.810, +1.526, +1.242
     - +0.459
   * - ``vertex_s0[44]``
     - 20
     - 21, 4, 4
     - +1.023
     - +1.573, +1.718, +1.509
     - +0.486
   * - ``vertex_s0[45]``
     - 25
     - 19, 7, 6
     - +1.174
     - +1.595, +1.865, +1.557
     - +0.383
   * - ``vertex_s0[46]``
     - 21
     - 19, 3, 3
     - +1.173
     - +1.822, +2.092, +1.821
     - +0.648
   * - ``vertex_s0[47]``
     - 123
     - 18, 54, 56
     - +1.562
     - +2.005, +1.497, +1.459
     - -0.103

The tile's worst setup slack rose from +0.583 to +0.656 ns. Neither worst path passes a copy:
both are the recovery of ``rst_n`` at the stage-16 registers. The worst clock path went from
+0.64 to +0.69 ns, into the weighted squares both times. Hold at the fast corner, from the flow's
finish report, went from +0.043 to +0.029 ns, and the routed cell area from 340,062 to
343,473 um2 (63.6% to 64.3% of the core).

Each copy is judged by its register's worst bit, since a copy in the RTL covers the whole
register: dz from +0.703 ns (bit 2) to +0.995 ns, and the shift amount from +0.712 ns (bit 0,
the tile's worst register in ``tile_06_register_clones``) to +1.335 ns. Both copies stay.

What failed or was left
-----------------------

Single bits lost slack in the table above: ``shift_y_s14`` bits 1 to 3 and dz bits 0, 7 and 15,
by up to 0.5 ns. These bits lie 0.4 ns or more above the tile's worst slack, where a register
moves by a few tenths from build to build. Three routed builds with copies show it:

.. list-table::
   :header-rows: 1

   * - build
     - routed setup WNS, slow (ns)
     - dz bit 0, least of original and copies (ns)
     - dz sign, least (ns)
   * - without copies (``b4babb2``)
     - +0.583
     - +1.486
     - +1.562
   * - first build, the shift copy outside a generate block
     - +0.785
     - +1.369
     - +1.322
   * - as the first, without copies of dz bits 0 and 15
     - +0.640
     - +1.126 (no copy)
     - +1.018 (no copy)
   * - shipped
     - +0.656
     - +1.266
     - +1.459

The first build lost slack at dz bits 0 and 15 and gained at every other copied bit, so the second
left those two bits uncopied. Without copies they came out lower still, so the losses are the
spread of the builds, not the copies, and the whole register is copied again. The first and the
shipped builds differ only in the name of the shift copy.

The correction products stay uncopied, as above. Sign-off's gatesim check, which starts the
netlists from random states, was not run.
