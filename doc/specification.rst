=========================
Puffin-DTS specification
=========================

Puffin-DTS is the impact-parameter and displaced-track selector of the vertex-trigger ASIC. For
each event it takes up to 256 fitted tracks and up to 16 primary vertices, finds for each track the
smallest impact-parameter chi-square over the event's vertices, copies the displaced tracks aside,
fits each displaced pair to a common point and sends out the eight best pairs. It is built on IHP
SG13G2 for a core clock of 120.24 MHz, three times the 40.08 MHz bunch clock.

The behaviour at the ports and registers of ``puffin_dts`` is given in the document Puffin-DTS
interface. This document covers the structure, the arithmetic, the floorplan and the clocking.

Levels and names
================

We build two levels. The tile is logic only, is hardened once and is placed ``NUM_TILES`` times.
The top holds the feeders, the cut, the two-track vertex unit (pair unit), the sorter, the APB
registers and all seven SRAMs. The names below are used by the locked limits and must not change.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 46

   * - Level
     - Module
     - Instances
     - Sign-off configuration and limits
   * - tile
     - ``puffin_tile``
     - ``u_tile_0`` to ``u_tile_3``, then ``g_tile_4.u_tile_4`` and ``g_tile_5.u_tile_5``
     - ``signoff/puffin_tile.toml``, ``signoff/puffin_tile.limits.toml``
   * - top
     - ``puffin_dts``
     - one
     - ``signoff/puffin_dts.toml``, ``signoff/puffin_dts.limits.toml``

The top is ``puffin_dts #(parameter int NUM_TILES = 4)`` and the tile has no parameters.
``NUM_TILES`` may be 4, 5 or 6. The RTL, the floorplan scripts and the benches take it as a
parameter. Its value is set as described in `Size and NUM_TILES`_. Tiles 0 to 3 are plain
instances, and tiles 4 and 5 sit in generate blocks that exist only for the larger tile counts,
which gives them the hierarchical names in the table.

SRAMs, clock gates and synchronizers sit behind wrapper modules:

- ``puffin_clock_gate (clk, enable, test_enable, gated_clk)`` holds the kit cell ``sg13g2_slgcp_1``
  (pins ``GATE``, ``SCE``, ``CLK``, ``GCLK``). Its ``test_enable`` is wired to ``scan_en``.
- ``puffin_sync #(WIDTH) (clk, rst_n, d, q)`` is a two-flop synchronizer.
- ``puffin_reset_sync (clk, rst_n_in, test_mode, rst_n_out)`` asserts asynchronously and releases
  after two flops. With ``test_mode`` = 1 the raw port reset passes through.
- ``puffin_sram_512x64``, ``puffin_sram_512x16``, ``puffin_sram_256x48`` and ``puffin_sram_64x64``
  have the ports ``(clk, enable, write, address, write_data, read_data)``. See `Memories`_.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 12 20

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - core
     - ``clk``
     - 8.316 ns (120.24 MHz)
     - 40 ns
     - 0.05 ns, 0.25 ns
   * - APB
     - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 40 ns
     - 0.05 ns, 0.6 ns

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both
are 1 by case analysis. Timing is met at the slow corner (1.08 V, 125 C) with OCV, and hold is also
met at the fast corner.

The two clocks meet only in the two APB crossings (settings and counter snapshot) and in the core
status bits (reset and settings held) synchronized to ``pclk``. Each crossing is a request and
acknowledge handshake whose data is held stable while the request is open. See `APB registers`_.

Resets
======

The core reset ``rst_n`` and the APB reset ``presetn`` are active low, asserted asynchronously and
each released through a ``puffin_reset_sync`` on ``clk`` and ``pclk``. The tile receives the
top's synchronized core reset on its ``rst_n`` pin and uses it without a further synchronizer.

Control registers are reset. Datapath registers whose contents are qualified by a valid bit
(the chi-square pipelines, the reciprocal, the pair arithmetic, the memory read registers) have no
reset. The data registers of both crossings also have no reset and load only when a transfer
starts, so that a reset of one domain cannot change data that the other domain is capturing
(Puffin-DTS design review, row 17).

A core reset alone does the following:

- It clears the intake, the loop controller, the tiles' control state, the cut, the pair unit, the
  sorter, the output and the live counters. Events stored in the memories are lost, and an event
  being sent on the candidate output stops without ``cand_last``.
- After it, both inputs discard beats until a beat with ``_first``.
- The APB side sees the core in reset through a synchronizer and ends each access to the
  settings, CONTROL and counter addresses at once with ``pslverr``. The APB registers keep
  their values.
- When the reset ends, the core starts no event until it holds settings again. The ``pclk`` side
  sends them as soon as it sees that the core has none.

An APB reset alone returns the APB registers to their reset values, and counter reads return 0 until
the next snapshot. The default settings are then sent to the core and apply from the next event that
starts after they arrive. The core keeps running meanwhile. A settings transfer cut by either reset
starts again once both sides are out of reset, and a snapshot cut by an APB reset is dropped.
``trk_ready``, ``vtx_ready`` and ``pready`` rise no earlier than one cycle after their synchronized
reset is released, and no port accepts a transfer while the logic behind it is in reset.

What each reset looks like at the ports, cycle by cycle, is given in Puffin-DTS interface,
section Resets.

Ports
=====

Top level
---------

The ports of ``puffin_dts`` and their functions are listed in Puffin-DTS interface, section
Ports. Their placement and budgets are:

.. list-table::
   :header-rows: 1
   :widths: 16 9 55 20

   * - Interface
     - Edge
     - Ports
     - Budget (mode)
   * - track input
     - west
     - ``trk_valid``, ``trk_ready``, ``trk_data[143:0]``, ``trk_event[11:0]``, ``trk_first``,
       ``trk_last``, ``trk_empty``
     - 3.7 ns in and out (func)
   * - vertex input
     - west
     - ``vtx_valid``, ``vtx_ready``, ``vtx_data[47:0]``, ``vtx_event[11:0]``, ``vtx_first``,
       ``vtx_last``, ``vtx_empty``
     - 3.7 ns (func)
   * - candidate output
     - east
     - ``cand_valid``, ``cand_ready``, ``cand_data[63:0]``, ``cand_event[11:0]``, ``cand_empty``,
       ``cand_last``
     - 3.3 ns (func)
   * - APB
     - north
     - ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``
     - 10 ns (func)
   * - scan
     - north
     - ``scan_en``, ``test_mode``, ``scan_in[S-1:0]``, ``scan_out[S-1:0]``
     - 16 ns (shift)
   * - core clock and reset
     - north
     - ``clk``, ``rst_n``
     -

Port budgets count from the mean clock arrival at the port registers, because the chip's clock
tree balances the block's insertion delay. The constraints drive the inputs with
``sg13g2_buf_4`` and load the outputs with 20 fF.

The scan ports are ``S = 2 * NUM_TILES + 5`` bits wide. Bits ``[2k+1:2k]`` carry the two chains of
tile ``k``, bits ``[2N+3:2N]`` the four chains of the top's core registers and bit ``[2N+4]`` the
chain of the ``pclk`` registers (``N`` = ``NUM_TILES``). All ``scan_out`` bits are tied to 0
in the RTL, and the chains are stitched in layout.

Tile level
----------

The tile's inputs are on its west edge and its outputs on its east edge. ``pipe_en`` and the
broadcast and load inputs are driven from registers of the top placed at that tile's west edge,
with nothing combinational in between.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset from the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls. ``scan_en`` drives the test enable of the clock gates, and ``test_mode`` is
       not used by the tile's RTL
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the tile's two chains, stitched in layout (``scan_in`` unused and ``scan_out`` tied to 0 in
       the RTL)
   * - ``pipe_en``
     - in
     - 1
     - the pipeline advances at edges where it is 1
   * - ``bc_valid``, ``bc_first``
     - in
     - 1
     - broadcast vertex valid, first vertex of a slot
   * - ``bc_vertex``
     - in
     - 48
     - broadcast vertex word
   * - ``ld_valid``
     - in
     - 1
     - load ``ld_track`` into the next-track register
   * - ``ld_track``
     - in
     - 144
     - track word, shared by all tiles
   * - ``min_update``
     - out
     - 1
     - the minimum was loaded or replaced by the result now on ``min_chi2``
   * - ``min_done``
     - out
     - 1
     - result of the slot's last vertex (loaded slots only)
   * - ``min_chi2``
     - out
     - 16
     - running minimum chi-square of the slot

Number formats
==============

All values are two's complement (signed) or plain binary (unsigned). Products are formed at
full width without rounding. ``>>>`` is an arithmetic right shift of that exact value, which
truncates toward minus infinity, and ``>>`` on an unsigned value is plain truncation. Sums
saturate where a saturation function is written:

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - Function
     - Range
   * - ``sat_s16(v)``
     - [-32768, 32767]
   * - ``sat_s14(v)``
     - [-8192, 8191]
   * - ``sat_s12(v)``
     - [-2048, 2047]
   * - ``sat_u16(v)``
     - [0, 65535]
   * - ``sat_u12(v)``
     - [0, 4095]

We call the transverse position LSB of 0.5 um ``q``. The scales of ``Cxtx``, ``Cyty``, ``Ctxtx``
and ``Ctyty`` follow from the chi-square formulas below, in which all covariance terms add in
um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Quantity
     - Format
     - LSB
   * - ``x``, ``y``, ``vx``, ``vy``
     - s16
     - 0.5 um (``q``)
   * - ``vz`` (``dz``)
     - s16
     - 10 um (the z unit)
   * - ``tx``, ``ty``
     - s14
     - 2\ :sup:`-10` ``q`` per z unit (range about ±0.4)
   * - ``Cxx``, ``Cyy``
     - u12
     - 1 um\ :sup:`2`
   * - ``Cxtx``, ``Cyty``
     - s12
     - 2\ :sup:`-8` um\ :sup:`2` per z unit
   * - ``Ctxtx``, ``Ctyty``
     - u12
     - 2\ :sup:`-26` um\ :sup:`2` per squared z unit
   * - chi-square
     - u16
     - 2\ :sup:`-6` (0xFFFF means saturated)
   * - ``zs`` (pair z)
     - s16
     - 10 um
   * - event number
     - u12
     - low 12 bits of the accept number, compared modulo 4096

Word layouts
============

.. list-table:: Track word (144 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - ``x``
   * - [31:16]
     - ``y``
   * - [45:32]
     - ``tx``
   * - [59:46]
     - ``ty``
   * - [71:60]
     - ``Cxx``
   * - [83:72]
     - ``Cyy``
   * - [95:84]
     - ``Cxtx``
   * - [107:96]
     - ``Cyty``
   * - [119:108]
     - ``Ctxtx``
   * - [131:120]
     - ``Ctyty``
   * - [143:132]
     - track id

The vertex word is 48 bits: ``vx`` in [15:0], ``vy`` in [31:16] and ``vz`` in [47:32].

.. list-table:: Cut word (192 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [143:0]
     - track word
   * - [159:144]
     - minimum chi-square
   * - [163:160]
     - vertex index of the minimum
   * - [171:164]
     - track number in the event (0 to 255)
   * - [191:172]
     - zero

.. list-table:: Candidate word (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - pair chi-square
   * - [31:16]
     - ``zs``
   * - [43:32]
     - id of track ``i``
   * - [55:44]
     - id of track ``j``
   * - [59:56]
     - vertex index of track ``i``
   * - [63:60]
     - vertex index of track ``j``

Reciprocal
==========

``puffin_recip (clk, value[15:0], inverse[15:0], shift[3:0])`` serves the tile and the pair unit.
Its input ``V`` is unsigned and at least 1, which the callers guarantee. Its outputs are ``y1``
(unsigned Q1.15) and ``p`` with 1/V ≈ y1 · 2\ :sup:`-(15+p)`. The operand is normalized, a
seed is read from a 32-entry table indexed by the five bits below the leading one, and one Newton
step ``y1 = y0 (2 - m y0)`` follows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Stage
     - Chi-square stage
     - Operation
   * - R1
     - 7
     - ``p`` = position of the leading one of ``V`` (0 to 15), ``m = V << (15 - p)`` (16 bits,
       bit 15 set), ``i = m[14:10]``, ``y0 = SEED[i]``
   * - R2, R3
     - 8, 9
     - ``t = (m * y0) >> 15``
   * - R4
     - 10
     - ``e = sat_u16(65536 - t)``
   * - R5, R6
     - 11, 12
     - ``y1 = sat_u16((y0 * e) >> 15)``

The seeds are below 2\ :sup:`15`, so ``t`` fits 16 bits. ``SEED[i]`` is
floor(2\ :sup:`21` / (65 + 2i) + 1/2), which is 1/m in Q1.15 at the middle of the interval of
``m`` that the index ``i`` selects:

.. list-table::
   :header-rows: 1
   :widths: 6 14 6 14 6 14 6 14

   * - i
     - SEED
     - i
     - SEED
     - i
     - SEED
     - i
     - SEED
   * - 0
     - 32264
     - 8
     - 25891
     - 16
     - 21620
     - 24
     - 18559
   * - 1
     - 31301
     - 9
     - 25267
     - 17
     - 21183
     - 25
     - 18236
   * - 2
     - 30394
     - 10
     - 24672
     - 18
     - 20764
     - 26
     - 17924
   * - 3
     - 29537
     - 11
     - 24105
     - 19
     - 20361
     - 27
     - 17623
   * - 4
     - 28728
     - 12
     - 23564
     - 20
     - 19973
     - 28
     - 17332
   * - 5
     - 27962
     - 13
     - 23046
     - 21
     - 19600
     - 29
     - 17050
   * - 6
     - 27236
     - 14
     - 22550
     - 22
     - 19240
     - 30
     - 16777
   * - 7
     - 26546
     - 15
     - 22075
     - 23
     - 18893
     - 31
     - 16513

The latency is six clock edges from ``V`` registered to ``y1`` and ``p`` registered, and ``p``
travels with the data. The module has no reset and no enable. Its registers advance at each edge
of the clock it is given, and a caller that stalls passes it a gated clock.

Some bits are known in advance and are not registered. Bit 15 of ``m`` is always 1, and the seeds
lie between 2\ :sup:`14` and 2\ :sup:`15`, so their bit 14 is always 1 as well. Because
``m`` ≥ 2\ :sup:`15` and ``y0`` > 2\ :sup:`14`, ``t`` lies between 2\ :sup:`14` and
2\ :sup:`16`, and ``y0 * e`` stays below 2\ :sup:`31`, so neither ``e`` nor ``y1`` ever
saturates. An input of 0 gives ``p`` = 0 and ``m`` = 0x8000, exactly as an input of 1 does.

Chi-square datapath
===================

``puffin_chi2 (clk, track[143:0], vertex[47:0], chi2[15:0])`` forms
``chi2 = dx^2 / Vx + dy^2 / Vy`` for one track and one vertex per cycle. It takes the words in the
layouts above (the id bits are unused) from the caller's stage-0 registers and registers ``chi2``
at the end of stage 15, 15 edges later. Like the reciprocal it has no reset and no valid, and
advances at each edge of its clock. The tile and the pair unit both use it.

The track's ``x`` and ``y`` are given at z = 0, so the extrapolation distance is ``dz = vz``. It
feeds five multipliers. Each multiplier takes two stages, partial-product reduction and then the
final adder, and no stage holds more than one multiplier level or one adder.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Operation
     - Result
   * - 1, 2
     - ``ex = (tx * dz) >>> 10``, ``ey = (ty * dz) >>> 10``, ``cx = (Cxtx * dz) >>> 8``,
       ``cy = (Cyty * dz) >>> 8``, ``zz = sat_u16((dz * dz) >> 14)``
     - ``ex``, ``ey``, ``cx``, ``cy`` s20, ``zz`` u16
   * - 3
     - ``dx = sat_s16(x + ex - vx)``, ``dy = sat_s16(y + ey - vy)``,
       ``ax = sat_u16(Cxx + 2 cx)``, ``ay = sat_u16(Cyy + 2 cy)``
     - s16, s16, u16, u16
   * - 4, 5
     - ``tzx = (zz * Ctxtx) >> 12``, ``tzy = (zz * Ctyty) >> 12``
     - u16
   * - 6
     - ``Vx = max(1, sat_u16(ax + tzx))``, ``Vy = max(1, sat_u16(ay + tzy))``
     - u16, at least 1
   * - 7 to 12
     - ``(rx, px) = recip(Vx)``, ``(ry, py) = recip(Vy)``
     - u16 and 4 bits each
   * - 11, 12
     - ``sx = dx * dx``, ``sy = dy * dy``
     - u31
   * - 13, 14
     - ``kx = sx * rx``, ``ky = sy * ry``
     - u47, exact
   * - 15
     - ``chi2 = sat_u16(sat_u16(kx >> (11 + px)) + sat_u16(ky >> (11 + py)))``
     - u16

The squares are formed in stages 11 and 12 rather than beside ``tzx`` and ``tzy``, so that the
16-bit residuals travel down stages 4 to 10 instead of the 31-bit squares. The result is the same
bit for bit. Bit 1 of a square is always 0 and bit 0 equals bit 0 of the residual, so the
multiplier registers the square shifted right by two and the residual's bit 0 travels beside it.

The final shift sets the output scale. With ``rx`` ≈ 2\ :sup:`15+px` / Vx, the term
``kx >> (11 + px)`` is 16 dx\ :sup:`2` / Vx. ``dx`` is in ``q`` and ``Vx`` in um\ :sup:`2`,
so this is (dx in um)\ :sup:`2` / Vx with six fraction bits.

Tile
====

The tile extrapolates its track to each broadcast vertex, forms the chi-square, and keeps the
minimum over the slot together with the fact that it changed. It handles one vertex per enabled
cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - 0
     - input register: the track (132 bits, without the id) with its loaded bit, and the vertex,
       ``bc_valid``, ``bc_first`` and the 4-bit slot position
   * - 1 to 15
     - ``puffin_chi2`` (reciprocal in stages 7 to 12)
   * - 16
     - compare and select with the minimum

The tile has three clock gates. The pipeline gate, enabled by ``pipe_en``, clocks the vertex,
``bc_valid``, ``bc_first`` and position registers of stage 0 and all registers of stages 1 to
16. The track gate, enabled by ``pipe_en & bc_first``, clocks stage 0's track and loaded bit. The
load gate, enabled by ``ld_valid``, clocks the next-track register. The tile therefore counts
time in enabled edges, and only the next-track loaded bit runs on the free clock.

Track load
   An edge with ``ld_valid`` = 1 loads ``ld_track[131:0]`` into the next-track register, whatever
   ``pipe_en`` is. The track id in bits [143:132] is not used by the arithmetic and is not stored.
   The next-track loaded bit has an asynchronous reset. It is set at an edge with ``ld_valid`` = 1
   and cleared at an edge where stage 0 takes the track (``pipe_en`` = 1 and ``bc_first`` = 1)
   without a new load. At that edge the next-track register and its loaded bit move into stage 0.
   A load at the same edge stays in the next-track register for the following slot.

Side band
   ``bc_valid``, ``bc_first``, ``last`` and ``loaded`` travel down the pipeline with the vertex.
   Each track field travels to the stage that uses it, so two tracks never mix in one slot. The
   position counter is 0 at an enabled edge with ``bc_first`` = 1 and otherwise counts up at each
   enabled edge, ``bc_valid`` = 0 included, wrapping from 15 to 0. ``last`` is position 15.

Minimum (stage 16)
   Only vertices with ``loaded`` = 1 act. A first-of-slot vertex restarts ``min_chi2`` at 0xFFFF.
   The first valid vertex of a slot loads ``min_chi2`` and pulses ``min_update``, whatever its
   chi-square. A later valid vertex replaces the minimum, with a ``min_update`` pulse, only when
   its chi-square is strictly smaller. ``min_done`` is 1 for the result of the slot's last vertex.
   For a vertex with ``loaded`` = 0, ``min_update`` and ``min_done`` go to 0 and ``min_chi2``
   holds. ``min_update``, ``min_done`` and ``min_chi2`` are stage-16 registers and hold while
   ``pipe_en`` is 0. The reset sets ``min_chi2`` to 0xFFFF and the two flags to 0.

Latency
   The vertex captured by stage 0 at enabled edge E0 updates ``min_chi2``, ``min_update`` and
   ``min_done`` at the 16th enabled edge after E0. The tile latency is therefore L = 16, counted in
   enabled cycles from the registered vertex input to the updated minimum. L is fixed, because the
   top's tagging counts it (see below). The allowed maximum is 18, which keeps two stages in hand
   for stages that placement shows to be long.

The tile bench's ``+test=latency`` confirms L = 16 cycle-exact against the model, in CI and in
the sign-off's bench check. The stages keep their margins on the routed tile. ``make stage-table``
gives the worst register-to-register path into each stage at the slow corner in func mode, with
the final tile's extraction. The table below is its output for release 2.0's first routed tile
(record ``top_22_area_changes``, 2,304 registers), whose squares are built from half squares;
release 1.0's, in run record ``signoff_03_clean_checkout``, had its worst stage at 13 too, at
+0.767 ns. Load is the next-track register and its gate.

=====  =========  ==========  ==========  ================================================================  ====================================================================
stage  registers  slack (ns)  delay (ns)  start register                                                    end register
=====  =========  ==========  ==========  ================================================================  ====================================================================
load   133        6.877       0.865       ``next_loaded$_DFFE_PN0P_``                                       ``next_loaded$_DFFE_PN0P_``
0      219        6.605       1.056       ``position_s0[0]$_DFF_PN0_``                                      ``position_s0[3]$_DFF_PN0_``
1      290        1.355       6.322       ``vertex_s0_copy_x[33]$_DFF_P_``                                  ``u_chi2.u_ex.g_general.low_partial[13]$_DFF_P_``
2      213        2.025       5.657       ``u_chi2.u_ey.g_general.high_partial[1]$_DFF_P_``                 ``u_chi2.u_ey.product[19]$_DFF_P_``
3      108        1.221       6.298       ``u_chi2.y_s2[1]$_DFF_P_``                                        ``u_chi2.dy_s3[7]$_DFF_P_``
4      144        1.251       6.419       ``u_chi2.square_z_s3[0]$_DFF_P_``                                 ``u_chi2.u_tzx.g_general.high_partial[21]$_DFF_P_``
5      100        3.354       4.288       ``u_chi2.u_tzy.g_general.low_partial[1]$_DFF_P_``                 ``u_chi2.u_tzy.product[15]$_DFF_P_``
6      68         2.571       5.052       ``u_chi2.ax_s5[0]$_DFF_P_``                                       ``u_chi2.variance_x_s6[0]$_DFF_P_``
7      102        2.117       5.537       ``u_chi2.variance_x_s6[2]$_DFF_P_``                               ``u_chi2.u_recip_x.seed_r1[11]$_DFF_P_``
8      152        1.164       6.482       ``u_chi2.u_recip_y.seed_r1[11]$_DFF_P_``                          ``u_chi2.u_recip_y.u_estimate.g_general.high_partial[23]$_DFF_P_``
9      104        3.192       4.485       ``u_chi2.u_recip_y.u_estimate.g_general.low_partial[1]$_DFF_P_``  ``u_chi2.u_recip_y.u_estimate.product[15]$_DFF_P_``
10     104        3.034       4.616       ``u_chi2.u_recip_x.u_estimate.product[0]$_DFF_P_``                ``u_chi2.u_recip_x.error_r4[4]$_DFF_P_``
11     184        0.936       6.768       ``u_chi2.u_recip_y.seed_r4[9]$_DFF_P_``                           ``u_chi2.u_recip_y.u_correction.g_general.high_partial[23]$_DFF_P_``
12     104        2.311       5.328       ``u_chi2.u_square_y.g_square.low_partial[8]$_DFF_P_``             ``u_chi2.u_square_y.product[28]$_DFF_P_``
13     152        0.793       6.894       ``u_chi2.u_recip_x.u_correction.product[1]$_DFF_P_``              ``u_chi2.u_weighted_x.g_general.low_partial[30]$_DFF_P_``
14     88         1.192       6.491       ``u_chi2.u_weighted_x.g_general.low_partial[0]$_DFF_P_``          ``u_chi2.u_weighted_x.product[35]$_DFF_P_``
15     20         1.376       6.277       ``u_chi2.shift_x_s14[0]$_DFF_P_``                                 ``u_chi2.chi2[4]$_DFF_P_``
16     19         3.107       4.582       ``first_stage[15]$_DFF_PN0_``                                     ``min_chi2[4]$_DFFE_PN1P_``
=====  =========  ==========  ==========  ================================================================  ====================================================================

Pipeline enable and tagging
===========================

Tracks are dealt to the tiles in slots. In each 16-cycle slot each tile holds one track and sees
all 16 vertex positions of the event, one per enabled cycle, in vertex order. Positions at or
beyond the event's vertex count are sent with ``bc_valid`` = 0, and ``bc_first`` marks the first
cycle of each slot. An event takes ``ceil(tracks / NUM_TILES) * 16`` enabled cycles.

The top's loop controller computes ``advance`` in each cycle. For each tile a port module keeps
copy registers at the tile's west edge: ``pipe_en_q <= advance``, and ``bc_*_q`` load the next
broadcast when ``advance`` is 1. ``ld_valid`` and ``ld_track[131:0]`` are registered in the same
way, and the track id pins ``ld_track[143:132]``, which the tile does not read, are held low. The
tile's ``pipe_en`` pin is ``pipe_en_q``, and the tile captures ``bc_*_q`` at an edge where
``pipe_en_q`` is 1.

The slot position is carried to the tile results by a tag delay line of D = L + 2 = 18 registers.
The tiles advance together and every port's ``pipe_en_q`` is the same register of ``advance``, so
one line (``puffin_tag_line``) serves all tiles. ``tag[0]`` loads when ``advance`` is 1, as
``bc_*_q`` do, and ``tag[1]`` to ``tag[17]`` shift at edges where tile 0's ``pipe_en_q`` is 1.
They use the registered copy that the tiles receive, so ``tag[1]`` stands beside the tiles'
stage 0 and ``tag[17]`` beside stage 16, and ``tag[17]`` belongs to the results on the tile pins
(Puffin-DTS design review, rows 1 and 16).

A result on the tile pins is fresh in the cycle after an edge where ``pipe_en_q`` was 1. The top
samples ``min_update`` and ``min_done`` only in such a cycle, using ``pipe_en_q`` delayed by one
cycle. On a fresh ``min_update`` the tile's vertex index register takes the tag. On a fresh
``min_done`` the slot result is ``min_chi2`` with that index, and when ``min_update`` comes in the
same cycle the result takes the tag directly.

A slot starts only at phase 0, once the hand-out reads of its tracks have all been issued and
landed in the tile ports, and then runs sixteen advances. The results of a slot leave the tiles
only during the slot after next, so a real slot must be followed by another slot. The loop starts
the next real slot, waiting at the boundary while its hand-outs are in flight. When no further
slot has been prepared, it runs a flush slot with ``bc_first`` = 1, ``bc_valid`` = 0 and no track
loads, which carries the last results out. After a flush slot the loop idles with ``advance`` = 0
until a real slot is ready. The slot schedule, the few cases in which a running loop stalls and
the use of the track memory port within a slot are given in Puffin-DTS interface, section Vertex
loop.

Event intake
============

Both inputs are valid/ready streams. Each has a two-beat buffer in front of its framing logic. Its
ready output is a register, reset to 0, that is 1 while the buffer holds fewer than two beats, so a
beat offered while ready is 1 is always taken. The framing logic judges the beat at the head of the
buffer, one beat per cycle, and writes data beats into the memory when the memory port and a free
bank or slot allow it. An event is a run of beats from a beat with ``_first`` to a beat with
``_last``, all carrying the same ``_event`` number. An empty event is one beat with ``_first``,
``_last`` and ``_empty`` all set and carries no data. ``_empty`` on any other beat is ignored. The
rules are:

- After a core reset, beats are discarded until a beat with ``_first``. Such beats are not
  counted.
- A beat with ``_first``, or a beat with another event number, that arrives before ``_last``
  discards the open partial event and counts an input error. The beat is then judged again with
  no event open, so a beat with ``_first`` starts a new event.
- Track beats beyond 256 and vertex beats beyond 16 in one event are dropped, and each counts an
  input error. The event goes on with 256 tracks or 16 vertices and closes on its ``_last``.
- An event starts only when the oldest complete track event and the oldest complete vertex event
  carry the same number. Otherwise the older of the two is dropped and counted as a mismatched
  event. Event ``a`` is older than ``b`` when ``(b - a) mod 4096`` lies in [1, 2047]. At a
  distance of exactly 2048 the vertex event is dropped.

The pairing compares the two heads only while no paired event is waiting for its loop. The compare
is registered, so each decision, to pair or to drop, takes two cycles.

The accept numbers of one chip step by 12, since events are dealt round-robin to twelve chips.
The 12-bit compare is therefore right while the two heads are at most 170 of this chip's events
apart, so neither input may lose more than 170 events in a row. After a longer loss the pairing
can drop every later event until a core reset with both sources restarted at one event
(Puffin-DTS design review, row 14). The outcome of each beat, the counting of input errors and
worked examples of the pairing are given in Puffin-DTS interface, sections Events on the inputs
and Event pairing.

Memories
========

All seven memories are single-port IHP macros behind wrappers. Inside each wrapper ``A_CLK`` is
``clk``, ``A_MEN`` is ``enable``, ``A_WEN`` is ``write``, ``A_REN`` is ``~write``, ``A_BM`` is all
ones, ``A_DLY`` is 1 and the ``A_BIST_*`` inputs are tied to 0. Read data appears after the edge
that took the read and goes straight into a register beside the macro, with no logic in between.

.. list-table::
   :header-rows: 1
   :widths: 24 34 8 18 16

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - track bits 0-63, 64-127
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.5 x 191.3
     - ``puffin_sram_512x64``
   * - track bits 128-143
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
     - 236.8 x 191.3
     - ``puffin_sram_512x16``
   * - vertices
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1
     - 596.5 x 118.8
     - ``puffin_sram_256x48``
   * - displaced tracks
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 3
     - 784.5 x 64.4
     - ``puffin_sram_64x64``

The kit's slow-corner models give a clock-to-data time of 6.4 to 6.6 ns for the 512-word macros
and 5.2 to 5.3 ns for the others, against the 8.316 ns period. This is why the read register sits
beside the macro, and the macros' clock may arrive early. The inputs need 1.0 to 1.4 ns of hold at
the slow corner and 0.35 to 0.65 ns at the fast one. Setup is negative on address and data but up
to 1 ns on ``A_MEN`` and ``A_WEN``, so the flow pads address and data with one or two delay cells
and keeps the enables short.

Track memory
   The three track macros are read as one 144-bit word. They hold two banks of 256 tracks, at
   ``bank * 256 + index``, so that event N + 1 arrives while event N is processed. The banks are
   filled in turn. A bank is written from its event's first beat, is queued from the event's last
   beat, is taken when the pairing starts the event and is freed when the cut has finished the
   event. A bank whose event is dropped by the pairing is freed at the drop, and a bank whose
   partial event is discarded is written again by the next event. The enable, write, address and
   data of the port are registered, so the word of a read requested in cycle c is in the read
   register in cycle c + 3. That register drives the shared ``ld_track`` bus to the tile ports
   and the write data of the cut memory.

Port order
   Hand-out reads for the next slot have priority, then the cut's read-backs, then writes of
   arriving tracks. Outside a loop all cycles are free for writes.

Vertex memory
   The vertex macro holds sixteen events of 16 vertices at ``slot * 16 + index``. The slots form a
   ring and are filled in turn. A slot is written from its event's first beat and queued from its
   last beat. When the pairing has matched an event and no copy is running, the feeder copies the
   event's vertices, one read per cycle in vertex order, into a 16 x 48 broadcast register bank,
   and the slot stays reserved until the copy ends. The slot of an event dropped by the pairing is
   freed at the drop, and that of an empty event when its descriptor is formed. The broadcast in
   the cycle with phase ``p`` is entry ``p`` of the bank, with ``bc_valid`` = 1 when ``p`` is
   below the event's vertex count. The bank has no valid bits. The loop controller compares the
   phase with the number of vertices copied so far. While the previous event is still in its loop,
   the copy waits for that event's last slot and then reads only entries below the slot's current
   phase, so that it overwrites only entries already sent. The copy's reads win over vertex
   writes, which wait.

Cut memory
   The three 64x64 macros are read as one 192-bit cut word and hold two cut banks of 32 entries at
   ``cut_bank * 32 + n``. Bits [191:172] are written as 0 and read as 0. Cut writes take the port
   ahead of pair-unit reads, which wait a cycle.

Event descriptor
================

The loop controller forms a descriptor for each event at the phase-0 advance of the event's first
slot, and takes the settings snapshot in the same cycle. An empty event, with no tracks or no
vertices, runs no slot. Its descriptor is formed as soon as the core holds valid settings and its
cut bank is free, so that the event frees its banks and gives one ``cand_last``. Every event,
empty ones included, holds one track bank and one cut bank. Cut banks are given out in turn, and a
new event waits until its bank is free.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Use
   * - event number
     - 12
     - ``cand_event`` of the event's output
   * - track count
     - 9
     - 0 to 256, tells the cut when the event's results are complete
   * - track bank
     - 1
     - read-back address, freed by the cut
   * - cut bank
     - 1
     - freed by the pair unit
   * - empty
     - 1
     - no slot is run
   * - cut threshold
     - 16
     - settings snapshot
   * - pair threshold
     - 16
     - settings snapshot
   * - parallel limit
     - 16
     - settings snapshot
   * - pair z limit
     - 16
     - settings snapshot (release 1.1)

The cut stores the descriptor by cut bank and adds the displaced count ``n`` (0 to 32) when it
closes the event. The vertex count stays with the loop controller. Settings therefore change only
at event boundaries. Each unit applies the snapshot of the event it is working on, even when the
next event's loop has already started (Puffin-DTS design review, row 7).

Cut
===

The cut queue is the set of per-tile result registers in the tile ports, one entry per tile,
enough for one slot. The cut threshold of the event being cut is compared at capture. A fresh
``min_done`` whose ``min_chi2`` is above the threshold (strictly greater) loads the tile port's
result register with the chi-square and vertex index and marks it pending. Results that are not
displaced are not kept. The tiles of a slot report at the same time, so each report is one slot
of up to ``NUM_TILES`` consecutive tracks, and the cut counts the slots to know the track numbers.

The pending results are read back in tile order, which is track order, one per cycle when the
track memory port grants the request. The track word comes into the track memory's read register
three cycles after the grant and is written from there into the cut memory in that cycle, at
``cut_bank * 32 + n``, with its minimum chi-square, vertex index and track number. The first 32
displaced tracks of an event are written. Further ones are cleared from the queue without a read,
one per cycle, and counted as dropped. The cut has room when nothing is pending and no read-back
is in flight.

The cut closes an event when the results of all its tracks have arrived (at once for an empty
event) and it has room. It then frees the event's track bank and offers the descriptor with
``n`` to the pair unit by valid and ready. The pair unit returns a bank-free pulse for the cut
bank after the pair loop has handed its list to the output.

The pair unit reads the cut memory through a request port: ``rd_req`` with ``rd_address[5:0]``,
and ``rd_grant`` in the same cycle. No grant is given in a cycle where the cut writes. The cut
registers the address, the macro reads, and the word is captured in the register beside the
macro, so the pair unit takes the word in the third cycle after the grant.

Pair unit
=========

The pair unit walks all pairs ``i < j`` of the event's ``n`` displaced tracks in the order
``i = 0 .. n-2``, ``j = i+1 .. n-1``. For each pair it finds the closest-approach z,
``z* = -(dx0 dtx + dy0 dty) / (dtx^2 + dty^2)``, and the chi-square of the separation at ``z*``
against the summed covariance of both tracks. ``puffin_pair_math`` computes, for cut entries
``i`` and ``j``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Value
     - Formula
   * - separations
     - ``dx0 = sat_s16(x_i - x_j)``, ``dy0 = sat_s16(y_i - y_j)``,
       ``dtx = sat_s14(tx_i - tx_j)``, ``dty = sat_s14(ty_i - ty_j)``
   * - summed covariances
     - ``Cxx = sat_u12(Cxx_i + Cxx_j)``, ``Cyy`` likewise, ``Cxtx = sat_s12(Cxtx_i + Cxtx_j)``,
       ``Cyty`` likewise, ``Ctxtx = sat_u12(Ctxtx_i + Ctxtx_j)``, ``Ctyty`` likewise
   * - products (exact)
     - ``nx = dx0 * dtx``, ``ny = dy0 * dty``, ``qx = dtx * dtx``, ``qy = dty * dty``
   * - numerator
     - ``num = -(nx + ny)`` (s32, exact)
   * - denominator
     - ``den16 = sat_u16((qx + qy) >> 8)``
   * - near-parallel test
     - ``rejected = den16 < max(parallel_limit, 1)``
   * - reciprocal
     - ``(y1, p) = recip(den16)``, with the input forced to 1 when ``den16`` = 0
   * - pair z
     - ``zs = sat_s16((num * y1) >>> (13 + p))``
   * - chi-square
     - ``puffin_chi2`` of the track word {``x`` = ``dx0``, ``y`` = ``dy0``, ``tx`` = ``dtx``,
       ``ty`` = ``dty``, the summed covariances, id = 0} against the vertex word
       {``vx`` = 0, ``vy`` = 0, ``vz`` = ``zs``}

A rejected pair is counted and is not a candidate. Its reciprocal input is forced to 1 only to
keep the reciprocal's operand legal. A pair is a candidate when it is not rejected, its
chi-square is below the event's pair threshold (strictly less) and, from release 1.1, its ``zs``
lies in the event's z window: ``|zs| <= PAIR_Z_LIMIT``, with ``|-32768|`` taken as 32768. The
test is made on the saturated ``zs``, so at a limit of 0x7FFF a pair saturated at +32767 passes
and one saturated at -32768 does not. At the limit's reset value, 0xFFFF, every pair passes and
the output is release 1.0's.

The pair arithmetic takes 27 edges from the pair unit's registers (track ``i`` and the read
register holding track ``j``) to its result registers. All its registers, the reciprocal and the
chi-square included, sit behind one clock gate that is enabled while a pair enters or is in
flight.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - 1
     - separations and summed covariances
   * - 2
     - partial products of ``nx``, ``ny``, ``qx``, ``qy``
   * - 3
     - sums for ``num`` and ``den16``, with ``den16`` = 0 forced to 1 for the reciprocal
   * - 4
     - negation of the numerator and the near-parallel test
   * - 4 to 9
     - reciprocal
   * - 10
     - four 16 x 8 partial products of ``num * y1``
   * - 11
     - 46-bit sum
   * - 12
     - shift and saturation giving ``zs``, which is the chi-square's stage 0
   * - 13 to 27
     - chi-square
   * - 27
     - z window test (release 1.1): ``zs`` of stage 26 against the event's limit, registered as
       one flag beside the result

The parallel limit is read in stage 4, so the pair unit holds its descriptor until the pipeline is
empty.

The pair loop has three states. In idle ``event_ready`` is 1, and an accepted descriptor starts the
loop, or goes straight to close when ``n`` is below 2. In the loop the read request is held high
throughout. The unit loads track ``i`` and then reads tracks ``j = i+1 .. n-1``, one pair per
granted read. A refused request repeats the same address in the next cycle. In close the unit
waits until no read is in flight and the pair arithmetic is empty. It then moves the sorter's
list into the output bank in a cycle with ``cand_valid`` = 0, and the bank-free pulse follows in
the next cycle.

With 32 displaced tracks the loop has 31 loads and 496 pairs, 527 request cycles. When all
requests are granted, the bank-free pulse comes about 560 cycles after the edge that accepted the
descriptor. Each refused request adds a cycle. The pair loop of event N therefore hides under the
vertex loop of event N + 1.

Sorter and output
=================

The sorter keeps an 8-entry list ordered by chi-square, smallest first. A pair result is inserted
when it is valid, not rejected, below the pair threshold and, from release 1.1, inside the z
window. It goes in front of the first entry
that is empty or has a strictly larger chi-square, so that on equal chi-square the earlier pair in
walk order stays first. The entry pushed past the eighth is lost, and a pair equal to or worse
than all eight entries is dropped.

At the move the list goes to the output bank and is cleared. The first beat has ``cand_empty`` = 1
when the list was empty and ``cand_last`` = 1 when it held fewer than two entries. The bank is sent
as up to eight beats, best first, in consecutive cycles while ``cand_ready`` is 1, with
``cand_last`` on the last. An event with no candidate sends one beat with ``cand_empty`` = 1,
``cand_last`` = 1 and ``cand_data`` = 0. This includes empty events and events with fewer than two
displaced tracks. ``cand_event`` carries the descriptor's event number on each beat. The move
waits for ``cand_valid`` = 0, so at least one idle cycle separates two events on the output, and
after the last beat the data registers hold their values. The wait holds the pair unit and its
cut bank.

Events dropped by the pairing or discarded as input errors give no output. Each event that
starts gives one ``cand_last``.

APB registers
=============

The register file is on ``pclk``. Registers are 32 bits wide at word-aligned addresses. Other
addresses, unaligned ones included, read 0 and ignore writes, without an error. Unused bits read
0.

.. list-table::
   :header-rows: 1
   :widths: 13 18 12 10 47

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - CUT_THRESHOLD
     - rw [15:0]
     - 0x0100
     - a track whose minimum chi-square is above this is displaced
   * - 0x004
     - PAIR_THRESHOLD
     - rw [15:0]
     - 0x0400
     - a pair whose chi-square is below this is a candidate
   * - 0x008
     - PARALLEL_LIMIT
     - rw [15:0]
     - 0x0010
     - a pair whose ``den16`` is below this is rejected
   * - 0x00C
     - CONTROL
     - w
     -
     - bit 0 = 1 requests a counter snapshot
   * - 0x010
     - STATUS
     - r
     -
     - bit 0 core in reset, bit 1 settings transfer pending or open, bit 2 snapshot open, bit 3
       core holds settings received since its reset
   * - 0x014
     - PAIR_Z_LIMIT
     - rw [15:0]
     - 0xFFFF
     - release 1.1: a pair whose ``|zs|`` is above this is not a candidate. Unsigned, in the unit
       of ``zs`` (10 um). In 1.0 the address is unused
   * - 0x020
     - EVENTS
     - r
     - 0
     - descriptors formed
   * - 0x024
     - TRACKS
     - r
     - 0
     - track beats written into the track memory
   * - 0x028
     - DISPLACED
     - r
     - 0
     - tracks written to the cut memory
   * - 0x02C
     - DROPPED
     - r
     - 0
     - displaced tracks beyond 32 in an event
   * - 0x030
     - PAIRS
     - r
     - 0
     - pairs evaluated
   * - 0x034
     - REJECTED
     - r
     - 0
     - near-parallel pairs
   * - 0x038
     - CANDIDATES
     - r
     - 0
     - non-empty candidate beats sent
   * - 0x03C
     - INPUT_ERRORS
     - r
     - 0
     - discarded partial events and dropped beats
   * - 0x040
     - MISMATCHED
     - r
     - 0
     - events dropped by the pairing
   * - 0x044
     - STALLS
     - r
     - 0
     - cycles in which a running vertex loop holds

The counters count in the core domain from one-bit pulses, which are registered once on their
way, and wrap at 32 bits. The registers at 0x020 to 0x044 are ``pclk`` copies of the last
snapshot. The three thresholds have the chi-square format, and the parallel limit the format of
``den16``. PAIR_Z_LIMIT is unsigned in the unit of ``zs``, so its values above 0x7FFF pass every
pair except, at 0x7FFF itself, one saturated at -32768.

Settings crossing
   The settings (three in 1.0, four from 1.1) cross to ``clk`` together by a four-phase request and acknowledge
   handshake. The ``pclk`` side starts a transfer when the handshake is idle and either a send is
   pending or the core's ``settings_valid``, seen through a synchronizer, is 0. The send flag is
   set by each settings write and by the APB reset, and is cleared by the start. A write that ends
   at the same edge as a start keeps the flag set, so its value follows in the next transfer. The
   held word has no reset and loads only at the start. The ``clk`` side loads the core's settings
   registers, which have no reset either, when it sees the synchronized request high and its own
   acknowledge low, and raises the acknowledge. ``settings_valid`` is set at the first capture
   and cleared only by the core reset. After a core reset the ``pclk`` side starts a transfer at
   once, or keeps the one it has open, and ``settings_valid`` rises about three ``clk`` cycles
   after the core's synchronized reset is released. The core takes its settings into the next
   descriptor it forms.

Snapshot crossing
   A write of 1 to CONTROL bit 0 raises the snapshot request. The ``clk`` side copies all ten
   counters at one edge into held registers without reset, then acknowledges. The ``pclk`` side
   copies the held values into its ten counter copies, also without reset, in the first cycle in
   which it sees the acknowledge, and drops the request. A flag reset by ``presetn`` and set by
   that copy makes counter reads return 0 until the first snapshot after an APB reset. An APB
   reset drops an open snapshot request. A settings write waits while its crossing is busy and a
   CONTROL write while the snapshot is open, and neither crossing waits for the other.

Core reset status
   The core's synchronized reset is synchronized again to ``pclk`` and shown in STATUS bit 0,
   together with the core's ``settings_valid`` in bit 3. While bit 0 is set, an aligned access to
   0x000 to 0x00C, 0x014 (from 1.1) or 0x020 to 0x044 ends in its first access cycle with
   ``pslverr`` = 1. A read
   returns 0 and a write is ignored. STATUS reads and accesses to other addresses do not see the
   core's reset.

The access timing and the outcome of each meeting of requests are given in Puffin-DTS interface,
sections APB accesses and Shared resources.

Backpressure
============

Backpressure runs upstream only, and no unit waits on a unit upstream of it. ``cand_ready`` low
keeps the output bank busy. The sorter cannot hand over its list, and the pair unit holds its cut
bank. A new loop waits at its start for a free cut bank, and a running loop stalls by ``pipe_en``
when the cut queue has no room for a slot's results. The feeders stop reading, the track banks and
vertex slots fill, and ``trk_ready`` and ``vtx_ready`` fall.

Budgets
=======

Stage budget
   Of the 8.316 ns period, 0.25 ns goes to setup uncertainty and 0.7 ns to the scan flop's
   clock-to-output and setup, leaving 7.37 ns. The 5% derate on data and clock takes about 0.4 ns
   more, so about 6.9 ns of logic and wire is left per stage at the slow corner. The reduction half
   of a 16 x 16 multiplier takes about 5.2 ns and its final adder about 2.6 ns, and each fits in a
   stage with room for wire.

Placed timing
   With scan flops, clock gates, derates and uncertainty in, placed timing at the slow corner must
   reach -0.42 ns (5% of the period) before the RTL is taken as timed.

Throughput
   Twelve chips share the 1 MHz first-level accept rate, so one chip gets an event every 12 us,
   1,442 core cycles. The vertex loop of a full event takes 1,024 cycles with four tiles, 832 with
   five and 688 with six. The next event's hand-outs and vertex copy run during the last slot of
   the event before, so consecutive loops follow without idle cycles. In a simulation of
   back-to-back full events the output gave one event every 1,024, 832 and 688 cycles with four,
   five and six tiles. The top bench's workload run must show at most 1,442 cycles per event at
   the output.

Memory port use
   For a full event with four tiles the track memory sees 256 writes, 256 hand-out reads and at
   most 32 cut read-backs, 544 of the loop's 1,024 cycles. The cut memory sees at most 32 writes and
   527 reads. The vertex memory sees 16 writes and 16 copy reads.

Area estimate
   The first estimate, which the first placement replaces, is 18,000 cells for the tile and 16,000
   for the top's logic. At about 17 um\ :sup:`2` a cell and with 2,500 scan flops, a tile is
   about 0.34 mm\ :sup:`2` of cells and 0.55 mm\ :sup:`2` at 62% utilization. Four tiles,
   0.57 mm\ :sup:`2` of SRAM, about 0.55 mm\ :sup:`2` for the top's logic, and the macro rows'
   unused length, channels and halos come to roughly 4.5 mm\ :sup:`2`, near 2.4 x 1.9 mm, with a
   tile of about 1,700 x 320 um. The first synthesis of the tile gave about 21,000 cells, 2,269
   of them flops.

Size and NUM_TILES
==================

The size target is about 88,000 placed cells in all. The tile count moves the size most, and
``NUM_TILES`` may be 4, 5 or 6. We choose it from placed cells, because clock buffers, SRAM hold
pads and repair add about 10% at placement and could move the choice by one tile:

1. The cells of each level are counted at the first synthesis.
2. Each level is placed once, and the ratio of placed to synthesized cells is measured per level.
3. ``NUM_TILES`` is set to the value whose placed total, ``NUM_TILES`` tiles plus the top's
   cells, comes nearest 88,000.

The first placements (run records ``tile_02_placement_at_62`` and
``top_02_placement_on_tile_views``) gave these counts. Placed cells include scan flops, clock
gates, ties and placement repair, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Placed / synthesized
   * - tile
     - 20,880
     - 22,141
     - 1.060
   * - top's own logic
     - 47,171
     - 54,628
     - 1.158

.. list-table::
   :header-rows: 1

   * - ``NUM_TILES``
     - Placed total
     - Distance from 88,000
   * - 4
     - 143,192
     - +55,192
   * - 5
     - 165,333 (estimate)
     - +77,333
   * - 6
     - 187,474 (estimate)
     - +99,474

``NUM_TILES`` is therefore 4, the smallest count allowed. The placed total misses the size target
by 63%, because the top's own logic is 3.4 times its estimate of 16,000 cells. `Size by unit`_
shows where the cells are. The pair unit holds 81% of the top's own cells: a second chi-square
datapath with its fifteen multipliers (43% of the top on its own), the pair front end with twelve
more partial-product arrays, the 132-bit difference line of stages 1 to 12 and the 32-bit tag line
of stages 1 to 27 (6,587 of the top's 11,242 flops). The estimate for five and six tiles adds one
placed tile each and leaves the top as placed. The miss is listed as open.

Size by unit
------------

``make size-table LEVEL=puffin_tile`` and ``make size-table LEVEL=puffin_dts TILE_VIEWS=DIR``
count a level's synthesized netlist by unit (``scripts/size_table.py``). The unit tables below
join its ``SIZE_FORMAT=rst`` output for the frozen RTL and for this RTL, with the first estimate
added. Registers, clock gates and macros belong to the unit of their RTL path. A logic cell
belongs to the unit whose registers, gates or macros it feeds, and logic that feeds several units
is counted apart. Cells are standard cells. Macros are named beside their unit and are not
counted. The planned placed cells are the synthesized cells times the level's ratio from the
first placements above, 22,141 / 20,880 = 1.0604 for the tile and 54,628 / 47,171 = 1.1581 for
the top. The first estimate was made per level only, so it stands on the level rows.

Before is the frozen RTL (commit ``5fa726d``). After is the RTL with the removals listed in
`Cells without function`_. The frozen top synthesizes to 47,214 standard cells (47,225 in
synthesis' own count, which takes in the 11 macros), where the first placement's synthesis gave
47,171. The difference is the pair unit's third read cycle, the last change before the freeze,
and synthesis' own variation, which moved untouched units by up to 50 cells between the runs
here.

.. list-table:: Planned size at ``NUM_TILES`` = 4
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized before
     - Planned placed before
     - Synthesized after
     - Planned placed after
   * - tile
     - 18,000
     - 20,880
     - 22,141
     - 20,880
     - 22,141
   * - top's own logic
     - 16,000
     - 47,214
     - 54,678
     - 46,701
     - 54,084
   * - four tiles and the top
     - 88,000
     - 130,734
     - 143,242
     - 130,221
     - 142,648

The corrected planned size is 142,648 placed cells at ``NUM_TILES`` = 4, four tiles of 22,141 and
54,084 for the top's own logic, 62% over the target. The removals take 594 planned cells off the
top (1.1%) and leave the tile as it was, so the miss stands. The tile's netlist is the same before
and after, byte for byte.

.. list-table:: Tile by unit
   :header-rows: 1
   :widths: 34 10 8 7 7 10 7 9

   * - Unit
     - First estimate
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Share
     - Planned placed
   * - **chi-square datapath**
     -
     - 20,313
     - 1,870
     - 0
     - 267,973
     - 97.3%
     - 21,540
   * - distance products (stages 1-2)
     -
     - 4,765
     - 272
     - 0
     - 56,631
     - 22.8%
     - 5,053
   * - slope variance products (4-5)
     -
     - 1,807
     - 108
     - 0
     - 21,864
     - 8.7%
     - 1,916
   * - reciprocal x (7-12)
     -
     - 2,535
     - 223
     - 0
     - 32,864
     - 12.1%
     - 2,688
   * - reciprocal y (7-12)
     -
     - 2,534
     - 223
     - 0
     - 32,860
     - 12.1%
     - 2,687
   * - residual squares (11-12)
     -
     - 2,083
     - 148
     - 0
     - 25,868
     - 10.0%
     - 2,209
   * - weighted squares (13-14)
     -
     - 4,615
     - 212
     - 0
     - 52,176
     - 22.1%
     - 4,894
   * - delay lines, sums, saturation
     -
     - 1,974
     - 684
     - 0
     - 45,710
     - 9.5%
     - 2,093
   * - **track registers (next, stage 0)**
     -
     - 267
     - 266
     - 0
     - 13,044
     - 1.3%
     - 283
   * - **vertex and side bits (stage 0 to 15)**
     -
     - 124
     - 114
     - 0
     - 5,670
     - 0.6%
     - 131
   * - **minimum (stage 16)**
     -
     - 151
     - 19
     - 0
     - 2,068
     - 0.7%
     - 160
   * - **clock gates**
     -
     - 4
     - 0
     - 3
     - 98
     - 0.0%
     - 4
   * - **shared by several units**
     -
     - 21
     - 0
     - 0
     - 140
     - 0.1%
     - 22
   * - **level total**
     - 18,000
     - 20,880
     - 2,269
     - 3
     - 288,992
     - 100.0%
     - 22,141

.. list-table:: What drives the tile's counts
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Drivers, read from the RTL (registers as stages x bits)
   * - distance products (stages 1-2)
     - five two-stage multipliers: ``tx * dz`` and ``ty * dz`` (14 x 16), ``Cxtx * dz`` and
       ``Cyty * dz`` (12 x 16), ``dz * dz`` (16 x 16 square), 272 flops of partial products and
       products
   * - slope variance products (4-5)
     - ``zz * Ctxtx`` and ``zz * Ctyty`` (16 x 12)
   * - reciprocal x, reciprocal y (7-12)
     - each a 32-entry seed table and two 16 x 15 multipliers, with seed 4 x 14, shift 6 x 4 and
       error 16
   * - residual squares (11-12)
     - ``dx * dx`` and ``dy * dy`` (16 x 16 squares)
   * - weighted squares (13-14)
     - ``sx * rx`` and ``sy * ry`` (31 x 16), the widest multipliers
   * - delay lines, sums, saturation
     - ``dx`` and ``dy`` 8 x 16 (stages 3 to 10, the residuals wait for the reciprocals), ``ax``
       and ``ay`` 3 x 16, ``Ctxtx`` and ``Ctyty`` 3 x 12, ``x``, ``y``, ``vx``, ``vy`` 2 x 16,
       ``Cxx`` and ``Cyy`` 2 x 12, shifts 2 x 4, the residual sums and saturations
   * - track registers
     - next-track and stage-0 track registers, 2 x 132
   * - vertex and side bits
     - stage-0 vertex 48, valid, first, last and loaded lines 4 x 15
   * - minimum
     - ``min_chi2`` 16 and its compare

.. list-table:: Top by unit
   :header-rows: 1
   :widths: 30 8 7 7 7 7 6 9 6 8

   * - Unit
     - First estimate
     - Cells before
     - Flops before
     - Cells after
     - Flops after
     - Clock gates
     - Area (um2)
     - Share
     - Planned placed
   * - **track feeder** (3 macros)
     -
     - 1,275
     - 703
     - 1,290
     - 703
     - 7
     - 39,822
     - 2.8%
     - 1,494
   * - intake buffer and framing
     -
     - 787
     - 343
     - 799
     - 343
     - 2
     - 20,860
     - 1.7%
     - 925
   * - SRAM wrappers (3 macros)
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0
   * - banks, port, read register
     -
     - 488
     - 360
     - 491
     - 360
     - 5
     - 18,962
     - 1.1%
     - 569
   * - **vertex feeder** (1 macro)
     -
     - 1,851
     - 1,341
     - 1,868
     - 1,341
     - 37
     - 71,048
     - 4.0%
     - 2,163
   * - intake buffer and framing
     -
     - 363
     - 147
     - 369
     - 147
     - 2
     - 9,100
     - 0.8%
     - 427
   * - event queue
     -
     - 340
     - 272
     - 343
     - 272
     - 16
     - 14,272
     - 0.7%
     - 397
   * - broadcast bank
     -
     - 864
     - 821
     - 864
     - 821
     - 16
     - 40,924
     - 1.9%
     - 1,001
   * - SRAM wrapper (1 macro)
     -
     - 1
     - 0
     - 1
     - 0
     - 0
     - 5
     - 0.0%
     - 1
   * - copy engine and port
     -
     - 283
     - 101
     - 291
     - 101
     - 3
     - 6,747
     - 0.6%
     - 337
   * - **loop control**
     -
     - 597
     - 88
     - 583
     - 88
     - 0
     - 8,946
     - 1.2%
     - 675
   * - **tile ports**
     -
     - 2,140
     - 1,176
     - 1,916
     - 912
     - 14
     - 55,124
     - 4.1%
     - 2,219
   * - broadcast and enable copies
     -
     - 882
     - 204
     - 933
     - 204
     - 4
     - 17,851
     - 2.0%
     - 1,080
   * - load copies
     -
     - 591
     - 580
     - 543
     - 532
     - 4
     - 26,244
     - 1.2%
     - 629
   * - vertex tag lines
     -
     - 292
     - 288
     - none
     - none
     - none
     - none
     - none
     - none
   * - result capture
     -
     - 375
     - 104
     - 366
     - 104
     - 4
     - 7,441
     - 0.8%
     - 424
   * - slot tag line
     -
     - none
     - none
     - 74
     - 72
     - 2
     - 3,589
     - 0.2%
     - 86
   * - **cut** (3 macros)
     -
     - 635
     - 438
     - 646
     - 438
     - 6
     - 23,422
     - 1.4%
     - 748
   * - descriptors
     -
     - 180
     - 154
     - 181
     - 154
     - 2
     - 7,812
     - 0.4%
     - 210
   * - SRAM wrappers (3 macros)
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0
   * - queue, read-back, memory port
     -
     - 455
     - 284
     - 465
     - 284
     - 4
     - 15,609
     - 1.0%
     - 539
   * - **pair unit**
     -
     - 38,069
     - 6,651
     - 37,743
     - 6,587
     - 5
     - 619,095
     - 80.8%
     - 43,710
   * - pair math
     -
     - 33,198
     - 5,380
     - 32,864
     - 5,316
     - 1
     - 525,017
     - 70.4%
     - 38,059
   * - pair math: chi-square datapath
     -
     - 20,310
     - 1,870
     - 19,977
     - 1,806
     - 0
     - 262,989
     - 42.8%
     - 23,135
   * - pair math: reciprocal
     -
     - 2,504
     - 223
     - 2,501
     - 223
     - 0
     - 32,741
     - 5.4%
     - 2,896
   * - pair math: difference line (1-12)
     -
     - 2,259
     - 1,584
     - 2,283
     - 1,584
     - 0
     - 84,376
     - 4.9%
     - 2,644
   * - pair math: tag line (1-27)
     -
     - 864
     - 864
     - 864
     - 864
     - 0
     - 42,326
     - 1.9%
     - 1,001
   * - pair math: products, zs and side lines
     -
     - 7,261
     - 839
     - 7,239
     - 839
     - 1
     - 102,585
     - 15.5%
     - 8,383
   * - sorter
     -
     - 4,447
     - 1,053
     - 4,453
     - 1,053
     - 2
     - 81,358
     - 9.5%
     - 5,157
   * - descriptor, read sequence, track i
     -
     - 424
     - 218
     - 426
     - 218
     - 2
     - 12,721
     - 0.9%
     - 493
   * - **APB registers and crossings**
     -
     - 2,280
     - 1,169
     - 2,289
     - 1,169
     - 18
     - 69,434
     - 4.9%
     - 2,651
   * - **reset synchronizers**
     -
     - 4
     - 4
     - 4
     - 4
     - 0
     - 196
     - 0.0%
     - 5
   * - **tiles** (4 macros)
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.0%
     - 0
   * - **shared by several units**
     -
     - 363
     - 0
     - 362
     - 0
     - 0
     - 3,334
     - 0.8%
     - 419
   * - **level total** (11 macros)
     - 16,000
     - 47,214
     - 11,570
     - 46,701
     - 11,242
     - 87
     - 890,422
     - 100.0%
     - 54,084

.. list-table:: What drives the top's counts
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Drivers, read from the RTL (registers as copies x stages x bits)
   * - track feeder
     - two-beat input buffer 2 x 159 (track, event number, flags), SRAM write data 144, read
       register 144, two bank entries of 21
   * - vertex feeder
     - broadcast bank 16 x 48 with its capture register 48, event queue 16 x 17, two-beat input
       buffer 2 x 63, SRAM write data 48
   * - loop control
     - pairing, slot engine and descriptor, 88 flops
   * - tile ports: broadcast and enable copies
     - 4 x 51, one copy beside each tile's pins
   * - tile ports: load copies
     - 4 x 133 after, 4 x 145 before
   * - tile ports: vertex tag lines and slot tag line
     - 4 x 18 x 4 before, one line of 18 x 4 after
   * - tile ports: result capture
     - 4 x 26
   * - cut
     - two descriptor entries of 77, capture register 148 (the bits of the cut word that the pair
       unit reads), cut fields 3 x 28 on their way to the cut memory
   * - pair math: chi-square datapath
     - the tile's datapath again: 15 two-stage multipliers, its reciprocals' included
   * - pair math: reciprocal
     - two 16 x 15 multipliers
   * - pair math: difference line
     - 12 x 132, the summed track from stage 1 to the chi-square's input at stage 12
   * - pair math: tag line
     - 27 x 32, the two tracks' ids and vertex indices beside the pair
   * - pair math: products, zs and side lines
     - twelve partial-product arrays (``nx``, ``ny``, ``qx``, ``qy`` each in two 16 x 7 or
       14 x 7 halves, ``num * y1`` in four 15 x 8 and 16 x 8 parts), ``zs`` 16 x 16, numerator
       6 x 31, valid 27 and rejected 24
   * - sorter
     - insertion list 8 x 64 with eight compares, output bank 7 x 64 and ``cand_data`` 64
   * - pair unit's own
     - track i 132, descriptor 61, read sequence
   * - APB registers and crossings
     - ten 32-bit counters with their held copy and snapshot (3 x 10 x 32), settings 3 x 48,
       ``prdata`` 32

Cells without function
----------------------

Synthesis keeps every register, the constant and the equal ones included, so that the netlist
pairs with the RTL. Registers that nothing reads are still removed: the cut's 172-bit capture
register keeps the 148 bits that the pair unit reads. A register that feeds only an unread pin of
the tile survives at the top, which sees the tile as a macro. The size table therefore lists for
review the registers loaded from a constant, the registers that reach no port or macro pin, and
the registers and clock gates that always hold the same value as another. We checked each in the
RTL and its uses, and looked along every delay line for a field carried past the stage that uses
it. The review found nothing in the tile. Three groups in the top serve no function and were
removed. The schedule, latency, word layouts and both levels' ports are unchanged, and both
benches pass. The tile's id pins now carry zero, which the tile does not read.

.. list-table:: Removed
   :header-rows: 1
   :widths: 30 40 10 20

   * - Registers
     - Why they serve no function
     - Flops
     - Saving
   * - ``vx_s1``, ``vy_s1``, ``vx_s2``, ``vy_s2`` of the pair math's chi-square
     - The pair vertex is (0, 0, ``zs``), so they load zero at every edge, and two 22-bit
       subtractions of zero follow them. ``puffin_chi2`` takes ``ON_AXIS``, set by the pair math,
       and ties these terms to zero. The tile's instance keeps the default.
     - 64
     - 251 cells, 4,523 um2, 291 planned placed cells
   * - the slot tag lines of tile ports 1 to 3, with their shift gates
     - The tiles advance together and each port's ``pipe_en_q`` is the same register of
       ``advance``, so the four lines always held the same tags. One line
       (``puffin_tag_line``) now serves every port.
     - 216, and 2 gates
     - tile ports 2,138 to 1,958 cells (208 planned placed cells), 9,932 um2 at the level
   * - the copies of the track id, ``ld_track[143:132]``, in each tile port
     - The tile does not read its id pins. They are now held low.
     - 48
     - load copies 591 to 543 cells and 2,351 um2. Placement adds a tie cell for each of the
       48 pins, so the placed count keeps about the same.

.. list-table:: Kept
   :header-rows: 1
   :widths: 35 65

   * - Candidate from the review
     - Why it stays
   * - per-tile broadcast and enable copies (``tile_bc_vertex``, ``tile_bc_valid``,
       ``tile_bc_first``, ``tile_pipe_en`` and the broadcast gates of ports 1 to 3, equal to
       port 0's)
     - Each drives its own tile's pins from beside them, at the tile's west edge (`Floorplan`_).
       One register for all tiles would drive pins along the whole 1.4 mm tile column, where the
       tile's port budgets take a register beside every input.
   * - ``fresh`` of ports 1 to 3, equal to port 0's
     - Each port samples its tile's results with the delayed enable beside it, and that sample
       gates the port's result capture into the cut queue (Puffin-DTS design review, row 16).
   * - ``count_pulse`` bits 1 and 2 of the APB registers, equal to the track feeder's
       ``port_write`` and the cut's ``stage_a_valid``
     - The counter pulses are registered beside the counters because they come from all over the
       core. Taking the feeder's and the cut's registers would put the long wires back into the
       count path.
   * - the tag line's load gate, equal to the tile ports' broadcast gates
     - Every register group with an enable has its own gate (`Clock`_), and the tag line's
       first register is not beside any one port.
   * - the reset synchronizers' stages and the APB's ``start_delay`` and ``started``, loaded from
       a constant 1
     - They are the reset release and the two-cycle start after an APB reset.
   * - the cut word's minimum chi-square [159:144] and track number [171:164], carried through
       the cut's stage A, stage B and port registers (3 x 24 flops) into the cut memory
     - They are fields of the cut word (`Word layouts`_) and are written as its format gives.
       Nothing reads them back, and the capture register leaves them out. Whether the cut word
       keeps them is left open.
   * - the pair math's difference, ``zs`` and tag lines and the side lines of both levels
     - Each field goes exactly to the stage that uses it: the difference track to the
       chi-square's input at stage 12, ``zs``, the tag and the valid and rejected bits to the
       result at stage 27, and in the tile the side bits to stage 15.

RTL freeze
==========

The RTL is frozen at commit ``5fa726d``, the last change to ``rtl/`` (the pair unit takes cut
memory words three cycles after the grant). At that commit both benches pass with 100% of lines
and branches covered, the tile has passed a whole sign-off run and the top has been routed on it.
From here an RTL change needs a reason from a report, a review or a failing test, and is recorded
in ``runs/``.

Two changes came since, each with its reason from a report. The removals of `Cells without
function`_ came from the size table's review (record ``top_12_unit_size``), and the register
copies of section `Register copies`_ from placed timing (records ``tile_07_rtl_register_copies``
and ``top_15_rtl_register_copies``). Neither changes a function: both benches pass unchanged and
both levels prove equal to the RTL.

The outline follows from the placed tile:

- The tile's core is 1,644.0 by 325.08 um (86 rows), on a die of 1,653.6 by 332.64 um. Its
  placed cells, with scan flops, clock gates and placement repair in, fill 61.85% of the core
  (record ``tile_02_placement_at_62``), and 63.6% once routed with the clock tree and fill.
- Four tiles in one column with 22.68 um channels, the macro rows, the feeder region to the west
  and the cut region to the east give a die of 2,470 by 2,060 um, 5.088 mm2, at 1.199:1 (record
  ``top_02_placement_on_tile_views``).

Floorplan
=========

The die outline is a rectangle near 1.2:1, width to height, because the experiment pays for die
area on a shared reticle. It is set at RTL freeze from the tile's outline at 62% utilization. That
utilization is the cell area of the placed tile, with scan flops, clock gates and placement repair
in and before the clock tree, over the tile's core area (Puffin-DTS design review, row 9). The
routed figure is reported beside it. Until the freeze, the floorplan is sized from the first
placement.

::

                                 clk rst_n   APB   scan
     +---------------------------------------------------------------+
     | [512x64 track]  [512x64 track]        APB, crossings  |       |
     |   read registers, routing channel (170 um)            | [cut] |
     | feeder  | tile NUM_TILES-1        |   [cut]  cut,     |       |
     | logic,  |-------------------------|   [   ]  pair     |       |
  -->| vertex  |  ...                    |   [   ]  unit,    | cand  |-->
  -->| bank    |-------------------------|          sorter   | pins  |
     |         | tile 0                  |                   | [cut] |
     |   read registers (87 um)                              |       |
     | [256x48] [512x16]                                     |       |
     +---------------------------------------------------------------+

- The tiles stand in one column with their inputs west and results east. The plain channels
  between them are at most 40 um. The column's height sets the tile's shape, about 5:1 wide, so
  that its pipeline runs west to east.
- Each tile's input copies (broadcast, load and enable registers with their two clock gates) are
  held by a placement region 100 um wide along that tile's west edge, so that only wire lies
  between them and the tile pins.
- The two 512x64 track macros lie in a row along the north edge. The vertex macro and the 512x16
  lie along the south edge in the west part, the lower vertex macro in the corner under the feeder
  region. All four have their pin edges toward the core, and a channel beside each pin edge holds
  the read registers and the buses to the feeder.
- The column is not centred between the macro rows. The north channel carries the 128 read-data
  bits of the 512x64 macros west to the tile ports and east to the cut, and their 128 write-data
  bits, so it is 170 um high, and the south channel 87 um. Centred at 126 um each, the north one
  held most of the global-route overflow (run record ``top_11_route_overflow``).
- The three cut macros are rotated to stand upright in the east region. Two stand one above the
  other against the east edge with their pins facing west and the candidate pin band between them.
  The third stands west of the cut and pair logic with its pins facing east, 63 um east of the
  tile column, so that the tiles' results and the settings compared with them pass it there. That
  gap is kept free of cells over the column's height (run record ``top_16_route_overflow_2``). No macro stands
  between another macro's pin edge and the logic it serves (Puffin-DTS design review, row 10).
- The feeder logic sits west of the tile column, next to the track and vertex pins. The cut, pair
  unit and sorter sit east of it, next to the candidate pins.
- Pins are placed by script in bands: track and vertex on the west edge, candidates on the east
  edge, and APB, scan, ``clk`` and ``rst_n`` on the north edge, east part.

Power
=====

- The tile routes on Metal1 to Metal5, with Metal1 rails and Metal4 and Metal5 straps. Its supply
  pins are its Metal5 straps.
- The top routes on Metal1 to TopMetal1, and its grid has TopMetal1 straps that also land on the
  tiles' Metal5 straps. Metal5 straps cross the upright Metal4 supply pins of the unrotated SRAMs.
  The rotated cut macros' Metal4 supply pins run east to west, parallel to Metal5, so they are
  reached from TopMetal1 straps by stacked vias (Puffin-DTS design review, row 11).
- The top's supply pins are on TopMetal1, since the chip grid above it uses TopMetal2.
  ``VDDARRAY!`` is joined to VDD.
- The top's Metal1 rails reach the TopMetal1 straps through via stacks two cuts wide, not as wide
  as the strap, so that each stack leaves the Metal2 and Metal4 tracks under the strap open to
  signal routing (run record ``top_17_route_overflow_3``).
- The static IR drop limit is 3% per rail, shared as 1% inside the tile and 2% in the top,
  because the drops of the two levels add. The top's drop is computed with the chip grid's feed
  points as sources, at the pitch stated in the integration notes.

Clock
=====

- One clock tree is built per clock and level, with a clock fanout limit of 8.
- Every register group with an enable is gated by ``puffin_clock_gate`` on ``sg13g2_slgcp_1``,
  with its scan enable on ``scan_en``. This includes the tile pipeline and the top's tag line,
  which are both gated by ``pipe_en_q``.
- Crossings use ``puffin_sync`` and resets use ``puffin_reset_sync``.
- The SRAM clocks may arrive early to give the slow read path more of the period.
- The top's tree is built with no buffer distance and a skew bound of 0.25 ns. A distance of
  160 um made it 22 levels deep with 3,166 buffers and 3.50 ns of latency. Unbounded, the tree
  builder clocked the SRAMs up to 0.9 ns early and the registers later (run record
  ``top_09_clock_tree``).
- Hold into the SRAMs' address and data pins is repaired in the flow with 50 ps more uncertainty
  than elsewhere, because sign-off's extraction reads hold there lower than the flow's.

Scan
====

There are ``S = 2 * NUM_TILES + 5`` chains. The two chains of each tile run straight to their own
scan ports. The top's core registers form four chains and its ``pclk`` registers one. Scan flops
are swapped in after the floorplan, and the chains are stitched by location after the first
global placement. No chain mixes ``clk`` and ``pclk`` registers, and no chain ends on a
synchronizer's first stage. In ``shift`` mode both clocks run at 40 ns and the reset synchronizers
are bypassed.

Register copies
===============

High-fanout registers are copied from placed timing. ``make fanout-report`` lists each level's
registers by their loads at the leaves of their buffer trees, with the placed slack at Q. The
copies are written into the RTL: each copy is a register of its own with its original's source,
clock gate and indices, named after it with ``_copy_`` and a word for its loads, and the RTL
connects each group of loads to its copy. Synthesis keeps every register under its RTL name, so
the netlist pairs with the RTL register by register and the equivalence checks need nothing
special. A netlist clone step (``flow/common/clone_registers.tcl``) also exists, but no
equivalence job related its copies to their originals (run records ``tile_06_register_clones``
and ``top_13_register_clones``), so it stays off.

.. list-table::
   :header-rows: 1

   * - level
     - register
     - loads before (worst bit)
     - loads after (original, copies)
     - slack at Q before, after (ns)
   * - tile
     - dz, ``vertex_s0[47:32]``; copies ``vertex_s0_copy_x`` for the x products and
       ``vertex_s0_copy_y`` for the y products, the original for the square
     - 125
     - 28, 55, 55
     - +1.046, +1.355
   * - tile
     - y shift-back amount ``u_chi2.shift_y_s14``; the copy shifts the low 16 bits, the original
       the saturation bits
     - 72
     - 4, 33
     - +1.244, +1.868
   * - top
     - pair unit ``zs_pipe[12]``, split by axis as dz in the tile
     - 125
     - 28, 57, 57
     - +0.995, +1.169

The copies were chosen again for release 2.0. The figures are those of release 2.0's first
routed layouts (commit ``5b13782``) against the same commit routed with the copies taken out of
the RTL, each level by the same flow and thread count, at the slow corner with the flow's
extraction (``make clone-table``, run record ``top_24_register_copies``, which gives every bit).
Each slack is the worst bit's. The routed worst slack went from +0.781 to +0.748 ns in the tile,
from ``pipe_en`` into the pipeline clock gate both times, and from +0.729 to +0.599 ns in the
top, from a reciprocal's correction product into a weighted square. No worst path passes a copy.

Without copies, dz, the y shift-back amount and ``zs_pipe[12]`` lie 0.27 to 0.46 ns above their
level's worst slack, with 72 to 125 loads on their busiest bit, and each gained on its worst bit.
The loop phase lies 1.2 ns above the top's worst with 14 loads, and its copy
(``phase_copy_broadcast``, which gave the broadcast select and the tag) lost 0.47 to 0.83 ns on
every bit, as it lost 0.15 ns on release 1.0's layouts. Release 2.0 therefore takes it out:
``bc_tag`` is ``phase`` again. The reciprocals' correction products, whose loads are bits of a
multiplier operand and could be split only by splitting the array, were left alone, as were the
pair unit's shift-back amounts (53 to 73 loads, 0.27 ns or more above the top's worst). The
tile's x shift-back amount (73 loads, 0.10 ns above the tile's worst without copies) gained
0.57 ns with a copy split like y's in a trial build, but the proof of the tile's chi-square
against release 1.1 was left undecided with it, so it is not copied.

Verification and sign-off
=========================

The specification and a reference model in SystemVerilog come before the RTL. Two self-checking
benches, one for the tile and one for the top, are written from the specification by a different
author from the RTL and compare each result with the model bit for bit. Each fault in the
Puffin-DTS design review has a test or run.

The model, ``puffin_model_pkg``, takes an event and its settings snapshot and gives the candidate
beats and the counts DISPLACED, DROPPED, PAIRS, REJECTED and CANDIDATES of that event. DISPLACED
counts only the tracks written to the cut memory (at most 32), and CANDIDATES the non-empty beats
(at most 8). Its reciprocal takes an input of 0 as 1, as the hardware does. A track without a
valid vertex gets the minimum 0xFFFF at index 0 and is not displaced, a case that cannot occur in
an event that runs a loop.

.. list-table:: Tile bench
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``+test=random``
     - random tracks, vertices and slot patterns against the model
   * - ``+test=stall``
     - random ``pipe_en`` stalls, results unchanged
   * - ``+test=latency``
     - the minimum updates 16 enabled edges after stage 0 captures the vertex
   * - ``+test=tags``
     - best vertex at positions 0, 3 and 15, and slots with every chi-square saturated
   * - ``+test=back_to_back``
     - consecutive tracks with different fields and no idle cycle
   * - ``+test=unloaded``
     - slots without a loaded track give no ``min_done``
   * - ``+test=reset``
     - reset in mid-slot, and the first slots after it

.. list-table:: Top bench
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``+test=workload``
     - back-to-back full events at full input rate. Prints ``FIGURE event_cycles N``, the mean
       cycles per event at the output, and gives the activity for power
   * - ``+test=counts``
     - track counts 0, 1, ``NUM_TILES`` - 1, 101, 255, 256 and 257, vertex counts 0, 1, 16 and 17,
       events without displaced tracks, one ``cand_last`` per event
   * - ``+test=tags``
     - vertex indices with ``pipe_en`` stalls
   * - ``+test=core_reset``
     - core reset alone in mid-traffic with the sources running on, APB access during it and in the
       first cycle after it
   * - ``+test=apb_reset``
     - APB reset alone in mid-traffic and mid-crossing, access in the first cycle after it
   * - ``+test=settings``
     - threshold writes in mid-event and back to back
   * - ``+test=pairing``
     - lost events, lost ``_last``, extra ``_first``, number wrap, the reset case of sixteen queued
       vertex events
   * - ``+test=backpressure``
     - ``cand_ready`` patterns, output unchanged
   * - ``+test=random`` (seeds 1 and 2)
     - random traffic, gaps and settings against the model, with a reset of either domain or both
       in mid-traffic
   * - ``+test=near_cut``
     - tracks whose minimum lies near the cut threshold, for four thresholds, with exact displaced
       and dropped counts
   * - ``+test=stalls``
     - ``cand_ready`` held low until both cut banks and the inputs are full, then each event's last
       beat taken a set time after its first, so that the next event's hand-outs meet the end of
       the loop's last slot. The release sweeps from early in that slot to past the event boundary,
       for last slots of 1 to ``NUM_TILES`` tracks. Prints ``FIGURE stall_cycles N`` from STALLS,
       and fails below 400 cycles or when a tile's vertex tags in the last two slots were not
       checked through a stall

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for each level. It
checks the benches on the RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at both corners with extracted parasitics and 5% OCV, port budgets,
electrical rules, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. Its
goal ``bench_event_cycles`` holds the workload run's figure to 1,442 cycles.

CI runs on every landing. It runs the sign-off's lock, design, bench, coverage and mutant checks,
and its early checks on each level's placed layout, with the scan chains stitched. It also runs the
flow through global placement with an equivalence check of that netlist against the RTL, the check
for unconnected supplies, and the floorplan target check script, which holds the placed design
and the flow settings to the floorplan and scan targets.

The project's own scripts cover what the sign-off does not measure:

- a scan shift simulation through every chain,
- a short four-state simulation in which no control output is unknown after reset,
- flat timing across the hierarchy,
- the tile latency against the model, and a table of each tile stage's worst register-to-register
  delay from the routed database at the slow corner,
- utilization, channel widths, aspect ratio, pin sides, macro orientation and routing layers.

High-fanout registers copied from placed timing are listed in section `Register copies`_ with
their fanout and slack before and after.

Release 1.1: the pair z window
==============================

Pairs whose closest-approach z lies far from the luminous region are mostly chance crossings of
unrelated tracks, and they take sorter entries from real displaced vertices. Release 1.1 adds a
z window to the candidate rule. It is the only functional change, and it is made as an ECO on
release 1.0's routed top: 1.0's RTL, constraints, synthesis script and layout scripts stay as they
are, so that ``make`` still builds 1.0's top, and the change is applied to that layout by a
script. The tile does not change and keeps its 1.0 layout, views and sign-off run.

Since release 2.0 the change is part of the sources (section `Release 2.0: area recovery`_), and
the ECO stage described here builds from tag ``v1.1`` (``d515000``) with that commit's own
``make signoff``.

Function
--------

- PAIR_Z_LIMIT at 0x014 (section `APB registers`_) is a fourth setting. A pair is a candidate when
  it is not rejected, its chi-square is below the pair threshold, and ``|zs| <= PAIR_Z_LIMIT``,
  with ``|-32768|`` taken as 32768.
- The test is on the saturated ``zs``. At a limit of 0x7FFF a pair saturated at +32767 passes and
  one saturated at -32768 does not, and any limit from 0x8000 up passes every pair. A limit of 0
  still passes pairs with ``zs`` = 0.
- At the reset value 0xFFFF every pair passes, so with the limit untouched the output is exactly
  1.0's.
- No counter changes. A pair outside the window counts in PAIRS only, and REJECTED stays the
  near-parallel count.
- A write to 0x014 waits with ``pready`` low while a settings transfer is open, and an access to
  it ends with ``pslverr`` while the core is in reset, as for the other settings. STATUS bit 1
  covers it. In 1.0 the address is unused.

Settings path
-------------

The limit travels with the other three settings, so that an event uses one set of four
throughout and never a mix of two transfers.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 38

   * - Register
     - Bits
     - Clock
     - Use
   * - ``u_apb_regs.z_limit_setting``
     - 16
     - ``pclk``
     - the APB register, reset to 0xFFFF by ``presetn``, behind its own clock gate
       ``u_z_limit_gate`` like the other settings registers
   * - ``u_apb_regs.settings_hold[63:48]``
     - 16
     - ``pclk``
     - the held word of the crossing grows from 48 to 64 bits, bits 47 to 0 unchanged
   * - ``u_apb_regs.pair_z_limit``
     - 16
     - ``clk``
     - the core's settings register, loaded with the other three and listed in the crossing
   * - ``u_cut.g_entry[b].stored_pair_z_limit``
     - 2 x 16
     - ``clk``
     - the limit of the event in each cut bank, beside the pair threshold
   * - ``u_pair_unit.pair_z_limit``
     - 16
     - ``clk``
     - the pair unit's descriptor, loaded with the pair threshold
   * - ``u_pair_unit.u_pair_math.zs_inside``
     - 1
     - ``clk``
     - the window flag of stage 27

The loop controller's descriptor outputs are wires from the core's settings register, so the
descriptor takes the limit in the same cycle as the other settings. The window test is made in
stage 27 of the pair arithmetic from ``zs`` as registered in stage 26, a 17-bit magnitude
compare against the pair unit's descriptor, and its flag is registered beside the result's valid
and rejected bits. The descriptor cannot change there, because the pair unit loads it only in
idle, which it reaches after the pipeline has drained. Nothing is added to the reciprocal or the
chi-square. The flag enters the sorter's insertion condition:

``insert_valid = result_valid && !result_rejected && result_chi2 < pair_threshold && result_inside``

``insert_valid`` is both the enable of the sorter's list clock gate and the condition of its
entry valid bits, so the change reaches both (Puffin-DTS design review, row 18).

Size
----

Synthesis of the patched copy with 1.0's script and settings gives 47,387 cells and 11,375
registers, against 46,802 cells and 11,278 registers for 1.0 (the size check allows 48,000).
The register lists differ by exactly the 97 flops above. The other 488 cells are synthesis
choosing differently elsewhere. The ECO does not take them, because it copies only the cones of
the points that changed.

ECO
---

The ECO points come from a compare of 1.0's and the patched synthesized netlists
(``make eco1-points``, ``scripts/eco_points.py``). Every register's next state, clear, preset and
clock, every clock gate's enable and test pins, every macro input and every output port is a
compare point. Each point's cone is first simulated on 4,096 random patterns at the cut points
(ports, register outputs by register name, macro outputs), the same patterns for both netlists.
A point whose patterns differ, or that one netlist lacks, is an ECO point. Every point that the
patterns pass is then proved: cones that the two netlists build alike, cell function by cell
function, are equal, and the z3 solver proves the others. A point that the solver refuses is an
ECO point. Random patterns alone miss the APB read path, because it differs only when 0x014 is
read, one address in 4,096.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ECO points
     - Count
   * - added
     - 391: the 97 registers' next state, clear, preset and clock (388) and the new clock gate's
       three pins
   * - changed
     - 29: the enable of ``u_pair_unit.u_sorter.u_list_gate`` and the next state of
       ``u_pair_unit.u_sorter.entry_valid[7:0]``, found by simulation, and ``prdata[15:0]``,
       ``pready``, ``pslverr``, ``settings_send`` and the read gate's enable in ``u_apb_regs``,
       refused by the solver
   * - removed
     - 0
   * - undecided
     - 96 partial-product registers of the multipliers in the pair arithmetic and the
       chi-square, whose RTL the patch does not touch. The solver gives up after 20 s each. They
       stay as 1.0 has them, and the equivalence of the ECO netlist with the patched RTL proves
       them
   * - equal
     - 47,896

``make eco1-patch`` (``scripts/eco_patch.py``) writes the patch of 1.0's routed netlist. For each
changed point the z3 solver first tells in which direction the point differs from 1.0 (the new
function only adds ones, only takes ones away, or both) and which product of ports and register
states holds wherever it differs: a source belongs to the product when the difference is
unsatisfiable with that source at its other value. The pin then keeps its old net, and the
product selects the new value there:

- only adds ones: old OR (product AND new'),
- only takes ones away: old AND NOT (product AND NOT new'),
- both: a multiplexer, new' where the product holds and old elsewhere,

where new' is the point's new cone with the product's sources held at their values in it,
evaluated cell by cell: a cell that the held inputs decide is left out, and the rest of the cone
is copied. The product is built of inverters and AND gates on the port buffers' outputs and the
register outputs, and a product already built for an earlier point from some of the same
literals is reused. The whole term is built on trial and kept only if it takes fewer cells than
a copy of the point's cone. Otherwise a search on the simulated patterns looks for a term of one
or two nets of the new cone to put behind an AND or OR gate on the old net; each term that the
solver refuses adds its counterexample to both netlists' patterns, up to 16 a point. A point
that neither serves has its cone copied from the patched netlist. A cone stops at register
outputs, ports and macro outputs, and at any net whose simulated patterns equal those of a
layout net, which is then reused. The solver proves each reused net equal to its layout net, and
a match that it refuses is copied in the next round. Layout cells that then drive nothing are
swept. The ECO netlist is then proved against the patched synthesis at every compare point
(``make eco1-verify``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Patch, before layout
     - Count
   * - cells added
     - 404: 97 scan flops, 1 clock gate, 1 tie cell, 305 logic cells, most of them the new
       registers' own input multiplexers
   * - layout nets reused, each proved
     - 90, after three rounds in which the solver refused 27 matches
   * - pins rewired on layout cells
     - 29, 27 of them behind one gate on their old net
   * - layout cells swept
     - 3

The sorter's clock gate enable takes one AND gate, ``insert_valid`` of 1.0 with ``zs_inside``.
``entry_valid[7:2]`` each take a multiplexer selected by the product ``valid_pipe[27] AND NOT
rejected_pipe[27] AND NOT zs_inside``. ``prdata[15:0]`` each take an OR gate with the product of
the decode of a read of 0x014, the core's reset state and the bit of ``z_limit_setting``, whose
address part is shared; ``pready``, ``pslverr``, ``settings_send`` and the read gate's enable
take the same decode with their own conditions. ``entry_valid[1:0]`` are copied, being smaller
so. The first patch, before products were used, copied the read path whole: 520 cells, with 232
of 1.0's swept.

The layout steps run in one session of the router on 1.0's routed database (``make eco1``,
``flow/eco/eco1.tcl``), with a database saved after each:

1. Patch. Fillers are removed and the patch applied.
2. Placement. Each new cell starts at the centre of its placed neighbours. Every 1.0 cell is
   locked while the new ones are legalized.
3. Scan. Each new flop enters the chain of its clock just ahead of the nearest 1.0 scan flop,
   which then shifts from it. The chain count does not change.
4. Clock. Each gated branch that gains sinks gets leaf buffers of its own leaves' size at the
   depth of the nearest leaf, so that no clock net passes the fanout limit of 8. Where the level
   above is full, a buffer is added there too. The new APB register's gate is tapped on the
   ``pclk`` net of its nearest peer gate. Each changed branch's arrivals are reported against
   1.0's registers of its clock and the port registers' window (2% of the period or 0.3 ns about
   the mean, whichever is larger) before routing.
5. Repair. Every 1.0 cell and net that the ECO does not touch is ``dont_touch``, and setup, hold,
   slew, capacitance and fanout are repaired on the rest.
6. Routing. The router's incremental global route closes the session of edits, and detailed
   routing goes on from the wires that are left.
7. Fill, then the flow's final report, DEF and GDS.

Tests
-----

The sign-off allows twelve bench runs and 1.0 uses all twelve, so the window's cases join existing
runs of the patched bench (``eco/eco1/bench.patch``). Each case is checked cycle-exact against the
patched model when its event comes out, and each must be seen.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Window cases
   * - ``+test=settings``
     - PAIR_Z_LIMIT read back (upper half 0), STATUS bit 1 after a write, a write waiting behind a
       threshold write; one event each at limits 0, 1, 0x64, 0x1234, 0x7FFF, 0x8000 and 0xFFFF
       with pairs at ``zs`` = +L and -L, at +(L + 1) and -(L + 1), and saturated at +32767 and
       -32768; at a limit of 100 a pair (chi-square 50, ``zs`` 500) outside the window behind a
       better-placed pair (80, 10) inside it; limits written while events wait at the output and
       in the middle of an input event, each event matching exactly one settings transfer. The
       probe of an unused address moves from 0x014 to 0x800
   * - ``+test=core_reset``
     - a write and a read of 0x014 during the core reset end with ``pslverr``, and so does a write
       in the first cycle after it; the events after the reset use the limit of 300
   * - ``+test=apb_reset``
     - a read of 0x014 in the first cycle after the APB reset returns 0xFFFF, with a limit of 100
       in transfer when the reset came
   * - ``+test=random`` (seeds 1 and 2)
     - a random limit in each round, from a random source of its own so that 1.0's traffic is
       unchanged; a run fails if no pair falls outside the window

``make window-mutants`` (``make eco1-mutants`` in release 1.1) applies ten mutants of the changed
logic (``tests/cases/window_mutant_*.patch``) to copies of the sources and runs the bench on each: the window dropped from the sorter's
gate or applied to the valid bits only, ``<`` in place of ``<=``, -32768 taken as passing or as
32767, the limit taken from the core's register or from the cut's hand-off port instead of the
event's descriptor, a reset value of 0x7FFF, and 0x014 left out of the wait set or the error set.

Goals
-----

The ECO's sign-off configuration bounds the change. The bounds were set from the first patch,
made from the patched synthesis before the layout steps ran (520 cells, copying the read path
whole), and are kept for the smaller patch above:

- cells added at most 640: the patch's 520, one leaf buffer for each 8 new sinks of a branch and
  one above it where the level is full (20 at most for seven branches), and one repair buffer for
  each new register (100).
- cells moved 0, because every 1.0 cell is locked.
- nets rerouted at most 1,300: twice the patch's new nets, rewired pins and new registers
  (2 x (520 + 29 + 97)), since each brings about one net of 1.0 that gains or loses a pin or that
  the router moves aside.

Release 2.0: area recovery
==========================

The experiment pays for die area on a shared reticle, and the next reticle takes a respin.
Release 2.0 keeps release 1.1's function, ports, clocks, targets and four tiles, and moves to a
die of at most 4.88 mm2, 4% below 1.0's 5.088 mm2. Every target of this specification holds as
in 1.0, with the same derates, uncertainties and hold margins into the SRAMs, full scan and clock
gating, the tile latency of 16 and the seven SRAMs. What is seen at every port, cycle by cycle,
is release 1.1's in every bench run.

Sources of release 2.0
----------------------

Release 1.1's RTL, bench and model patches are part of ``rtl/``, ``tb/`` and ``model/``, and the
top's synthesized netlist from them was release 1.1's patched synthesis byte for byte (record
``top_20_release_2_fold``). The bench and model are locked as they are. The ECO stage left the
sources; 1.0 builds from tag ``v1.0`` (``e84aa6b``) and 1.1 from tag ``v1.1`` (``d515000``).

Registers move only in the RTL. Synthesis keeps every register and does no retiming, because the
pipelines load through clock gates without a reset, and a retimed or copied register cannot be
proved against its original from power-up (records ``tile_06_register_clones`` and
``top_13_register_clones``).

Area changes
------------

Flops are 42% of the tile's cell area and 61% of the top's after layout, and they are the
pipeline that the latency, the word widths and full scan fix. The area therefore comes from the
logic between them and from what layout adds (record ``top_21_where_the_area_is``). Each change
was judged on a routed layout's slack at the slow corner (record ``top_22_area_changes``):

- Squares from half squares. A square ``a * a`` with ``a = h * 2^k + l`` is taken as
  ``h^2 * 2^2k + 2 h l * 2^k + l^2``, where the two half squares sit in one word and only one half
  product is left, about half the partial products of the general form. ``puffin_multiplier``
  builds its squares so (parameter ``SQUARE``): the distance square and the two residual squares
  of each chi-square datapath, in the tile and in the pair unit. The pair arithmetic builds its
  two slope squares in stage 2 the same way, with ``h`` = bits 13 to 7 and ``l`` = bits 6 to 0.
  Bit 1 of a square is always 0 and is not registered.
- The flow times ``scan_en`` at the core period with the whole period inside the top, where it had
  40% of the period outside as the scan ports have. No sign-off mode times ``scan_en``, and its
  shift budget is 24 ns inside a 40 ns cycle.

Synthesis effort and goal were tried at both levels and left as they were, since what they gave
cost nearly all of the estimate's margin. The flops stay: the tag and difference lines carry
fields from the cut memory's single read port to the sorter and the chi-square, and the
reciprocal's seed would need a second table to be carried as its index.

Release 1.1 and 2.0 by unit
---------------------------

.. list-table:: Synthesized, release 1.1 and 2.0 (``make size-table``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - 1.1 cells / flops
     - 1.1 area (um2)
     - 2.0 cells / flops
     - 2.0 area (um2)
   * - tile: distance products
     - 4,806 / 272
     - 57,254
     - 4,381 / 271
     - 53,313
   * - tile: residual squares
     - 2,071 / 148
     - 25,834
     - 1,239 / 148
     - 17,775
   * - tile: other units
     - 14,059 / 1,885
     - 208,359
     - 14,081 / 1,885
     - 208,246
   * - **tile**
     - **20,936 / 2,305**
     - **291,447**
     - **19,701 / 2,304**
     - **279,334**
   * - top: pair chi-square datapath
     - 20,316 / 1,806
     - 265,828
     - 19,046 / 1,805
     - 253,139
   * - top: pair products, zs and side lines
     - 7,418 / 872
     - 105,778
     - 6,634 / 868
     - 98,355
   * - top: other units
     - 19,653 / 8,697
     - 529,580
     - 19,554 / 8,697
     - 528,332
   * - **top's own logic**
     - **47,387 / 11,375**
     - **901,186**
     - **45,234 / 11,370**
     - **879,826**

After layout the tile's cells are 319,911 um2 placed (release 1.1: 332,043) and 332,124 um2 routed
(345,266), and the top's own 1,096,714 um2 placed (1,122,555) and 1,158,906 um2 routed (1,181,550).

Budgets and outline of release 2.0
----------------------------------

The outline follows 1.0's rules. The tile's core holds its placed cells at 62%: 516,624 um2,
86 rows by 3,311 sites, in a tile of 1,598.88 by 332.64 um (531,852 um2), against a cell-area
budget of 320,500 um2 placed. The top's die narrows by the tile's 54.72 um, so that the 63 um
gap west of the cut macro and the cut and pair region between the cut macros keep their widths,
and the south channel gives up 11 rows (41.58 um), so that the north channel (170 um with the
halo) and the copy regions (100 um) keep theirs. The planned die is 2,415.28 by 2,018.42 um,
4.875 mm2 and 1.197:1, with a budget of 1,100,000 um2 for the top's own cells placed, 59.6% of its
1,845,047 um2 of rows. The sign-off configurations carry the die (at most 4,880,000 um2 at the
top, 532,000 um2 for the tile) and the power (at most 168.8 mW, release 1.1's sign-off figure at
the typical corner) as goals of the release.

The first global route of this floorplan ends with overflow in the north channel
(record ``top_22_area_changes``), which the release must bring to none.

RTL freeze of release 2.0
-------------------------

The RTL of release 2.0 was frozen at commit ``fb75b21``, where both levels route with setup and
hold met: the tile at +0.697 and +0.053 ns, the top at +0.576 and +0.088 ns in the sign-off's
slack check at the slow and fast corners (record ``top_22_area_changes``). The register copies,
chosen again on those layouts, then took the loop phase's copy out (section `Register copies`_,
record ``top_24_register_copies``), which moves the freeze to commit ``068c683``.

Checks of release 2.0
---------------------

- ``make compare-1-1`` runs every locked tile and top run, with its seed, on release 1.1's RTL
  (built from ``d515000`` and its ECO patch) and on this one, records every port in every cycle
  and fails at the first difference. ``make compare-1-1-case`` shifts the pair results by one
  cycle, which the locked benches pass, and must see it fail.
- ``make unit-proofs`` proves each changed unit equal to its 1.1 version at the unit's ports, and
  runs a multiplier that the equivalence checker leaves undecided against the plain product.
- ``make saturated-zs`` runs random pairs whose ``zs`` saturates at both ends under random limits,
  in a bench file of its own beside the locked runs.
- The four-state reset simulation runs on RTL and on the synthesized netlists of both levels, and
  an access bench makes APB accesses and offers beats after the release, so that an unknown
  ``presetn`` fails (``make reset-x-cases``).
- The twelve locked runs meet the coverage and mutant bars on their own, and the window's ten
  mutants run in ``make signoff`` (``make window-mutants``).
