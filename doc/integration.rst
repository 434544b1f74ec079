============================
Puffin-DTS integration notes
============================

``puffin_dts`` is handed to chip integration as a routed block on IHP SG13G2. It holds the four
tiles, the seven SRAMs and the top's own logic, routes its signals on Metal2 to TopMetal1 and
leaves TopMetal2 to the chip grid. These notes give what the chip needs to place, power, clock,
reset and test it. The behaviour at the ports is in Puffin-DTS interface, and the floorplan in
Puffin-DTS specification, section Floorplan.

Figures come from the make signoff run of release 1.0 unless a sentence names another source,
and each names the command or file that gave it. That run is ``make signoff`` from a clean
checkout of commit ``e84aa6b``, which rebuilt both levels to GDS and gave SIGNOFF PASS at the tile
and at the top (run record ``signoff_03_clean_checkout``). Setup closed with +0.398 ns at the slow
corner and hold with +0.101 ns at the fast corner, and flat timing of the top with the routed
tiles in place of their views (``make flat-timing``) with +0.397 ns and +0.101 ns.

Release 1.1
===========

Release 1.1 adds one register, PAIR_Z_LIMIT at 0x014, and the z window to the candidate rule
(Puffin-DTS specification, section Release 1.1), as an ECO on release 1.0's routed top. For the
chip nothing else changes: the outline, the pins and their order, the supply straps, the feed
points, the ports' budgets and the scan chain count are release 1.0's, and the tile keeps its 1.0
layout and views. What does change:

- Software: PAIR_Z_LIMIT resets to 0xFFFF, at which the block's output is release 1.0's. A write
  to it waits while a settings transfer is open, and an access ends with ``pslverr`` while the
  core is in reset, as for the other settings. 0x014 no longer reads 0 as an unused address.
- Scan: 97 flops join the top's chains of their clocks. The top's ``clk`` chains are 2,703,
  2,703, 2,713 and 2,758 flops and its ``pclk`` chain 498, so a full load takes 2,758 shift
  cycles, 110.3 us at 40 ns.
- Clock: the ECO adds 14 leaf buffers, 11 on ``clk`` and 3 on ``pclk``, and one clock gate on
  ``pclk``; ``clk``'s tree has 1,978 buffers, and its latency at the registers is 2.563 to
  2.819 ns at the slow corner (``make clock-report VARIANT=eco1``).
- Views: the hand-off's views, netlists and constraints are written from the ECO'd top
  (``make views handoff LEVEL=puffin_dts VARIANT=eco1``, in ``build/handoff_eco1``), and the view
  check passes on them.

These figures come from release 1.1's ``make signoff`` from a clean checkout (run record
``signoff_04_clean_checkout``). The sections below describe release 1.0's top, which the ECO
keeps; where 1.1 differs, the list above says so.

Outline and layers
==================

The die is 2,470 by 2,060 um (5.088 mm2) and the core, which holds the rows, lies 10.08 um inside
the west and east edges and 11.34 um inside the south and north edges. The block uses these
layers:

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
     - what the chip may do over it
   * - Metal1
     - cell rails and pins, no signal routing
     - nothing
   * - Metal2 to Metal5
     - signal and clock routing, the tiles' grids, SRAM pins
     - nothing
   * - TopMetal1
     - signal routing and the block's supply straps, which are its supply pins
     - nothing, apart from the via stacks of the chip grid onto the supply straps
   * - TopMetal2
     - unused
     - the chip grid and chip routing

The abstract blocks every layer from Metal1 to TopMetal1 over the whole block (section Views).

Inside the block the four tiles stand in one column (x = 275.0 to 1,928.6 um, y = 287.3 to
1,685.9 um), with the two 512x64 track SRAMs in a row along the north edge and the 256x48 vertex
SRAM in the south-west corner, the 512x16 track SRAM east of it. The column stands 87 um above the
south macro row and 170 um below the north one, for the track SRAMs' buses (run record
``top_11_route_overflow``). The three 64x64 cut SRAMs stand upright in the east part, two of them
against the east edge on either side of the candidate pins and the third 63 um east of the
column. The positions are those of the final DEF.

Pins
====

Every signal pin is a rectangle 1 um deep from its edge and 0.2 um along it, inside the die. Bus
bits are placed from bit 0 upward, northward on the west and east edges and eastward on the north
edge, so the span below runs from bit 0 to the top bit. The south edge has no pins. West and east
pins lie on Metal3 at a pitch of 2.52 um, north pins on Metal2 at 2.88 um. The pins stand where
they stood before the floorplan changes of run record ``top_11_route_overflow``.

The table is the first part of the output of ``make pin-table LEVEL=puffin_dts``
(``scripts/pin_table.py``) on the final DEF of the make signoff run, as
printed.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - port
     - direction
     - layer
     - bit 0 to top bit (um)
     - pitch (um)
   * - west
     - ``vtx_valid``
     - input
     - Metal3
     - y = 222.60
     - 
   * - west
     - ``vtx_ready``
     - output
     - Metal3
     - y = 225.12
     - 
   * - west
     - ``vtx_first``
     - input
     - Metal3
     - y = 227.64
     - 
   * - west
     - ``vtx_last``
     - input
     - Metal3
     - y = 230.16
     - 
   * - west
     - ``vtx_empty``
     - input
     - Metal3
     - y = 232.68
     - 
   * - west
     - ``vtx_event[11:0]``
     - input
     - Metal3
     - y = 235.20 to 262.92
     - 2.52
   * - west
     - ``vtx_data[47:0]``
     - input
     - Metal3
     - y = 265.44 to 383.88
     - 2.52
   * - west
     - ``trk_valid``
     - input
     - Metal3
     - y = 1,430.10
     - 
   * - west
     - ``trk_ready``
     - output
     - Metal3
     - y = 1,432.62
     - 
   * - west
     - ``trk_first``
     - input
     - Metal3
     - y = 1,435.14
     - 
   * - west
     - ``trk_last``
     - input
     - Metal3
     - y = 1,437.66
     - 
   * - west
     - ``trk_empty``
     - input
     - Metal3
     - y = 1,440.18
     - 
   * - west
     - ``trk_event[11:0]``
     - input
     - Metal3
     - y = 1,442.70 to 1,470.42
     - 2.52
   * - west
     - ``trk_data[143:0]``
     - input
     - Metal3
     - y = 1,472.94 to 1,833.30
     - 2.52
   * - north
     - ``clk``
     - input
     - Metal2
     - x = 803.04
     - 
   * - north
     - ``rst_n``
     - input
     - Metal2
     - x = 805.92
     - 
   * - north
     - ``pclk``
     - input
     - Metal2
     - x = 1,619.04
     - 
   * - north
     - ``presetn``
     - input
     - Metal2
     - x = 1,621.92
     - 
   * - north
     - ``psel``
     - input
     - Metal2
     - x = 1,624.80
     - 
   * - north
     - ``penable``
     - input
     - Metal2
     - x = 1,627.68
     - 
   * - north
     - ``pwrite``
     - input
     - Metal2
     - x = 1,630.56
     - 
   * - north
     - ``paddr[11:0]``
     - input
     - Metal2
     - x = 1,633.44 to 1,665.12
     - 2.88
   * - north
     - ``pwdata[31:0]``
     - input
     - Metal2
     - x = 1,668.00 to 1,757.28
     - 2.88
   * - north
     - ``pready``
     - output
     - Metal2
     - x = 1,760.16
     - 
   * - north
     - ``pslverr``
     - output
     - Metal2
     - x = 1,763.04
     - 
   * - north
     - ``prdata[31:0]``
     - output
     - Metal2
     - x = 1,765.92 to 1,855.20
     - 2.88
   * - north
     - ``scan_en``
     - input
     - Metal2
     - x = 1,869.60
     - 
   * - north
     - ``test_mode``
     - input
     - Metal2
     - x = 1,872.48
     - 
   * - north
     - ``scan_in[12:0]``
     - input
     - Metal2
     - x = 1,875.36 to 1,909.92
     - 2.88
   * - north
     - ``scan_out[12:0]``
     - output
     - Metal2
     - x = 1,912.80 to 1,947.36
     - 2.88
   * - east
     - ``cand_valid``
     - output
     - Metal3
     - y = 928.20
     - 
   * - east
     - ``cand_ready``
     - input
     - Metal3
     - y = 930.72
     - 
   * - east
     - ``cand_last``
     - output
     - Metal3
     - y = 933.24
     - 
   * - east
     - ``cand_empty``
     - output
     - Metal3
     - y = 935.76
     - 
   * - east
     - ``cand_event[11:0]``
     - output
     - Metal3
     - y = 938.28 to 966.00
     - 2.52
   * - east
     - ``cand_data[63:0]``
     - output
     - Metal3
     - y = 968.52 to 1,127.28
     - 2.52

Supplies and feed points
========================

The block's supply pins are its TopMetal1 straps, which run north to south over the core, VDD and
VSS in turn on a pitch of 57.6 um for each net. The table is the second part of the same
``make pin-table`` output.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - centres (um)
     - extent (um)
   * - ``VDD``
     - TopMetal1
     - 43
     - 4.00
     - x = 36.52 + 57.60 k, k = 0 to 42
     - y = 11.12 to 2,049.39
   * - ``VSS``
     - TopMetal1
     - 42
     - 4.00
     - x = 65.32 + 57.60 k, k = 0 to 41
     - y = 10.71 to 2,048.98

The strap pattern is fixed by the east cut SRAMs, whose Metal4 supply pins only TopMetal1 can
reach. The block has no supply pin on another layer.

The chip grid must feed the block from TopMetal2 straps that run east to west over it, VDD and VSS
in turn, each net at a pitch of at most 100 um, and that drop a via stack onto every TopMetal1
strap of their own net where they cross it. The block's drop was computed for VDD straps at
y = 25 + 100 k um and VSS straps at y = 75 + 100 k um, and every crossing with a strap of the same
net counts as a feed point. ``make feed-points`` (``scripts/feed_points.tcl``) writes these points
as the sign-off's power sources, 903 for VDD and 840 for VSS on the final layout.

The block's own Metal1 rails reach its TopMetal1 straps through via stacks two cuts wide in every
row (Puffin-DTS specification, section Power).

The specification allows a static drop of 3% per rail, 1% inside the tile and 2% in the top
(24 mV at 1.2 V), because the two levels add. The drop of the chip grid itself, from the bumps to
the TopMetal2 straps, is the chip's own and is not counted here. We chose the pitch from the top's
share. ``make feed-points`` works at the slow corner with the flow's own power analysis, its
default activity and each tile at its own routed run's 89.5 mW, 598 mW in all. On the final
layout it gives:

.. list-table::
   :header-rows: 1

   * - TopMetal2 pitch per net
     - feed points, VDD and VSS
     - worst VDD drop
     - worst VSS drop
   * - 100 um
     - 903, 840
     - 11.44 mV (0.95%)
     - 16.50 mV (1.38%)
   * - 200 um
     - 430, 420
     - 11.73 mV (0.98%)
     - 17.57 mV (1.46%)
   * - 2,500 um (one strap of each net)
     - 43, 42
     - 44.65 mV (3.72%)
     - 91.52 mV (7.63%)

The 100 um row is the make signoff run's own step. The other two rows are
``scripts/feed_points.tcl`` with ``FEED_PITCH`` set to 200 and 2,500 on the same layout, run
apart from it, and the last of them stops on the drop as it should.

Most of the drop lies in the via stacks and Metal1 rails between the TopMetal1 straps, so it
changes little between 100 and 200 um. The stacks were narrowed from the strap's width to two
cuts to give the signal routing room under the straps, which raised the drop at 100 um from 0.76
to 0.95% on VDD and from 1.12 to 1.38% on VSS (run record ``top_17_route_overflow_3``). The worst
VSS point lies at (882, 57) um, among the pair unit's registers in the south channel east of the
512x16 SRAM. We still ask for 100 um, because the TopMetal1 straps then carry current over no
more than 50 um to a feed point. VSS leaves 7.5 mV of the top's 24 mV, and the chip grid must not
thin out over the south part of the block. The flow's 598 mW is about five times the workload's
power at the slow corner (section Power), so the workload's own drop lies well below these. The
sign-off's static drop at the workload's power, from the same 903 and 840 feed points, is
2.21 mV (0.18%) on VDD and 1.50 mV (0.12%) on VSS.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func (ns)
     - period, shift (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - core
     - ``clk``
     - 8.316 (120.24 MHz)
     - 40
     - 0.25
     - 0.05
   * - APB
     - ``pclk``
     - 20 (50 MHz)
     - 40
     - 0.6
     - 0.05

``clk`` and ``pclk`` enter on the north edge and each drives its own tree inside the block, built
with a fanout of at most 8 and a skew bound of 0.25 ns (run record ``top_09_clock_tree``). The
tree clocks each tile's pin ahead of the top's registers by about the tile's own insertion delay,
so that the tiles' registers are clocked with the top's, and clocks the SRAMs with the registers.
Timing is signed off with 5% derates on cells and nets, early and late.

The chip tree must balance the block's insertion delay, from its ``clk`` pin to its registers,
against its own registers. ``pclk`` is asynchronous to ``clk`` and need not be balanced against
it, or against anything else at the block. The latency at the block's sinks, from
``make clock-report LEVEL=puffin_dts`` (with ``CLOCK_REPORT_NAME=pclk`` for the APB clock) on the
final layout of the make signoff run, is the late arrival at the slow corner with the flow's
extraction and the 5% derate, so it stands a little above a mean arrival:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - latency, least to most (ns)
     - mean (ns)
   * - ``clk``
     - the top's registers
     - 10,812
     - 2.553 to 2.816
     - 2.651
   * - ``clk``
     - the tiles' clock pins
     - 4
     - 1.255 to 1.261
     - 1.258
   * - ``clk``
     - the tiles' registers, with the views' 1.37 ns
     - 4 tiles
     - 2.621 to 2.630
     -
   * - ``clk``
     - the SRAMs' clock pins
     - 7
     - 2.446 to 2.750
     - 2.583
   * - ``pclk``
     - the top's registers
     - 466
     - 1.003 to 1.030
     - 1.018

The sign-off gives the mean arrival at the registers with its own extraction. At sign-off the
port budgets count from it, and it is the insertion delay that the chip tree balances:

.. list-table::
   :header-rows: 1

   * - clock
     - ``slow_1p08V_125C`` (ns)
     - ``typ_1p20V_25C`` (ns)
     - ``fast_1p32V_m40C`` (ns)
   * - ``clk``
     - 2.603
     - 1.635
     - 1.090
   * - ``pclk``
     - 0.998
     - 0.637
     - 0.424

The sign-off also gives a clock skew of 0.265 ns among the block's registers, 0.116 ns between
the registers on port paths and the mean, and a worst clock slew of 64 ps.

The ``clk`` tree has 1,967 buffers in 6 to 16 levels and the ``pclk`` tree 91 in 4 to 6. The
report lists every gated branch with its gate's arrival. The ``clk`` registers stand 0.16 ns later
on average than in the top of the make signoff run of commit ``b4babb2`` (2.492 ns). The tile's
views now give 1.37 ns of insertion at the slow corner, 0.12 ns more than before the register
copies. The tree balances the top's registers against the tiles' registers behind that
insertion, and the tile pins already hang six levels below the port, 1.26 ns from it, so the
top's registers stand later.

The tile's stage margins on the final layout are in Puffin-DTS specification, section Tile, and
the register copies of both levels, with their loads and slack on the final layouts, in section
Register copies.

The APB clock and software
--------------------------

Settings, the counter snapshot and the core's reset status cross between ``pclk`` and ``clk``
through handshakes with two-flop synchronizers, so every APB access that reaches the core takes
a few cycles of both clocks to show its effect. The accesses themselves are in Puffin-DTS
interface, sections APB accesses and Settings changes. Software must allow for the following:

- While the core is in reset (STATUS bit 0), an access to the settings (0x000 to 0x008), CONTROL
  (0x00C) or a counter (0x020 to 0x044) ends at once with ``pslverr``. A read returns 0 and a
  write is lost, so software must repeat it once bit 0 reads 0. STATUS and unused addresses
  answer normally.
- A settings write while a transfer is pending or open (STATUS bit 1), or a CONTROL write while a
  snapshot is open (bit 2), is held with ``pready`` low until the crossing closes, a few cycles of
  each clock later. The bus master must accept wait states of that length.
- A new setting applies from the next event whose loop starts after the transfer, never within an
  event. An event taken completely after STATUS bit 1 reads 0 again uses the new value. Events in
  flight at the write may use either value, so a threshold change is only exact at an event
  boundary that software controls (for example with the sources stopped).
- Counters are read from the last snapshot. Software writes 1 to CONTROL bit 0, waits for STATUS
  bit 2 to read 0, and then reads all ten, which belong to one ``clk`` edge.
- After a core reset the core takes the APB registers' current values before it starts an event
  (STATUS bit 3 rises), so settings written before the reset need not be written again.

Port budgets
============

Every budget counts from the mean arrival of its clock at the block's registers
(``at_mean_arrival`` in ``constraints/puffin_dts.sdc``), not from the clock pin. The chip's logic
outside a port may use the time below, measured from the same edge at the registers that the chip
tree balances. Inputs are driven by ``sg13g2_buf_4`` and outputs see 20 fF. Hold outside the
block counts from 0 in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func (ns)
     - shift (ns)
   * - ``trk_*``, ``vtx_*``
     - ``clk``
     - 3.7
     - 3.7
   * - ``cand_*``
     - ``clk``
     - 3.3
     - 3.3
   * - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``)
     - ``pclk``
     - 10.0
     - 10.0
   * - ``scan_in``, ``scan_out`` bits 0 to 11
     - ``clk``
     - 3.33 (40% of the period)
     - 16.0
   * - ``scan_in``, ``scan_out`` bit 12
     - ``pclk``
     - 8.0 (40% of the period)
     - 16.0

The SDC sets these budgets in both modes, and ``signoff/puffin_dts.toml`` has the sign-off check
each port in both, not only in its own mode. ``scan_en`` and ``test_mode`` also carry 40% of the
core period in the SDC, but both are held by case analysis in both modes (0 in func, 1 in shift),
so no path from them is timed there.

``rst_n`` and ``presetn`` are asynchronous. Each must reach the block's flops within one period of
its own clock, counted without the clock latency, and hold has no meaning for them. The same
bound applies to the paths between ``clk`` and ``pclk`` inside the block. Section How the timing
views are written explains how the chip must time these four bounds against the views.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB register file. Both are active low and asserted
asynchronously, and each is released through its own ``puffin_reset_sync``, two flops on its own
clock, at the second rising edge of that clock after the port rises. The tiles take the top's
synchronized core reset and have no synchronizer of their own. The clock must run for a release
to take effect. With ``test_mode`` = 1 both synchronizers pass the port's reset straight through,
so that the tester controls every flop's reset directly in shift mode. ``test_mode`` must be 0 in
functional operation.

Either reset can be applied alone at any time, provided that a core reset holds ``rst_n`` low for
at least two ``pclk`` periods (40 ns).

.. list-table::
   :header-rows: 1

   * - reset
     - while low
     - after release
   * - ``rst_n`` alone
     - ``rst_n`` must stay low for at least two ``pclk`` periods (40 ns). ``trk_ready``,
       ``vtx_ready``, ``cand_valid``, ``cand_empty`` and ``cand_last`` are 0. Stored events,
       results and the live counters are lost, and an event being sent stops without
       ``cand_last``. The APB registers and the counter copies keep their values. After
       two or three ``pclk`` edges STATUS bit 0 rises, and accesses to the settings, CONTROL and
       counters end with ``pslverr``
     - The ready outputs rise at the third ``clk`` edge, and the first beat can be taken at the
       fourth. Beats are discarded until one with ``_first``. The APB side sends the settings, and
       no event starts until the core holds them (STATUS bit 3)
   * - ``presetn`` alone
     - ``pready`` and ``pslverr`` are 0 and no access completes. The settings registers return to
       their reset values, counter reads return 0 and an open snapshot is dropped. The core runs
       on with its settings
     - Accesses complete from the sixth ``pclk`` edge. The default settings are sent to the core
       and apply from the next event that starts after they arrive

At power-up both resets are held low until both clocks run, and may then be released in either
order. A settings transfer cut by either reset starts again once both sides are out of reset, and
the settings cannot be written while the core is in reset. The following order gives the first
events the chip's own settings:

1. Hold ``rst_n`` and ``presetn`` low with both clocks running, and ``test_mode`` and ``scan_en``
   at 0.
2. Release both. The core takes the default settings.
3. Wait for STATUS bit 0 to read 0.
4. Write CUT_THRESHOLD, PAIR_THRESHOLD and PARALLEL_LIMIT as needed, and wait for STATUS bit 1 to
   read 0.
5. Start the track and vertex sources. An event that is complete before step 4 ends may use the
   defaults.

The cycle-by-cycle behaviour of each reset at the ports is in Puffin-DTS interface, section
Resets, and the rules behind it in Puffin-DTS specification, section Resets.

Scan
====

The block has S = 2 * NUM_TILES + 5 = 13 scan chains, each with its own ``scan_in`` and
``scan_out`` bit. ``scan_en`` = 1 selects the scan input of every flop and opens every clock gate,
and ``test_mode`` = 1 bypasses the reset synchronizers. Both are 0 in functional operation. In
shift mode both clocks run at 40 ns, and each chain shifts on its own clock. No chain mixes
``clk`` and ``pclk`` flops, and no chain ends on a synchronizer's first stage.

The lengths are those of the chain reports of the final layouts of the make signoff run
(``scan_chains.txt`` in the reports folder of each level), counted by chain. Each tile's chains
pass straight through to their ports.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - chain
     - flops each
   * - 0, 2, 4, 6
     - ``clk``
     - chain 0 of tiles 0, 1, 2, 3
     - 1,153
   * - 1, 3, 5, 7
     - ``clk``
     - chain 1 of tiles 0, 1, 2, 3
     - 1,152
   * - 8 to 11
     - ``clk``
     - the top's core registers
     - 2,703
   * - 12
     - ``pclk``
     - the top's ``pclk`` registers
     - 466

The 20,498 flops load in 2,703 shift cycles, 108.1 us at 40 ns.

The sign-off times shift mode and functional operation, with ``scan_en`` and ``test_mode`` held.
A capture at the shift period runs the functional paths at 40 ns, which func mode covers at
8.316 ns. A change of ``scan_en`` or ``test_mode`` is not timed by the sign-off. The flow's own
mode leaves ``scan_en`` free, with 40% of the core period outside the block, so the layout was
repaired for it, but ``test_mode`` was held at 0 there. The tester should therefore change
``test_mode`` only with both clocks stopped. ``make scan-shift`` simulates a shift through every
chain of the layout's netlist, and in the make signoff run all 13 chains shifted their full
length.

Power
=====

``make power-report LEVEL=puffin_dts`` (``scripts/power_report.tcl``) gives the block's power at
each corner, each in a session of its own. It reads the routed top with its parasitics scaled to
the corner, the kit's and the SRAMs' Liberty of that corner and the tiles' views, and takes its
activity from the top bench's workload run (``+test=workload``, back-to-back full events at the
full input rate), which the top's sign-off records for every pin of the final netlist in
``build/signoff/puffin_dts/activity/activity.tcl``. That file gives each pin's transitions per
second and the share of time it is high. The report stops when the file is missing or names a pin
that the layout lacks (``tests/cases/power_activity_stale.tcl``), and when more than 1% of the
layout's pins have no activity in it.

The tiles' views carry timing only, with no internal or leakage power, and the top's run records
no activity inside a tile. A second session at each corner therefore reads the tile's routed
netlist with its own parasitics, scaled in the same way, and the activity of the tile's own
sign-off run (the tile bench's ``+test=random``), and counts the tile's power once for each of the
four instances. The same session prints what the timer gives when it propagates activity from the
tile's inputs alone. That came out 4.7 to 4.9 times the simulated figure, so it is not used.

``make power-report LEVEL=puffin_dts`` on the final layouts and both activity files of the make
signoff run gives, in mW:

.. list-table::
   :header-rows: 1

   * - corner
     - top's registers
     - top's logic
     - top's clock tree
     - SRAMs
     - top in all
     - each tile
     - block
     - current (mA)
   * - ``slow_1p08V_125C``
     - 13.83
     - 7.01
     - 6.93
     - 12.14
     - 39.93
     - 20.29
     - 121.08
     - 112
   * - ``typ_1p20V_25C``
     - 16.20
     - 8.45
     - 8.59
     - 13.93
     - 47.20
     - 24.52
     - 145.26
     - 121
   * - ``fast_1p32V_m40C``
     - 19.66
     - 10.12
     - 10.53
     - 17.51
     - 57.86
     - 30.12
     - 178.33
     - 135

The top in all also holds 0.03 to 0.04 mW for the top's wires that the tiles drive. Leakage is
below 0.1 mW at every corner, so the figures follow the supply and the cells' speed. The current
is the block's power over the corner's supply.

The workload sends full events back to back, one every 1,024 cycles, where the chip receives one
every 1,442 cycles on average (Puffin-DTS specification, section Budgets), so the figures are for
the busiest case. At the tile inputs the two runs differ: the tile bench's run switches the tile's
196 data inputs 11.5 times per ns in all, with ``pipe_en`` high 97.5% of the time, where the top's
run switches them 2.5 times per ns, with ``pipe_en`` high 78.6% of the time. Most of the
difference is in ``ld_track`` (8.7 against 0.4 transitions per ns), which the tile bench changes
in every cycle and the top only at a hand-out, while ``bc_vertex`` switches 2.8 against 2.1 times
per ns. The tiles' share above is therefore an upper estimate, though not by much inside the
pipeline, which ``ld_track`` reaches only through the next-track register.

The router's power analysis, which the report uses, gives the flops less internal power than
OpenROAD's, which the sign-off uses. On the final layout of commit ``f80fdb4`` (run record
``signoff_01_clean_checkout``), with the same activity and nominal parasitics, OpenROAD gave the
top's registers 23.1 mW at the typical corner against the router's 16.0 mW, and the other groups
within 0.1 mW. The tile's own sign-off run gives the tile 28.6 mW at the typical corner, with its
own extraction, against 24.5 mW above. The kit's Liberty gives a flop's clock-pin power by the
flop's state, and the two analyses weigh those states differently. The top's sign-off gives
168.7 mW at the typical corner, with each tile at its own sign-off run's figure, and the chip
should plan its supply for that.

Views
=====

The routed top is handed over by ``make handoff LEVEL=puffin_dts``, once both levels are built
(``make finish views LEVEL=puffin_tile``, then ``make finish views LEVEL=puffin_dts``). It
empties ``build/handoff/`` and fills it with the files below. ``manifest.txt`` lists each of them
with its size and SHA-256, the commit it was built from (``git rev-parse HEAD``), whether the
working tree was clean, and the layout folder of the top and the tile's views folder.

The hand-off of the make signoff run names commit ``e84aa6b`` and a modified tree with one
changed path, ``runs/signoff.csv``, to which the sign-off adds its record. The feed points that
``make feed-points`` writes into ``signoff/puffin_dts.toml`` for the final layout are the ones
committed. ``make check-views`` and ``make check-views-cases`` passed on it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - layout, with the tiles' and the SRAMs' layouts merged in
     - ``puffin_dts.gds``
     - the flow's final GDS
   * - abstract
     - ``puffin_dts.lef``
     - the routed database, every layer from Metal1 to TopMetal1 blocked over the whole block
   * - timing views
     - ``puffin_dts_slow.lib``, ``puffin_dts_typical.lib``, ``puffin_dts_fast.lib``
     - the routed database and the parasitics of the view's corner, one session each
   * - netlist
     - ``puffin_dts.v``, and with ``VDD`` and ``VSS`` ports and pins ``puffin_dts_power.v``
     - the routed database, without fill cells, with the antenna diodes
   * - parasitics
     - ``puffin_dts_rcmax.spef``, ``puffin_dts_rcnominal.spef``, ``puffin_dts_rcmin.spef``
     - the flow's extraction
   * - constraints, one file a mode
     - ``puffin_dts_func.sdc``, ``puffin_dts_shift.sdc``
     - the top's SDC, read on the routed database with all three corners loaded
   * - the tile's abstract and timing views, as the top was built on them
     - ``tile/puffin_tile.lef``, ``tile/puffin_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the tile's own views (``make views LEVEL=puffin_tile``)

The netlists name the tiles as ``puffin_tile`` cells, so a timing run of the top from its netlist
reads the tile's Liberty views. The abstract has the signal pins of section Pins, the ``VDD`` and
``VSS`` straps of section Supplies and feed points as pins on TopMetal1, and nothing on TopMetal2.

Corners
-------

Each view and each parasitics file belongs to one of the sign-off's three corners.

.. list-table::
   :header-rows: 1

   * - corner
     - timing view
     - parasitics
     - the SRAMs' Liberty
   * - ``slow_1p08V_125C``
     - ``puffin_dts_slow.lib``
     - ``puffin_dts_rcmax.spef``
     - ``slow_1p08V_125C``
   * - ``typ_1p20V_25C``
     - ``puffin_dts_typical.lib``
     - ``puffin_dts_rcnominal.spef``
     - ``typ_1p20V_25C``
   * - ``fast_1p32V_m40C``
     - ``puffin_dts_fast.lib``
     - ``puffin_dts_rcmin.spef``
     - ``fast_1p32V_m55C``

Three things in these views rest on an estimate or on another corner:

- The nominal parasitics are the flow's own extraction with the kit's rules. The maximum and the
  minimum are the same extraction with every capacitance 12% higher and lower and the resistance
  unchanged, which is how the sign-off builds its slow and fast corners from the same rules. They
  are not extractions with rules of their own. The sign-off's extraction of the same layout is a
  different tool's, and it is not what these views were written from.
- The SRAMs have Liberty at all three corners, so no view rests on a typical-only SRAM model. Their
  fast models are characterized at -55 C, where the cells' are at -40 C.
- Each of the top's views holds the tile as the tile's view at the same corner, not as its
  layout.

How the timing views are written
--------------------------------

Each view is written in a timing session of its own that loads only its corner's Liberty, the
tile's view of that corner and the parasitics of that corner. With
several corners in one session, the fast view can take the slow corner's clock-to-output delays,
which hides hold misses at the chip. The session reads the SDC in its mode ``views``, which is the
flow's mode (``test_mode`` held at 0, ``scan_en`` free) with the clock ports left undriven,
because the timing model counts a clock port's driver into every arc. With the present tools a
fast view written with the clocks driven came out the same byte for byte, and the mode is kept so
that the views do not depend on that. The clocks' source latency is set to 0, so each arc counts
from the block's clock pin and includes the block's own clock tree.

The views hold every port check against the clock pin, with the block's clock latency inside.
The top's SDC bounds ``rst_n``, ``presetn`` and the crossings between ``clk`` and ``pclk`` by a
``set_max_delay -ignore_clock_latency``. The same bound applied by the chip to a view's arc would
take the latency off twice, about 2.6 ns too optimistic for ``rst_n`` at the slow corner. The
chip must time these paths against the views with the latency counted, or use the budgets of
section Port budgets.

The constraints of each mode are written by reading the top's SDC with the clock tree marked as
built and all three corners loaded. Each port budget then names a register clock pin near the mean
arrival of its clock at every corner as its ``-reference_pin``, so the files need neither the
sign-off's helper nor a mode variable. ``set_driving_cell`` names no library, so each corner takes
the driver from its own.

The view check
--------------

``make check-views LEVEL=puffin_dts`` (``scripts/check_views.py``) reads ``build/handoff/`` and
checks the views, not what the sign-off checks. It fails on a missing or empty file, on a line of
the manifest, the abstract, the DEF's pins or a timer log that it does not understand, and on a
timer session that stops.

.. list-table::
   :header-rows: 1

   * - part
     - checks
   * - ``manifest``
     - every hand-off file is listed with its size and checksum, and no other file is present
   * - ``lef``
     - the size equals the final DEF's die, the signal pins equal the DEF's pins (names, layer,
       shape) and the netlist's ports (names, direction), each lies on one edge, ``VDD`` and
       ``VSS`` equal the DEF's TopMetal1 shapes and are ports of the power netlist, and every layer
       from Metal1 to TopMetal1, and no other, is blocked over the whole block
   * - ``liberty_slow``, ``_typical``, ``_fast``
     - the view reads into the timer, has every port of the netlist and no other, and its port
       timing agrees with the routed top within the tolerance below

For the timing comparison both sides are timed at the view's corner in the SDC's mode ``views``.
The reference is the routed top from ``puffin_dts.v``, the corner's parasitics and the tile's view.
The other side is a wrapper with one instance of the view. For every port, every clock and both
ends of the window, the worst path's figures are compared: setup and hold at an input as the slack
plus or minus the arrival at the port, that is at the block's pin, so that the driver outside drops
out, and clock to output as the slack at the output. A path present on only one side fails. The
four ``-ignore_clock_latency`` bounds are timed with the latency counted on both sides, as above.

The tolerance for each port, clock and check is 10 ps plus the delay of the port's own wire in the
layout at that corner:

- A view holds a port's net as a pin capacitance, with the wire's delay inside its arcs. The edge
  that reaches the first cell inside can then differ from the layout's by up to the wire's delay,
  and a cell's delay moves by less than its input edge does, so the path moves by at most that
  delay. On the layout of commit ``f80fdb4`` the longest port wire was that of ``scan_out[2]``,
  0.16 ns at the slow corner.
- The 10 ps cover the view's interpolation in its tables and its reduction of each port's paths to
  one arc. We hold them to a fifth of the hold uncertainty of both clocks (0.05 ns), so that a
  view within the tolerance leaves most of the hold margin that the chip relies on.

``make check-views-cases LEVEL=puffin_dts`` runs the bad inputs in ``tests/cases/views_*.sed``.
Each edits, removes or replaces one file in a copy of the hand-off, names the part that must fail
and a piece of its message, and counts as a miss if that part passes or fails for another reason.
The run record "Top, hand-off views and their check" gives the test build's manifest, the check's
results and the cases.

What rests on an estimate
=========================

The views' own estimates (scaled parasitics, the SRAMs' fast models at -55 C, the tile as its
view) are listed in section Corners, which also notes that no view rests on a typical-only SRAM
model. The kit's cells and the tile have Liberty at all three corners too. Beyond the views:

- The power's activity is simulated for the top's own cells and the SRAMs, from the top bench's
  workload run on the final netlist. The tiles' activity comes from the tile bench's own workload
  instead, which drives the tile's data inputs harder than the top does (section Power), so the
  tiles' share is more likely high than low.
- The power at the slow and fast corners uses parasitics scaled from the nominal extraction, as
  the views do.
- The flops' internal power differs by about 40% between the router's power analysis and
  OpenROAD's (section Power). The table gives the router's, the lower one.
- The feed-point drop of section Supplies and feed points is the flow's analysis with the flow's
  default activity, not the workload's.
