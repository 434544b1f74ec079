Top, release 1.1: the pair z window as an ECO on 1.0's routed top
=================================================================

Release 1.1 adds PAIR_Z_LIMIT and the z window to the candidate rule (specification, section
Release 1.1). 1.0's RTL, constraints, synthesis script and layout scripts stay frozen, and the
change is applied to 1.0's routed top by ``make eco1 LEVEL=puffin_dts`` at eight threads. The
runs below are on the tile and 1.0 top rebuilt from ``e84aa6b``'s sources in this checkout: the
top's DEF has SHA-256 ``36520836d74d...``, the release run's (record ``signoff_03_clean_checkout``),
and the tile's ``c77f9337692b...``. ``make eco1-start`` checks the top's before anything else.

Figures marked *sign-off* come from ``signoff run signoff/puffin_dts_eco1.toml --only
frozen,goals,slack,electrical,clocks`` on the run's layout, with the goals' bench and area figures
left out by ``--only``.

ECO points
----------

``make eco1-points`` compares 1.0's synthesized netlist with the patched one. Of 48,412 compare
points of the patched netlist (every register's next state, clear, preset and clock, every clock
gate's enable and test pins, macro inputs and output ports), 391 are new: the 97 registers and the
new APB register's clock gate.

The first compare judged the others by simulation alone, 4,096 random patterns at the cut points.
It found 9 changed points, the sorter's list gate enable and ``entry_valid[7:0]``, and missed the
APB read path: the project's equivalence check of the first ECO layout against the patched RTL
failed at ``prdata[15:0]`` and ``pslverr`` at address 0x014, and a directed read gave 0 where the
RTL gives 0xFFFF. A read of 0x014 is one address in 4,096 under random patterns, with ``psel``
and the phase on top. Since then every point that simulation passes goes to the z3 solver:

.. code-block:: text

   proof: 36647 points equal in simulation: 9831 built alike, 26694 proved by the solver,
          20 refused, 102 undecided

The 20 refused points are ``prdata[15:0]``, ``pready``, ``pslverr``, ``settings_send`` and the
read gate's enable, all on the new address. The 102 undecided points are partial-product registers
of the multipliers in the pair arithmetic and the chi-square (``u_weighted_x``, ``u_weighted_y``,
the reciprocals' ``high_partial``, ``product_*``), none of which the patch touches. The solver
gives up on them after 20 s each. They stay as 1.0 has them, and the equivalence of the ECO netlist
with the patched RTL must prove them (below).

Layout steps
------------

The trials below were each run from 1.0's routed database through the whole ECO stage and judged
at sign-off. Each change answers what the run before it showed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells added / moved
     - setup, hold (ns)
     - clock skew (ns)
     - nets rerouted
   * - A
     - first complete run: new cells at the centre of their placed neighbours, repair margins
       0.05 ns
     - 359 / 1
     - +0.158, +0.005
     - 0.448
     - 723
   * - B
     - new cells relaxed towards all their neighbours; setup margin 0.4 ns, hold 0.1 ns; 1.0's
       cells locked during repair as well
     - 378 / 0
     - +0.398, +0.048
     - 0.516
     - 722
   * - C
     - new registers drawn towards their branch's registers; a new leaf's parent within 300 um
       and driven by a buffer of size 4 or more, else a new buffer beside the level above
     - 344 / 0
     - +0.398, +0.090
     - 0.266
     - 684
   * - D
     - the APB read path's points, found by the solver, added to the patch (the record's
       layout)
     - 591 / 0
     - +0.398, +0.080
     - 0.264
     - 1,422

Trial A's worst path ran from ``u_pair_unit.u_pair_math.valid_pipe[9]`` into
``u_pair_unit.u_sorter.entry_valid[4]`` through the copied cone, which had bunched at its first
cell:

.. code-block:: text

   1   83.1598    1.5034    1.2406    5.2129 v eco1_cell_404/Y (sg13g2_nand4_1)
   2  153.3836    1.0225    1.1703    7.8887 ^ eco1_cell_407/Y (sg13g2_inv_1)
                                       0.1576   slack (MET)

Repair's own legalization also moved the xor ``_055363_`` of 1.0 by one site, which the frozen
check counted. Trial B's clock skew came from the cut's bank entry 0: its leaves spread from
x = 120 to 1,940 um, and the two new leaves hung from ``clknet_2_1__f__000526_``, a net driven by
a ``sg13g2_buf_1`` 200 um away, which made 1.0's registers on that branch late by 0.24 ns
(``u_cut.g_entry[0].stored_cut_threshold[7]`` at 3.054 ns against 2.816 ns in 1.0).

Trial D, the record's layout
----------------------------

The patch of trial D (``make eco1-patch``) adds 520 cells: the 97 registers as scan flops, the
clock gate, a tie cell and 421 logic cells, most of them the APB read multiplexer, whose points
differ from 1.0 only at 0x014 and whose cones are therefore copied whole. 232 cells of 1.0's
read path are swept. The sorter's list gate enable is 1.0's net behind one AND gate with
``zs_inside``, proved by the solver:

.. code-block:: text

   pins rewired: 29, 1 of them behind one gate on the old net
     net23323 and buf(u_pair_unit.u_pair_math.zs_inside)

The layout steps take under a minute in the router. Repair adds 48 buffers for fanout and slew
on 38 nets, 28 setup buffers and 50 resizes on new cells, and 3 hold buffers. The incremental
global route of 1,020 nets left an overflow of 15 after its first pass and none after rerouting
them with their neighbours (it stored no congestion markers; the four of 1.0's own route remain
in the database). Detailed routing went on from the wires of 202 nets, 68 of whose wires the
session had removed, and ended with no violation after four iterations, with jumpers on two nets
for antennas.

Clock step
~~~~~~~~~~

Arrivals at the slow corner on wires estimated from the placement, before routing, from the
step's report. Every branch that gains sinks keeps within the fanout limit; the new APB
register's gate hangs from ``clknet_leaf_1_pclk`` beside ``u_apb_regs.u_read_gate``.

.. list-table::
   :header-rows: 1

   * - branch (clock)
     - 1.0's registers, before and after (ns)
     - new registers (ns)
     - new, from the clock's mean (ns)
   * - ``u_apb_regs.u_core_settings_gate`` (clk), 48 + 16
     - 2.699 to 2.707, 2.737 to 2.746
     - 2.751 to 2.762
     - +0.044 to +0.055
   * - ``u_apb_regs.u_settings_hold_gate`` (pclk), 48 + 16
     - 1.037 to 1.046, 1.047 to 1.066
     - 1.056 to 1.067
     - +0.011 to +0.021
   * - ``u_apb_regs.u_z_limit_gate`` (pclk), new, 16 port registers
     - none
     - 1.113 to 1.115
     - +0.067 to +0.069 (window 0.400)
   * - ``u_cut.g_entry[0].u_entry_gate`` (clk), 71 + 16
     - 2.663 to 2.789, 2.671 to 2.798
     - 2.690 to 2.702
     - -0.017 to -0.005
   * - ``u_cut.g_entry[1].u_entry_gate`` (clk), 71 + 16
     - 2.699 to 2.764, 2.699 to 2.784
     - 2.773 to 2.795
     - +0.065 to +0.088
   * - ``u_pair_unit.u_descriptor_gate`` (clk), 50 + 16
     - 2.706 to 2.793, 2.711 to 2.799
     - 2.669 to 2.681
     - -0.038 to -0.026
   * - ``u_pair_unit.u_pair_math.u_clock_gate`` (clk), 5,348 + 1
     - 2.635 to 2.772, unchanged
     - 2.673
     - -0.034

The clock's registers of 1.0 spread over 0.171 ns before and after for ``clk`` (2.635 to 2.806
ns), and over 0.021 and 0.044 ns for ``pclk``.

Worst setup paths
-----------------

The top's worst setup slack went from +0.666 ns at ``b4babb2`` to +0.398 ns at release 1.0, and
the cause was not traced. We read the worst path of 1.0's release layout
(``signoff run signoff/puffin_dts.toml --only slack`` on the rebuilt top) and of the ECO'd top, at
the slow corner in func mode. It is the same path in both, from the y reciprocal's correction
product into the chi-square's weighted y multiplier, with the same cells and a slack of
+0.3979 ns in both. The ECO's own paths all have more slack.

.. code-block:: text

   Startpoint: u_pair_unit.u_pair_math.u_chi2.u_recip_y.u_correction.product[3]$_DFF_P_
   Endpoint: u_pair_unit.u_pair_math.u_chi2.u_weighted_y.low_partial[30]$_DFF_P_
        2.6666 ^ ...u_correction.product[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     7  27.0289  0.1872  0.4457  3.1123 ^ ...product[3]$_DFF_P_/Q
     8  30.7612  0.1142  0.2525  3.3648 ^ rebuffer14184/X (sg13g2_buf_2)
     8  28.8407  0.1912  0.2612  3.6260 ^ rebuffer14185/X (sg13g2_buf_1)
     8  29.4908  0.1797  0.2495  3.8755 v rebuffer22838/Y (sg13g2_inv_1)
     8  29.4730  0.0953  0.2432  4.1187 v rebuffer23224/X (sg13g2_buf_2)
     ... 39 cells of a21oi, a22oi, nand2, o21ai, a21o, xnor2 ...
     1   3.2188  0.1028  0.1797 10.0070 ^ _042286_/Y (sg13g2_xnor2_1)
       10.7666 ^ ...u_weighted_y.low_partial[30]$_DFF_P_/CLK
                   -0.2500 10.5166   clock uncertainty
                    0.2240 10.7406   clock reconvergence pessimism
                   -0.3356 10.4051   library setup time
                            0.3979   slack (MET)

What limits it, from the report lines:

- Logic depth: 39 cells from the fourth buffer to the capture register, 5.89 ns of the path's
  7.34 ns from clock to D, the partial-product sum of one pipeline stage of the weighted
  multiplier.
- Repair buffers: the product bit drives 7 loads at Q and then a chain of four repair buffers
  (``rebuffer14184``, ``14185``, ``22838``, ``23224``), each with a fanout of 8, which take
  1.01 ns. The bit feeds the partial products of all 16 columns of the multiplier, so its
  buffering is placement and fanout, not wire length: no net on the path carries more than
  31 fF.
- Clock: the capture register's leaf (``clkbuf_leaf_545``) is reached 0.216 ns before the launch
  register's (``clkbuf_leaf_548``) at the derated corner, and reconvergence pessimism gives
  0.224 ns back, so skew costs this path under 0.01 ns.

The difference to ``b4babb2`` is therefore not in the clock. The path is limited by its logic
depth, and what moves between builds is the buffering of the product bit's fanout: the same
commit built without the register copies reached +0.803 ns (record
``signoff_03_clean_checkout``), with no copy on this path. We did not rebuild ``b4babb2`` to
compare its buffer chain. The ECO locks every cell of 1.0 and leaves the path as it is.

Sign-off of ``puffin_dts_eco1`` on the record's layout
------------------------------------------------------

The whole sign-off ran in three parts on this layout, all at the record's commit: the layout,
logic and timing checks (``--only lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,
grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals``, out folder ``build/signoff/puffin_dts_eco1``), the function
checks (``--only design,bench,coverage,mutants,gatesim``), and ``lvs`` and ``levels`` again once
the tile had its own whole run (``signoff run signoff/puffin_tile.toml``: SIGNOFF PASS, 28
checks, ``record`` within 2% of ``runs/signoff.csv``). ``record`` was not run, because the
configuration has no row in ``runs/signoff.csv`` until the release run records one. This is not a
sign-off of 1.1: that needs one whole run from a clean checkout.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 232 changes
         note: clock_tree: frozen.except allows 112 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 883 of 36760 compare points rest on 20000 random cycles
   PASS  crossings    8 of 8 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (lines 917 of 917, branches 359 of 359)
   PASS  mutants      2 of 2 items passed      (29 of 30, 17 of 20)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed      (10,450 s)
   PASS  lvs          14 of 14 items passed    (after the tile's own run)
   PASS  levels       1 of 1 items passed
   FAIL  goals        nets_rerouted: 1422 (at most 1300)
                      cells_added: 591 (at most 640), cells_moved: 0 (at most 0)

Every other check of the three parts passed: lock, size, structure, placement, macros, grid,
routing, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions. The first part's
``lvs`` failed only because the tile had no sign-off run in this build yet, and passed once it
had. ``goals`` fails on ``nets_rerouted``: the layout rerouted 1,422 nets against the bound of
1,300 set from the patch before the layout ran. The patch copies the APB read path whole, and the
router moved more of 1.0's nets around it than the bound allows for. The bound stays, and the miss
stands in ``signoff/pending``; the cure is a smaller patch for the read path (a term of a few
gates behind an OR on 1.0's read data), which needs patterns that the solver's counterexamples
give. The goals' bench and area figures were not measured by the ``--only`` runs.

The sign-off's mutant draw put none of its 50 mutants in the changed logic, and its survivors are
1.0's: the tile's ``loaded_s0`` reset, and ``stall_room``, ``current_copy_open`` and
``stage_b_valid`` in the top. The window's own ten mutants (``make eco1-mutants``) are all
caught, each by a failing run of the patched bench, and the unmutated copy passes (1,633 s at
four lanes).

The project's checks on the ECO'd top (``scripts/eco1_checks.sh``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass; 13 chains, the top's 2,703, 2,703, 2,712 and 2,759 on ``clk`` and 498 on ``pclk``
       (1.0: 2,703 each and 466), the tiles' 1,153 and 1,152
   * - four-state reset simulation, patched RTL, 4, 5 and 6 tiles
     - pass
   * - flat timing
     - pass; setup +0.397 ns (slow), hold +0.082 ns (fast), the new flop
       ``u_cut.g_entry[1].stored_pair_z_limit[8]`` shifting from ``counter_hold[1][8]``;
       the top's netlist and parasitics from the flow's final report
   * - floorplan targets on the final DEF
     - pass, 9 of 9; 11,375 scan flops on 13 chains
   * - equivalence of the ECO netlist with the patched RTL
     - pass, in 24 s, the multipliers' partial products included
   * - feed points
     - pass; 0.95% on VDD and 1.38% on VSS against 2%, as 1.0
   * - clock report
     - pass; 1,978 buffers (1.0: 1,967), latency 2.563 to 2.818 ns at the registers
   * - views, hand-off and view check, with its bad cases
     - pass
