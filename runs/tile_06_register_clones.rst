Tile, register copies in the shipped flow
=========================================

The specification asks for high-fanout registers to be copied from placed timing. The clone step
of ``tile_04_register_cloning`` now runs in every tile build, from ``flow/common/clone_registers.tcl``
with the list in ``flow/puffin_tile/clones.txt``. It runs after the first global placement and
before the chains are stitched, so each copy joins a scan chain like any other flop. The stitch
reports 2,274 flops on 2 chains, five more than without copies.

Choice
------

``make fanout-report LEVEL=puffin_tile`` lists every register with its loads, counted at the leaves
of its buffer tree, and its setup slack at Q on the placed tile at the slow corner. The first list
held each register with 48 loads or more whose slack at Q lay within 0.5 ns of the placed worst
slack (+1.050 ns). That gave thirteen registers: the correction products of both reciprocals, the
stage-14 shift-back amounts, and the dz bits 47 and 32 of the stage-0 vertex register.

Each list was taken to a routed layout, and ``make clone-table LEVEL=puffin_tile`` read loads and
slack at Q of each register and its copy from the routed database and the flow's extraction at the
slow corner. The figures before come from the same table on the routed tile of the commit before
the copies (``c81cee1``), built by the same flow without the clone step.

.. list-table::
   :header-rows: 1

   * - run
     - registers copied
     - routed setup WNS, slow (ns)
   * - no copies (``c81cee1``)
     - 0
     - +0.583
   * - first list
     - 13
     - +0.658
   * - without the seven that did not gain
     - 6
     - +0.789
   * - without the dz sign bit (shipped)
     - 5
     - +0.728

Registers copied
----------------

Loads and slacks of the shipped list, from the routed tile. Loads after are those of the original
and the copy. The WNS of the tile rose from +0.583 to +0.728 ns.

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after
     - slack at Q before (ns)
     - slack at Q after (ns)
   * - ``u_chi2.shift_y_s14[0]``
     - 72
     - 32, 41
     - +0.712
     - +1.541, +1.058
   * - ``u_chi2.u_recip_y.u_correction.product[11]``
     - 63
     - 24, 39
     - +0.855
     - +2.993, +0.912
   * - ``u_chi2.u_recip_y.u_correction.product[13]``
     - 62
     - 26, 37
     - +0.714
     - +1.275, +1.102
   * - ``u_chi2.u_recip_y.u_correction.product[3]``
     - 62
     - 37, 24
     - +0.785
     - +0.875, +1.270
   * - ``vertex_s0[32]`` (dz bit 0)
     - 63
     - 24, 40
     - +1.486
     - +1.823, +1.510

Registers studied and left alone
--------------------------------

The first list's copies of these registers did not raise their worst slack at Q, so they were taken
off the list. For the correction products of the x reciprocal, the load on the worst path stayed
with the original at the same slack: the path is bounded by the partial-product logic behind the
load, not by the fanout. The dz sign bit gained in the first run but its copy came out 0.44 ns
lower in the second, well above the tile's worst slack in both.

.. list-table::
   :header-rows: 1

   * - register
     - loads before
     - loads after
     - slack at Q before (ns)
     - slack at Q after (ns)
   * - ``u_chi2.u_recip_x.u_correction.product[11]``
     - 65
     - 34, 32
     - +0.684
     - +0.658, +2.579
   * - ``u_chi2.u_recip_x.u_correction.product[13]``
     - 58
     - 31, 28
     - +0.812
     - +0.737, +2.594
   * - ``u_chi2.u_recip_x.u_correction.product[3]``
     - 63
     - 34, 30
     - +0.765
     - +0.772, +2.564
   * - ``u_chi2.u_recip_x.u_correction.product[5]``
     - 55
     - 25, 31
     - +0.829
     - +0.771, +2.341
   * - ``u_chi2.shift_x_s14[0]``
     - 73
     - 37, 37
     - +1.098
     - +1.171, +0.927
   * - ``u_chi2.shift_y_s14[1]``
     - 71
     - 38, 34
     - +1.540
     - +1.187, +2.004
   * - ``u_chi2.shift_y_s14[2]``
     - 54
     - 28, 27
     - +1.526
     - +1.457, +1.619
   * - ``vertex_s0[47]`` (dz sign), second run
     - 123
     - 61, 63
     - +1.562
     - +2.048, +1.125

Equivalence
-----------

The project's equivalence check (``make equiv``) proves the placed tile without copies equal to the
RTL in 8 s, with the job of ``tools/equiv.sh`` (registers free, every power-up of the netlist
acting as one of the RTL's, ``scan_en`` held at 0). With copies, no job that the checker accepts
gave a verdict. Each run below ended with exit 2 and "no relation between the registers was
found", mostly at the end of its time budget. Two copies of the dz bits unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - power-up as the RTL's (the project's job)
     - no relation, 318 s
   * - from a reset of ``rst_n``, unset registers fixed
     - budget spent at 820 s
   * - from a reset, unset registers coupled
     - budget spent at 830 s
   * - from a reset, unset registers unseen, or chosen after the reset
     - budget spent at 260 s and 296 s
   * - from a reset held for a tick of each clock, fixed or coupled
     - budget spent at 300 s
   * - both ways from a reset
     - budget spent at 289 s
   * - power-up after one settling tick of each clock
     - no relation, 133 s
   * - from a reset, coupled, with a list of each copy and its original as a hint
     - budget spent at 300 s
   * - one copy only, from a reset, fixed, coupled or unseen, with and without the hint
     - budget spent at 211 s to 263 s
   * - five copies of the shipped list, settled after two ticks
     - no relation, 173 s
   * - copies of the two stage-16 control registers, which have a reset, from a reset
     - budget spent at 841 s
   * - the same job on the tile without copies, from a reset
     - equivalent, 8 s

The registers copied here have no reset and are loaded through the pipeline's clock gate, so a copy
and its original may differ from power-up until the first enabled edge. No power-up of the RTL
gives that state, and the checker finds no relation that covers it. Sign-off's ``equiv`` and
``rtl`` checks were not run on a tile with copies.

A proof in two parts was also tried: the netlist with copies against the same netlist with each
copy removed and its loads handed back to the original, and that netlist against the RTL. Both
jobs pass, in 25 s together, with copies of the dz bits, and a copy whose D pin was moved to
another bit fails the first. The first job, however, shows only that the netlist without copies can
act as the one with copies; power-ups in which a copy differs from its original are left to a
written argument (the stale value travels beside cleared ``loaded_stage`` bits and never reaches
the minimum). That leaves the case unproven, so it was not adopted.

Conclusion
----------

The clone step is off in the shipped flow (``CLONE_REGISTERS=1`` turns it on), because a netlist
with copies has no complete proof. The list in ``flow/puffin_tile/clones.txt`` and the figures
above stand for when a proof is found. The shipped tile has no copies, and its routed worst slack
is the +0.583 ns of the build without them. The specification's requirement of copied high-fanout
registers is therefore not met at this level.
