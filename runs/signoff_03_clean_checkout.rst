Make signoff from a clean checkout, commit e84aa6b (release 1.0)
================================================================

``make signoff`` was run in a fresh clone of commit ``e84aa6b``, beside the locked limits, with an
empty ``build/`` (``scripts/signoff_all.sh``): both levels rebuilt from their sources to GDS, the
sign-off command on each with ``--record``, tile first, then the project's own scripts, the
hand-off and its view check. The commit carries everything since ``signoff_02_clean_checkout``:
the tile's input diodes (``tile_08_input_diodes``), the register copies of both levels
(``tile_07_rtl_register_copies``, ``top_15_rtl_register_copies``), the top's copy regions, cut
gap, west side and hold repair after routing (``top_16_route_overflow_2``) and the narrower via
stacks of the top's grid (``top_17_route_overflow_3``).

A first ``make signoff`` of the commit before the grid change, ``ba2ff3c``, was stopped in its
top's sign-off run once the grid change had passed its checks by ``--only``. Its tile had passed
(SIGNOFF PASS, the same tile as here) and its top layout was that of run ``I`` of
``top_16_route_overflow_2``.

The run started at 11:12 UTC and ended at 14:48 UTC, 3 h 36 min in all (12,967 s), with exit
status 0 and 18 steps passed, none failed. The top's sign-off run took 9,658 s, most of it in DRC
(9,645 s), with a CI trial and layout experiments on the machine beside it for part of the time.

.. code-block:: text

   SIGNOFF PASS puffin_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS puffin_dts: 30 passed; not applicable: frozen, rebuilt, faults, record

.. code-block:: text

   PASS  lvs          14 of 14 items passed, 4797 s
   PASS  electrical   19 of 19 items passed, 5870 s
   PASS  slack        45 of 45 items passed, 5876 s
   PASS  routing      6 of 6 items passed, 7004 s
   PASS  ir           2 of 2 items passed, 8519 s
   PASS  mutants      2 of 2 items passed, 8882 s
   PASS  drc          3 of 3 items passed, 9645 s
   figures: ... power_mw=168.74 period_ns=8.316 setup_slack_ns=0.39787 hold_slack_ns=0.10124 ...

``record`` is not applicable in a run with ``--record``: the run writes its figures to
``runs/signoff.csv`` instead of comparing them. The file is committed from this run, and both
levels' rows now hold this run's figures in place of those of ``signoff_02_clean_checkout``. The feed points
that the run writes are those already committed, so ``signoff/puffin_dts.toml`` did not change,
and the hand-off's manifest names commit ``e84aa6b`` with ``runs/signoff.csv`` as its one changed
path.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time (s)
   * - tile layout to GDS, with its views
     - pass
     - 108
   * - tile whole sign-off run
     - SIGNOFF PASS, setup +0.587 ns, hold +0.056 ns
     - 2,467
   * - tile floorplan targets, scan shift, stage table, equivalence
     - pass (62.13% placed, 2 chains of 1,153 and 1,152 flops, worst stage 13 at +0.767 ns,
       equivalent in 23 s)
     - 32
   * - top layout to GDS
     - pass, global route 4 tracks over the adjusted capacity on 4 edges, none short
     - 424
   * - feed points
     - pass, 0.95% VDD and 1.38% VSS at the chip grid's feed points
     - 5
   * - top whole sign-off run
     - SIGNOFF PASS, setup +0.398 ns, hold +0.101 ns
     - 9,658
   * - top floorplan targets
     - pass (channels 22.68 um, 13 chains, 54,556 cells placed)
     - 8
   * - top scan shift
     - pass, 13 chains shift their full length
     - 18
   * - flat timing, both corners
     - pass, setup +0.397 ns, hold +0.101 ns (+0.198 ns into the tiles, +0.221 ns out of them)
     - 16
   * - top equivalence
     - equivalent
     - 43
   * - clock report
     - pass, 1,967 buffers, 2.553 to 2.816 ns at the registers
     - 2
   * - hand-off, view check, view check's bad inputs
     - pass, each bad input failed its part
     - 183
   * - four-state reset simulation, both levels
     - pass
     - 3

Figures
-------

Slack by level, mode and corner, from the two sign-off runs (ns):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - tile, func
     - +0.587
     - +1.253
     - +1.590
     - +0.212
     - +0.116
     - +0.056
   * - tile, shift
     - +10.173
     - +10.758
     - +11.095
     - +0.212
     - +0.116
     - +0.056
   * - top, func
     - +0.398
     - +2.785
     - +3.371
     - +0.315
     - +0.185
     - +0.101
   * - top, shift
     - +20.550
     - +21.821
     - +22.527
     - +0.315
     - +0.185
     - +0.101

The tile's power at the typical corner on its bench's activity is 28.63 mW and the top's, with the
tiles at that figure, 168.74 mW. The top's static drop from the feed points is 0.18% on VDD
(2.21 mV, at ``u_tile_0``) and 0.12% on VSS, the tile's own 0.08%. The top's clock skew is
0.265 ns and its worst clock slew 64 ps.

Register copies on the final layouts
------------------------------------

The table of the specification, section Register copies, is read from this run's layouts. The
builds without copies are the same commit with the copies' RTL changes taken back
(``rtl/puffin_chi2.sv``, ``puffin_loop_control.sv``, ``puffin_pair_math.sv`` and
``puffin_tile.sv``), built by the same flow at the same thread counts, the top on that build's
tile. The layouts with copies were built in a work tree from the same commit; their DEFs are the
release run's byte for byte (SHA-256 ``c77f9337`` for the tile and ``36520836`` for the top).
``make clone-table CLONE_TABLE_FORMAT=rst`` gives, at the slow corner with the flow's extraction,
the tables below. Loads and slack after are the original's first, then its copies' by name, and
the gain is the least slack after less the slack before.

Tile (names under the tile):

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
     - +0.770
     - +1.639, +1.932
     - +0.869
   * - ``u_chi2.shift_y_s14[1]``
     - 71
     - 7, 35
     - +1.570
     - +1.457, +1.850
     - -0.113
   * - ``u_chi2.shift_y_s14[2]``
     - 54
     - 7, 39
     - +1.517
     - +1.468, +1.389
     - -0.128
   * - ``u_chi2.shift_y_s14[3]``
     - 35
     - 10, 47
     - +1.935
     - +1.627, +1.520
     - -0.415
   * - ``vertex_s0[32]``
     - 63
     - 14, 28, 31
     - +1.411
     - +1.521, +1.886, +1.264
     - -0.147
   * - ``vertex_s0[33]``
     - 26
     - 15, 9, 8
     - +0.977
     - +1.184, +1.317, +1.485
     - +0.207
   * - ``vertex_s0[34]``
     - 25
     - 17, 10, 10
     - +0.867
     - +1.223, +1.025, +1.257
     - +0.158
   * - ``vertex_s0[35]``
     - 18
     - 18, 3, 3
     - +1.069
     - +1.291, +1.356, +1.324
     - +0.222
   * - ``vertex_s0[36]``
     - 32
     - 19, 6, 5
     - +0.849
     - +0.880, +1.355, +1.300
     - +0.031
   * - ``vertex_s0[37]``
     - 23
     - 21, 3, 3
     - +1.059
     - +1.448, +1.599, +1.583
     - +0.389
   * - ``vertex_s0[38]``
     - 25
     - 20, 4, 6
     - +1.074
     - +1.530, +1.835, +1.557
     - +0.456
   * - ``vertex_s0[39]``
     - 25
     - 19, 3, 3
     - +1.300
     - +1.104, +2.366, +2.220
     - -0.196
   * - ``vertex_s0[40]``
     - 29
     - 21, 8, 6
     - +1.140
     - +1.211, +1.475, +1.687
     - +0.071
   * - ``vertex_s0[41]``
     - 29
     - 19, 10, 10
     - +0.793
     - +1.231, +1.409, +1.269
     - +0.438
   * - ``vertex_s0[42]``
     - 19
     - 18, 4, 4
     - +0.845
     - +1.447, +1.433, +1.278
     - +0.433
   * - ``vertex_s0[43]``
     - 22
     - 17, 5, 5
     - +0.779
     - +1.792, +1.512, +1.406
     - +0.627
   * - ``vertex_s0[44]``
     - 20
     - 21, 4, 4
     - +1.011
     - +1.500, +1.712, +1.658
     - +0.489
   * - ``vertex_s0[45]``
     - 25
     - 19, 7, 6
     - +1.231
     - +1.606, +1.870, +1.718
     - +0.375
   * - ``vertex_s0[46]``
     - 21
     - 19, 3, 3
     - +1.155
     - +1.831, +2.111, +1.985
     - +0.676
   * - ``vertex_s0[47]``
     - 123
     - 18, 54, 56
     - +1.640
     - +2.000, +1.500, +1.486
     - -0.154

Top:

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
     - 9, 8
     - +2.164
     - +2.789, +2.028
     - -0.136
   * - ``u_loop_control.phase[1]``
     - 12
     - 10, 8
     - +2.300
     - +2.794, +2.013
     - -0.287
   * - ``u_loop_control.phase[2]``
     - 14
     - 10, 8
     - +2.298
     - +2.772, +2.126
     - -0.172
   * - ``u_loop_control.phase[3]``
     - 13
     - 9, 7
     - +2.171
     - +2.775, +2.162
     - -0.009
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][0]``
     - 60
     - 15, 27, 26
     - +1.226
     - +1.519, +2.257, +1.590
     - +0.293
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][1]``
     - 27
     - 19, 8, 6
     - +1.512
     - +1.603, +1.700, +1.639
     - +0.091
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][2]``
     - 26
     - 17, 8, 8
     - +1.308
     - +1.583, +1.321, +1.395
     - +0.013
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][3]``
     - 21
     - 18, 4, 4
     - +1.359
     - +1.726, +1.333, +1.448
     - -0.026
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][4]``
     - 24
     - 18, 5, 5
     - +1.405
     - +1.802, +1.405, +1.593
     - +0.000
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][5]``
     - 22
     - 19, 5, 5
     - +1.452
     - +1.821, +1.645, +1.819
     - +0.193
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][6]``
     - 23
     - 19, 8, 6
     - +1.428
     - +2.115, +1.566, +1.963
     - +0.138
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][7]``
     - 29
     - 21, 4, 4
     - +1.520
     - +2.005, +2.183, +2.227
     - +0.485
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][8]``
     - 28
     - 22, 7, 8
     - +1.631
     - +2.203, +1.944, +1.881
     - +0.250
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][9]``
     - 28
     - 20, 9, 9
     - +1.379
     - +1.765, +1.308, +1.489
     - -0.071
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][10]``
     - 22
     - 19, 4, 4
     - +1.390
     - +1.630, +1.544, +1.566
     - +0.154
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][11]``
     - 27
     - 18, 5, 5
     - +1.404
     - +1.784, +1.631, +1.590
     - +0.186
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][12]``
     - 21
     - 18, 5, 4
     - +1.562
     - +1.989, +1.870, +1.753
     - +0.191
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][13]``
     - 28
     - 19, 6, 6
     - +1.598
     - +1.724, +1.906, +1.886
     - +0.126
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][14]``
     - 21
     - 19, 3, 3
     - +1.577
     - +2.235, +2.170, +2.010
     - +0.433
   * - ``u_pair_unit.u_pair_math.zs_pipe[12][15]``
     - 124
     - 18, 57, 57
     - +1.728
     - +2.371, +2.097, +1.758
     - +0.030

The tile's worst slack went from +0.574 to +0.684 ns with the copies and the top's from +0.803 to
+0.397 ns. The top's worst path without copies lies inside the multiplier of ``u_weighted_y``
(``low_partial[0]`` to ``product[32]``), with them it runs from the y reciprocal's correction
product ``product[3]`` into ``u_weighted_y.low_partial[30]``. Neither passes a copy.

Antennas in the merged layout
-----------------------------

The stricter copy of the kit's antenna deck of ``top_11_route_overflow`` ran on the merged GDS of
the same top layout (the work tree's build, whose DEF is the release run's), tiles and SRAMs
included. It took 48 minutes on one core and reported no marker in any of its 31 rules.

What was not run
----------------

The sign-off command's release bars (``--release``) were not run, since ``signoff/pending`` holds
the row for the top's global-route overflow.
