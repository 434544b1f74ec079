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
     - ``NUM_TILES`` copies, ``u_tile_0`` upward
     - ``signoff/puffin_tile.toml``, ``signoff/puffin_tile.limits.toml``
   * - top
     - ``puffin_dts``
     - one
     - ``signoff/puffin_dts.toml``, ``signoff/puffin_dts.limits.toml``

The top is ``puffin_dts #(parameter int NUM_TILES = 4)`` and the tile has no parameters.
``NUM_TILES`` may be 4, 5 or 6. The RTL, the floorplan scripts and the benches take it as a
parameter. Its value is set as described in `Size and NUM_TILES`_.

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

The two clocks meet only in the two APB crossings (settings and counter snapshot) and in the
synchronized reset status. Each crossing is a request and acknowledge handshake whose data is held
stable while the request is open. See `APB registers`_.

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
- When the reset ends, the core requests the settings and starts no event until they arrive.

An APB reset alone returns the APB registers to their reset values and clears the counter copies.
The default settings are then sent to the core and apply from the next event that starts after
they arrive. The core keeps running meanwhile. A crossing cut by either reset starts again once
both sides are out of reset. ``trk_ready``, ``vtx_ready`` and ``pready`` rise no earlier than one
cycle after their synchronized reset is released, and no port accepts a transfer while the logic
behind it is in reset.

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
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the tile's two chains (``scan_out`` tied to 0 in the RTL)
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
     - ``tzx = (zz * Ctxtx) >> 12``, ``tzy = (zz * Ctyty) >> 12``, ``sx = dx * dx``,
       ``sy = dy * dy``
     - ``tzx``, ``tzy`` u16, ``sx``, ``sy`` u31
   * - 6
     - ``Vx = max(1, sat_u16(ax + tzx))``, ``Vy = max(1, sat_u16(ay + tzy))``
     - u16, at least 1
   * - 7 to 12
     - ``(rx, px) = recip(Vx)``, ``(ry, py) = recip(Vy)``
     - u16 and 4 bits each
   * - 13, 14
     - ``kx = sx * rx``, ``ky = sy * ry``
     - u47, exact
   * - 15
     - ``chi2 = sat_u16(sat_u16(kx >> (11 + px)) + sat_u16(ky >> (11 + py)))``
     - u16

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
     - input register: ``bc_valid``, ``bc_first``, ``bc_vertex`` and the track
   * - 1 to 15
     - ``puffin_chi2`` (reciprocal in stages 7 to 12)
   * - 16
     - compare and select with the minimum

The pipeline registers of stages 0 to 16 advance only at edges where ``pipe_en`` is 1, through
``puffin_clock_gate``. The tile therefore counts time in enabled edges.

Track load
   ``ld_valid`` = 1 at an edge loads ``ld_track`` into the next-track register and sets its loaded
   bit, whatever ``pipe_en`` is. When stage 0 captures a vertex with ``bc_first`` = 1, the
   next-track register and its loaded bit move into the stage-0 track register and the next-track
   loaded bit clears. If ``ld_valid`` loads a new track at the same edge, the loaded bit is set
   instead.

Side band
   ``bc_valid``, ``bc_first``, ``last`` and ``loaded`` travel down the pipeline with the vertex.
   Each track field travels to the stage that uses it, so two tracks never mix in one slot. A
   4-bit position counter is 0 at ``bc_first`` and counts the captured vertices of the slot.
   ``last`` is position 15.

Minimum (stage 16)
   Only vertices with ``loaded`` = 1 act. A first-of-slot vertex restarts ``min_chi2`` at 0xFFFF.
   The first valid vertex of a slot loads ``min_chi2`` and pulses ``min_update``, whatever its
   chi-square. A later valid vertex replaces the minimum, with a ``min_update`` pulse, only when
   its chi-square is strictly smaller. ``min_done`` is 1 for the result of the slot's last vertex.
   ``min_update``, ``min_done`` and ``min_chi2`` are stage-16 registers and hold while ``pipe_en``
   is 0.

Latency
   The vertex captured by stage 0 at enabled edge E0 updates ``min_chi2``, ``min_update`` and
   ``min_done`` at the 16th enabled edge after E0. The tile latency is therefore L = 16, counted in
   enabled cycles from the registered vertex input to the updated minimum. L is fixed, because the
   top's tagging counts it (see below). The allowed maximum is 18, which keeps two stages in hand
   for stages that placement shows to be long.

Pipeline enable and tagging
===========================

Tracks are dealt to the tiles in rounds. In each 16-cycle slot each tile holds one track and sees
all 16 vertex positions of the event, one per enabled cycle, in vertex order. Positions beyond the
event's vertex count are sent with ``bc_valid`` = 0, and ``bc_first`` marks the first cycle of
each slot. An event takes ``ceil(tracks / NUM_TILES) * 16`` enabled cycles.

The top's loop controller computes ``advance`` in each cycle. For each tile it keeps copy registers
at the tile's west edge: ``pipe_en_q <= advance``, and ``bc_*_q`` with the slot tag load the next
broadcast when ``advance`` is 1. The tile's ``pipe_en`` pin is ``pipe_en_q``, and the tile captures
``bc_*_q`` at an edge where ``pipe_en_q`` is 1.

The slot position is carried to the tile results by a tag delay line of D = L + 2 = 18 registers.
``tag[0]`` loads beside ``bc_*_q`` when ``advance`` is 1, and ``tag[1]`` to ``tag[17]`` shift at
edges where ``pipe_en_q`` is 1. They use the same registered copy that the tiles receive, so
``tag[1]`` stands beside the tile's stage 0 and ``tag[17]`` beside stage 16, and ``tag[17]``
belongs to the result on the tile pins (Puffin-DTS design review, rows 1 and 16).

A result on the tile pins is fresh in the cycle after an edge where ``pipe_en_q`` was 1. The top
samples ``min_update`` and ``min_done`` only in such a cycle, using ``pipe_en_q`` delayed by one
cycle. On a fresh ``min_update`` the tile's vertex index register takes the tag. On a fresh
``min_done`` the slot result is ``min_chi2`` with that index, and when ``min_update`` comes in the
same cycle the result takes the tag directly.

After the last slot of an event the pipeline keeps advancing until that round's results have
reached the cut. Slots sent then load no track and give no result. A running loop stalls
(``advance`` = 0) in two cases:

- The cut queue could not take the results of one more slot. The room check counts the results
  still in the tiles and the extra cycle between ``pipe_en_q`` and the sampling.
- The broadcast would reach a vertex position that the vertex copy has not yet written.

Event intake
============

Both inputs are valid/ready streams. Each has a two-beat buffer in front of its framing logic, and
its ready output is a register that falls when the buffer would be full. An event is a run of
beats from a beat with ``_first`` to a beat with ``_last``, all carrying the same ``_event``
number. An empty event is one beat with ``_first``, ``_last`` and ``_empty`` set, and carries no
data. The rules are:

- After a core reset, beats are discarded until a beat with ``_first``.
- A beat with ``_first``, or a beat with another event number, that arrives before ``_last``
  discards the open partial event and counts an input error. A new beat with ``_first`` starts a
  new event.
- Track beats beyond 256 and vertex beats beyond 16 in one event are dropped and counted as input
  errors. The event goes on with 256 tracks or 16 vertices and closes on its ``_last``.
- An event starts only when the oldest complete track event and the oldest complete vertex event
  carry the same number. Otherwise the older of the two is dropped and counted as a mismatched
  event. Event ``a`` is older than ``b`` when ``(b - a) mod 4096`` lies in [1, 2047]. At a
  distance of exactly 2048 the vertex event is dropped.

The accept numbers of one chip step by 12, since events are dealt round-robin to twelve chips.
The 12-bit compare is therefore right for events up to 170 apart, which covers the sixteen vertex
events that can be stored (Puffin-DTS design review, row 14). Worked examples are given in
Puffin-DTS interface, section Event pairing.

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
   ``bank * 256 + index``, so that event N + 1 arrives while event N is processed. A bank is freed
   when its event's descriptor has passed the cut, or at once when its event is discarded or
   dropped by the pairing. The feeder reads ``NUM_TILES`` tracks ahead of each slot and loads
   them into the tiles' next-track registers over the shared ``ld_track`` bus with one
   ``ld_valid`` per tile.

Slot schedule
   The track memory port follows a fixed order within each slot: the hand-out reads for the next
   round first, then the cut's read-backs, then writes of arriving tracks in the remaining cycles.
   ``trk_ready`` is derived from this schedule one cycle ahead. Outside a loop, cycles not taken
   by cut read-backs are free for writes.

Vertex memory
   The vertex macro holds sixteen events of 16 vertices at ``slot * 16 + index``. For each event
   the feeder copies the event's vertices into a 16 x 48 broadcast register bank with a valid bit
   per position, and broadcasts position ``c mod 16`` in cycle ``c`` of the loop. The copy may
   overlap the previous event's last slot, overwriting only positions that slot has already sent,
   and the first slot of its own event, which stalls at a position not yet copied. The copy's
   reads win over vertex writes, which wait.

Cut memory
   The three 64x64 macros are read as one 192-bit cut word and hold two cut banks of 32 entries at
   ``cut_bank * 32 + n``. Cut writes take the port ahead of pair-unit reads, which wait a cycle.

Event descriptor
================

The feeder forms a descriptor for each event at the start of its loop. It travels with the
event's results to the cut and then with the cut bank to the pair unit and the sorter, and its end
marker closes the event in each unit. An event with no tracks or no vertices runs no slot and
sends its descriptor alone, so that each event frees its banks and gives one ``cand_last``.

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
     - 0 to 256
   * - vertex count
     - 5
     - 0 to 16
   * - track bank
     - 1
     - freed when the descriptor has passed the cut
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

Settings therefore change only at event boundaries. Each unit applies the snapshot of the event it
is working on, even when the next event's loop has already started (Puffin-DTS design review,
row 7).

Cut
===

The cut takes the results of each slot at ``min_done``, under the descriptor of the event they
belong to. A loaded result with ``min_chi2`` above the event's cut threshold (strictly greater) is
displaced. The cut reads the track back from the track memory and writes it, with its minimum
chi-square, its vertex index and its track number, into the cut bank. Results of one slot are
taken in tile order, which is track order. The first 32 displaced tracks of an event are written
at ``cut_bank * 32 + n``, and further ones are dropped and counted.

When the descriptor's end marker has passed, the cut hands the pair unit a descriptor with the
displaced count ``n`` (0 to 32) and the cut bank, by valid and ready. The pair unit returns a
bank-free pulse when the pair loop of that bank has closed. The loop of a new event waits at its
start until a cut bank is free.

The pair unit reads the cut memory through a request port: ``rd_req`` with ``rd_address[5:0]``,
and ``rd_grant`` in the same cycle. No grant is given in a cycle where the cut writes. The read
data is registered beside the macro and is valid two cycles after the granted request.

Pair unit
=========

The pair unit walks all pairs ``i < j`` of the event's ``n`` displaced tracks in the order
``i = 0 .. n-2``, ``j = i+1 .. n-1``. It loads track ``i`` and then reads track ``j`` each cycle,
one pair per cycle. For each pair it finds the closest-approach z,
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
keep the reciprocal's operand legal. A pair is a candidate when it is not rejected and its
chi-square is below the event's pair threshold (strictly less). With 32 displaced tracks the loop
has 496 pairs, 32 loads and up to 32 cut write cycles, about 560 cycles. The pair loop of event
N therefore hides under the vertex loop of event N + 1.

Sorter and output
=================

The sorter keeps an 8-entry list ordered by chi-square, smallest first. Candidates are inserted
one per cycle, and on equal chi-square the earlier pair in walk order stays first. At the end of
the pair loop the list moves to the output bank, waiting while the bank is busy. The wait holds
the pair unit and its cut bank. The bank is sent as up to eight beats, best first, with
``cand_last`` on the last. An event with no candidate sends one beat with ``cand_empty`` = 1,
``cand_last`` = 1 and ``cand_data`` = 0. This includes empty events and events with fewer than two
displaced tracks. ``cand_event`` carries the descriptor's event number on each beat.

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
     - bit 0 core in reset, bit 1 settings crossing open, bit 2 snapshot open, bit 3 settings
       applied by the core since its reset
   * - 0x020
     - EVENTS
     - r
     - 0
     - descriptors formed
   * - 0x024
     - TRACKS
     - r
     - 0
     - track beats accepted into an event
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
     - cycles with ``advance`` = 0 inside a loop

The counters count in the core domain from one-bit pulses and wrap at 32 bits. The registers at
0x020 to 0x044 are ``pclk`` copies of the last snapshot. The three thresholds have the
chi-square format, and the parallel limit the format of ``den16``.

Settings crossing
   A write to 0x000, 0x004 or 0x008 starts a crossing of all three settings to ``clk``. The
   ``pclk`` side loads its held data register when it raises the request, and the ``clk`` side
   loads the core's settings register when it sees the request, then acknowledges. Both data
   registers have no asynchronous reset. A settings write that arrives while the crossing is open
   waits with ``pready`` low. The core takes the settings into the next descriptor it forms.

Snapshot crossing
   A write of 1 to CONTROL bit 0 starts the snapshot crossing in the same way. A CONTROL write
   that arrives while the snapshot is open waits with ``pready`` low. The two crossings are
   independent, and neither waits for the other. The ``clk`` side
   copies all ten counters at one edge into held registers without asynchronous reset, then
   acknowledges, and the ``pclk`` side loads its counter copies from them.

Core reset status
   The core's reset state is synchronized to ``pclk`` by ``puffin_sync`` and shown in STATUS
   bit 0. While it is set, any access to 0x000 to 0x00C or to the counters ends at once with
   ``pslverr`` = 1, reads return 0 and writes are ignored. STATUS reads always succeed.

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
   five and 688 with six, plus the cycles between loops for the vertex copy and the pipeline. The
   top bench's workload run must show at most 1,442 cycles per event at the output.

Memory port use
   For a full event with four tiles the track memory sees 256 writes, 256 hand-out reads and at
   most 32 cut read-backs, 544 of the loop's 1,024 cycles. The cut memory sees at most 32 writes and
   528 reads. The vertex memory sees 16 writes and 16 copy reads.

Area estimate
   The first estimate, which the first placement replaces, is 18,000 cells for the tile and 16,000
   for the top's logic. At about 17 um\ :sup:`2` a cell and with 2,500 scan flops, a tile is
   about 0.34 mm\ :sup:`2` of cells and 0.55 mm\ :sup:`2` at 62% utilization. Four tiles,
   0.57 mm\ :sup:`2` of SRAM, about 0.55 mm\ :sup:`2` for the top's logic, and the macro rows'
   unused length, channels and halos come to roughly 4.5 mm\ :sup:`2`, near 2.4 x 1.9 mm, with a
   tile of about 1,700 x 320 um.

Size and NUM_TILES
==================

The size target is about 88,000 placed cells in all. The tile count moves the size most, and
``NUM_TILES`` may be 4, 5 or 6. We choose it from placed cells, because clock buffers, SRAM hold
pads and repair add about 10% at placement and could move the choice by one tile:

1. The cells of each level are counted at the first synthesis.
2. Each level is placed once, and the ratio of placed to synthesized cells is measured per level.
3. ``NUM_TILES`` is set to the value whose placed total, ``NUM_TILES`` tiles plus the top's
   cells, comes nearest 88,000.

The table of synthesized and placed cells per level, with the ratios and the chosen
``NUM_TILES``, follows from the first placement.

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
     |   read registers, routing channel                     | [cut] |
     | feeder  | tile NUM_TILES-1        |[cut]  cut,        |       |
     | logic,  |-------------------------|[   ]  pair unit,  |       |
  -->| vertex  |  ...                    |[   ]  sorter      | cand  |-->
  -->| bank    |-------------------------|                   | pins  |
     |         | tile 0                  |                   | [cut] |
     |   read registers, routing channel                     |       |
     | [512x16] [256x48]                                     |       |
     +---------------------------------------------------------------+

- The tiles stand in one column with their inputs west and results east. The plain channels
  between them are at most 40 um. The column's height sets the tile's shape, about 5:1 wide, so
  that its pipeline runs west to east. The per-tile copy registers are placed at each tile's west
  edge.
- The two 512x64 track macros lie in a row along the north edge. The 512x16 and the vertex macro
  lie along the south edge in the west part. All four have their pin edges toward the core, and a
  channel beside each pin edge holds the read registers and the buses to the feeder.
- The three cut macros are rotated to stand upright in the east region. Two stand one above the
  other against the east edge with their pins facing west and the candidate pin band between them.
  The third stands west of the cut and pair logic with its pins facing east. No macro stands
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

Scan
====

There are ``S = 2 * NUM_TILES + 5`` chains. The two chains of each tile run straight to their own
scan ports. The top's core registers form four chains and its ``pclk`` registers one. Scan flops
are swapped in after the floorplan, and the chains are stitched by location after the first
global placement. No chain mixes ``clk`` and ``pclk`` registers, and no chain ends on a
synchronizer's first stage. In ``shift`` mode both clocks run at 40 ns and the reset synchronizers
are bypassed.

Verification and sign-off
=========================

The specification and a reference model in SystemVerilog come before the RTL. Two self-checking
benches, one for the tile and one for the top, are written from the specification by a different
author from the RTL and compare each result with the model bit for bit. Each fault in the
Puffin-DTS design review has a test or run.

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
   * - ``+test=random``
     - random traffic, gaps and settings against the model

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for each level. It
checks the benches on the RTL and netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at both corners with extracted parasitics and 5% OCV, port budgets,
electrical rules, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. Its
goal ``bench_event_cycles`` holds the workload run's figure to 1,442 cycles.

CI runs on every landing. It runs the sign-off's lock, design and bench checks, with mutants once
the benches pass and coverage from RTL freeze, and its early checks on each level. It also runs the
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

High-fanout registers cloned from placed timing are listed in the run records with their fanout
and slack before and after.
