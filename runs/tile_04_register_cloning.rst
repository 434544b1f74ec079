Tile, register cloning
======================

The extrapolation distance dz (bits 32 to 47 of the stage-0 vertex register) feeds the five
distance multipliers of stage 1, so its register bits have the largest fanout of the tile. We
looked for registers whose fanout limits timing in the placed tile of ``tile_02_placement_at_62``
(``3_place.odb``, after global placement and repair, before the clock tree), with estimated wires
at the slow corner in func mode. Fanout is counted at the leaves of the buffer and inverter trees
that synthesis built, and slack is the worst setup slack at the register's Q pin.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - slack at Q (ns)
   * - ``vertex_s0[47]`` (dz sign)
     - 123
     - +1.473
   * - ``u_chi2.shift_x_s14[0]``, ``shift_y_s14[0]``, ``[1]``
     - 71 to 73
     - +1.27 to +1.59
   * - ``u_chi2.u_recip_[xy].u_correction.product`` bits 3, 11, 13
     - 58 to 65
     - +1.13 to +1.35
   * - ``vertex_s0[32]`` (dz bit 0)
     - 63
     - +1.380
   * - ``vertex_s0[33]`` to ``[46]``
     - 18 to 32
     - +1.19 to +1.49
   * - ``loaded_stage[15]`` (stage-16 enable)
     - 37
     - +5.715
   * - ``first_stage[15]``
     - 20
     - +3.696
   * - ``valid_stage[15]``, ``valid_s0``, ``first_s0``, ``loaded_s0``
     - 2 or 3
     - +6.2 to +7.3

The placed setup WNS is +1.050 ns and TNS is 0. The closest register with 20 loads or more is
``u_chi2.u_recip_y.u_correction.product[13]`` (62 loads) at +1.130 ns. The tile therefore has no
high-fanout problem. The worst placed paths are the stage-3 residual sums and the long partial
products, which have few loads. Note that ``pipe_en``, ``bc_valid``,
``bc_first`` and ``bc_vertex`` are tile ports. ``pipe_en`` drives the pipeline clock gate alone,
and the broadcast registers that reach every tile are in the top, not here.

Clone step
----------

We still cloned the two dz bits with the most loads, 47 and 32, to have the step in the flow and
its effect measured. ``flow/puffin_tile/clone_registers.tcl`` runs after the first global
placement, before the scan chains are stitched, and then sources the stitch step, so that the
copies join a chain like any other flop. For each register it:

- collects the leaves of the buffer and inverter tree on Q,
- splits them into two groups by location (two-means, started from the west and east halves),
- makes a copy of the flop with the same D, clock, reset and scan enable, and a copy of every tree
  cell on the way to the leaves that move, so each leaf keeps its polarity,
- removes the original tree cells that are left without loads,
- places the original and the copy at the centroids of their groups, for repair and detailed
  placement to finish.

The step is on with ``CLONE_REGISTERS=1`` and is off by default::

    make place LEVEL=puffin_tile CLONE_REGISTERS=1

The run log of global placement gives::

    [INFO FLW-0922] register clones: vertex_s0[47]$_DFF_P_, 122 loads split 60 and 62, 9 tree cells copied, 8 removed, Q slack 1.467 to 1.623 ns
    [INFO FLW-0922] register clones: vertex_s0[32]$_DFF_P_, 62 loads split 23 and 39, 10 tree cells copied, 6 removed, Q slack 1.305 to 1.543 ns
    [INFO FLW-0914] scan stitch: 2271 flops on 2 chains

Results
-------

Both runs start from the same netlist. Before is ``tile_02_placement_at_62``, whose placement the
flow reproduced bit for bit with the step off. After is the same flow with the step on. The loads
after cloning count the scan chain's next flop, as before.

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after (original, copy)
     - slack at Q before (ns)
     - slack at Q after (ns)
   * - ``vertex_s0[47]``
     - 123
     - 61, 63
     - +1.473
     - +2.075, +1.770
   * - ``vertex_s0[32]``
     - 63
     - 24, 40
     - +1.380
     - +1.824, +1.740

.. list-table::
   :header-rows: 1

   * - placed tile
     - before
     - after
   * - setup WNS, slow, func
     - +1.050 ns
     - +1.023 ns
   * - TNS
     - 0
     - 0
   * - hold, fast, ideal clocks
     - +0.035 ns
     - +0.034 ns
   * - scan flops
     - 2,269
     - 2,271

The worst path through each bit gained 0.30 to 0.36 ns, but neither bit is on the worst paths, so
the tile's WNS did not improve (the 27 ps loss is elsewhere and comes from the placement shifting).

Equivalence
-----------

``make equiv`` on the cloned placement ended without a verdict after 318 s, which fails::

    equiv: diagnosis: no trace: no run was found that reaches a case in which the designs part
    equiv: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...
    equiv: puffin_tile FAILED, no answer (exit 2, 318 s)

The same check passes on the placement without copies in 8 s. ``vertex_s0`` has no reset, and the
check compares from any start state of the netlist with no settling cycle. Until the first enabled
edge the original and its copy can hold different values, which no start state of the RTL gives, so
the two cannot be paired. From that edge on they are equal. The check was not run with a reset or a
settling cycle, so the cloned netlist is unproven.

For both reasons the step stays off by default.

Open points
-----------

- The cloned netlist has no equivalence proof (above). It needs a check that allows one settling
  cycle or names the reset before the step can be turned on.
- The cloned run was taken through placement only. Its routed slack was not measured.
- The stitch step's chain report is written after cloning and holds the copies, so the scan shift
  check's length comparison still applies. The shift simulation was not run on the cloned netlist.
