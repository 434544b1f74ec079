====================
Puffin-DTS interface
====================

``puffin_dts`` receives the tracks and vertices of each event on two valid/ready streams, pairs
the two streams by event number, and sends up to eight candidate pairs per event on a third
stream. Thresholds, status and counters sit behind an APB register file on a separate clock. This
document gives what is seen at these ports and registers. The arithmetic that turns an event into
candidates, the word layouts and the register map are in Puffin-DTS specification, sections
Chi-square datapath, Pair unit, Word layouts and APB registers.

All stream signals are sampled and driven at rising edges of ``clk``, and all APB signals at
rising edges of ``pclk``. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120.24 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - track beat offered
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - track beat taken at an edge where both are 1
   * - ``trk_data``
     - in
     - 144
     - ``clk``
     - track word, ignored on an empty beat
   * - ``trk_event``
     - in
     - 12
     - ``clk``
     - low 12 bits of the event's accept number
   * - ``trk_first``
     - in
     - 1
     - ``clk``
     - first beat of an event
   * - ``trk_last``
     - in
     - 1
     - ``clk``
     - last beat of an event
   * - ``trk_empty``
     - in
     - 1
     - ``clk``
     - the event has no tracks (only with ``trk_first`` and ``trk_last``)
   * - ``vtx_valid``, ``vtx_ready``
     - in, out
     - 1
     - ``clk``
     - as for the track input
   * - ``vtx_data``
     - in
     - 48
     - ``clk``
     - vertex word, ignored on an empty beat
   * - ``vtx_event``
     - in
     - 12
     - ``clk``
     - low 12 bits of the event's accept number
   * - ``vtx_first``, ``vtx_last``, ``vtx_empty``
     - in
     - 1
     - ``clk``
     - as for the track input
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - candidate beat offered
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - candidate beat taken at an edge where both are 1
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - candidate word, 0 on an empty beat
   * - ``cand_event``
     - out
     - 12
     - ``clk``
     - event number, on each beat
   * - ``cand_empty``
     - out
     - 1
     - ``clk``
     - the event has no candidate
   * - ``cand_last``
     - out
     - 1
     - ``clk``
     - last beat of the event
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address. An address whose bits [1:0] are not 0 is unaligned and unused
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle where ``pready`` is 1
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error, valid in the cycle where ``pready`` is 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - S
     -
     - scan chains, ``S = 2 * NUM_TILES + 5``

Streams
=======

A beat is transferred at a rising edge of ``clk`` where ``_valid`` and ``_ready`` are both 1.
The other signals of the stream are taken at that edge. The block does not wait for ``_valid``
before raising ``_ready``, and it takes nothing at an edge where ``_valid`` is 0. A source may
raise and drop ``_valid`` as it likes.

Each input has a two-beat buffer, and ``trk_ready`` and ``vtx_ready`` are registers that are 1
while the buffer holds fewer than two beats. A beat offered while ready is 1 is therefore always
taken. The buffer gives up its head beat in each cycle in which that beat is written to memory,
discarded or dropped. Ready falls when the source keeps offering beats while the input cannot
write them: while the track memory port serves hand-out reads and read-backs (see `Vertex
loop`_), while the vertex copy reads the vertex memory, or while no track bank or vertex slot is
free for a new event.

On the output, once ``cand_valid`` is 1 it stays 1, and ``cand_data``, ``cand_event``,
``cand_empty`` and ``cand_last`` stay unchanged, until the beat is taken. A core reset is the only
exception. The beats of one event are offered in consecutive cycles, so after a beat is taken
the next one is offered in the following cycle. Between two events ``cand_valid`` is 0 for at
least one cycle. After the last beat of an event has been taken, ``cand_data``, ``cand_event``,
``cand_empty`` and ``cand_last`` keep the values of that beat.

Events on the inputs
====================

An event on either input is a run of beats from a beat with ``_first`` to a beat with ``_last``,
all with the same ``_event`` number. A one-beat event has both flags. An empty event is one beat
with ``_first``, ``_last`` and ``_empty`` all 1, and carries no data. On any other beat
``_empty`` is ignored, and the beat is taken as a data beat. The event numbers that one chip
receives step by 12, because events are dealt round-robin to twelve chips, and they wrap at 4096.

Each input judges the beat at the head of its buffer, one beat per cycle, from the beat and from
whether an event is open on that input:

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - Event open
     - Beat
     - Outcome
   * - no
     - ``_first``, ``_last`` and ``_empty``
     - an empty event, complete at once
   * - no
     - other beat with ``_first``
     - starts an event, which is complete at once if the beat has ``_last``
   * - no
     - no ``_first``
     - discarded, not counted
   * - yes
     - no ``_first``, same number
     - added to the event. ``_last`` completes it
   * - yes
     - ``_first``
     - the open event is discarded and counted as an input error. In the next cycle the beat is
       judged again with no event open, and it starts a new event
   * - yes
     - no ``_first``, other number
     - the open event is discarded and counted as an input error. In the next cycle the beat is
       judged again and discarded, and so are the beats after it until a beat with ``_first``

A beat that starts an event waits in the buffer until a track bank or vertex slot is free. After
a core reset no event is open, and beats are discarded until a beat with ``_first``. The tail of
an event cut by the reset is therefore discarded and not taken for a whole event. A lost
``_last`` costs the event that lost it and does not merge two events.

Oversize events
   Track beats beyond the 256th and vertex beats beyond the 16th of one event are dropped, and
   each dropped beat counts one input error. The event goes on with 256 tracks or 16 vertices and
   is completed by its ``_last``, even when that beat is itself dropped.

Errors on both inputs
   The input error counter takes one count per cycle. When both inputs find an error in the same
   cycle, the track input's is counted first, and the vertex input holds its beat for a cycle and
   counts its error then.

Empty events
   An event whose track or vertex event is empty is paired as usual, runs no loop and gives one
   empty candidate beat. It holds a track bank until the cut has passed it, and a cut bank until
   its empty beat has been moved to the output.

Event pairing
=============

An event starts only when the oldest complete track event and the oldest complete vertex event carry
the same number. When they differ, the older of the two is dropped and counted as a mismatched
event, and the next head is compared. Event ``a`` is older than ``b`` when ``(b - a) mod 4096`` lies
in [1, 2047]. When the two numbers are 2048 apart, the vertex event is dropped. The rule is right
while the two heads are at most 170 of this chip's events apart, so neither input may lose more than
170 events in a row. After a longer loss the pairing can drop every later event until a core reset
with both sources restarted at one event. A head that is complete waits, without being compared,
until the other input has a complete event. Dropped events give no output. The outcome depends only
on the two sequences of event numbers, not on when the events arrive.

Example 1: a lost vertex event
   Tracks arrive for events 0, 12, 24 and 36. Vertex event 24 was lost upstream, and vertices
   arrive for 0, 12 and 36. Events 0 and 12 start. The heads are then track 24 and vertex 36, and
   ``(36 - 24) mod 4096`` = 12, so track event 24 is older and is dropped. Event 36 starts.
   MISMATCHED rises by 1, and the output carries events 0, 12 and 36.

Example 2: the wrap at 4096
   Tracks arrive for 4080, 4092, 8 and 20 (4092 + 12 wraps to 8), and vertices for 4080, 8 and 20.
   After 4080 starts, the heads are track 4092 and vertex 8. ``(8 - 4092) mod 4096`` = 12, so
   track event 4092 is older and is dropped, and events 8 and 20 start.

Example 3: a lost ``_last``
   The last beat of track event 24 is lost and the next track beat is the first beat of event 36.
   The partial event 24 is discarded (one input error) and event 36 is received. The heads are
   then vertex 24 and track 36, and vertex event 24 is dropped (one mismatched event). Event 36
   starts as usual.

Example 4: a core reset with sixteen vertex events queued
   This chip's events carry the numbers 0, 12, 24 and on, and its k-th event has number 12k. At a
   core reset the block holds the tracks of its events 0 and 1 (numbers 0 and 12) and the vertices
   of its events 0 to 15 (numbers 0 to 180). The reset loses all of them. The sources run on with
   track event 2 (number 24) and vertex event 16 (number 192).

   .. list-table::
      :header-rows: 1
      :widths: 14 16 16 20 34

      * - Step
        - Track head
        - Vertex head
        - (v - t) mod 4096
        - Outcome
      * - 1
        - 24
        - 192
        - 168
        - track event 24 dropped
      * - 2
        - 36
        - 192
        - 156
        - track event 36 dropped
      * - 3 to 13
        - 48 to 168
        - 192
        - 144 to 24
        - each track event dropped
      * - 14
        - 180
        - 192
        - 12
        - track event 180 dropped
      * - 15
        - 192
        - 192
        - 0
        - event 192 starts

   Fourteen track events are dropped and MISMATCHED rises by 14. Meanwhile the vertex events from
   192 on are stored, and once sixteen are held ``vtx_ready`` stays low until the pairing takes
   the head. From event 192 on both streams are paired again. Had the reset cut an event in the
   middle, its tail would be discarded and the pairing would go on in the same way from the next
   first beats.

Candidate output
================

Each event that starts gives one ``cand_last``. Events leave in the order in which they started,
and the beats of two events do not interleave. Each beat carries the event number in
``cand_event``.

.. list-table:: Candidate word
   :header-rows: 1
   :widths: 20 80

   * - ``cand_data`` bits
     - Field
   * - [15:0]
     - pair chi-square (u16, six fraction bits)
   * - [31:16]
     - ``zs``, the pair's closest-approach z (s16, 10 um)
   * - [43:32]
     - id of track ``i``
   * - [55:44]
     - id of track ``j``
   * - [59:56]
     - vertex index of track ``i``
   * - [63:60]
     - vertex index of track ``j``

Displaced tracks
   A track is displaced when its minimum chi-square over the event's vertices is above the cut
   threshold. The first 32 displaced tracks of an event, in input order, are kept and numbered
   0 to 31. Further ones are dropped and counted. The vertex index of a kept track is the position
   (0 to 15) of the vertex that gave its minimum, the first one on a tie.

Pairs
   Each pair ``i < j`` of kept tracks is evaluated, in the order ``(0,1), (0,2) .. (0,n-1), (1,2)``
   and on. A pair is rejected as near-parallel when its ``den16`` is below
   ``max(PARALLEL_LIMIT, 1)``. A pair that is not rejected and has a chi-square below the pair
   threshold is a candidate. From release 1.1 its ``zs`` must also lie in the z window,
   ``|zs| <= PAIR_Z_LIMIT`` with ``|-32768|`` taken as 32768. The test is on the saturated
   ``zs``, so at a limit of 0x7FFF a pair at +32767 passes and one at -32768 does not. At the
   reset value 0xFFFF every pair passes. A pair outside the window is counted in PAIRS only.

Beats
   The event sends its best candidates, at most eight, as one beat each, smallest chi-square first.
   Of two candidates with equal chi-square the earlier pair goes first, also when choosing which
   eight are kept. ``cand_last`` is 1 on the last of them and ``cand_empty`` is 0 on all.

Empty beat
   An event without a candidate sends one beat with ``cand_empty`` = 1, ``cand_last`` = 1 and
   ``cand_data`` = 0. This is the case for an empty event, for an event with fewer than two kept
   tracks, and for an event whose pairs are all rejected, above the threshold or outside the z
   window.

Vertex loop
===========

The vertex loop is internal, but its timing decides when ``trk_ready`` falls, how many cycles an
event takes and what the STALLS counter counts. The tracks of an event are processed in slots of
``NUM_TILES`` tracks, each slot taking 16 cycles when the loop does not stall. A full event takes
``ceil(256 / NUM_TILES) * 16`` cycles, which is 1,024 with four tiles, 832 with five and 688 with
six. When the next event has been paired in time, its first slot follows the previous event's last
slot without a gap.

Within slot ``s`` the cycles are named by the phase ``p`` (0 to 15) of the vertex about to be
broadcast. Without stalls they are used as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - Use
   * - 0
     - the advance that starts slot ``s``, with ``bc_first``
   * - 1
     - the results of slot ``s - 2`` reach the cut, and the displaced ones enter the cut queue
   * - 2 to ``N`` + 1
     - hand-out reads of the tracks for slot ``s + 1``, one for each tile that gets a track. The
       tiles see ``ld_valid`` in phases 6 to ``N`` + 5
   * - from ``N`` + 2
     - read-backs of the displaced tracks of slot ``s - 2``, one per cycle in tile order, at most
       ``N`` of them
   * - all other cycles
     - writes of arriving track beats

``N`` is ``NUM_TILES``. Hand-out reads have priority over read-backs, and both over writes. A slot
without hand-outs, such as the last slot of the last event, starts its read-backs in phase 2.
Since at most 32 read-backs are made per event, a full event's loop leaves at least 400 cycles
for writes, enough for the 256 tracks of the next event at every tile count. The results of a
slot reach the cut two cycles after the phase-15 advance of the slot that follows it.

A slot starts only when all its hand-out reads have been issued and have reached the tile ports.
For the first slot of an event, at least one of the event's vertices must also have been copied
into the broadcast bank. The hand-outs for the first slot of the next event are issued in the
last slot of the current one when the next event is paired, its vertex copy has started, the core
holds settings and a cut bank is free.

Flush slot
   When a real slot ends and no further slot has been prepared, the loop runs a flush slot. It
   starts with ``bc_first`` = 1, sends ``bc_valid`` = 0 in all sixteen phases and loads no track,
   and it carries the results of the last real slot out of the tiles. After it the loop idles
   with ``pipe_en`` = 0 until the next real slot is ready.

Stalls
   A running loop holds (``advance`` = 0) in three cases only:

   - In phase 15 of a slot that follows a real slot, while the cut still has results of slot
     ``s - 2`` pending or a read-back in flight. With six tiles a slot costs one such cycle when
     all six results of slot ``s - 2`` are read back behind six hand-outs, and none otherwise.
   - In the first slot of an event, at a phase whose vertex has not yet been copied into the
     broadcast bank.
   - At a slot boundary after a real slot, while the next slot's hand-outs are in flight or, for
     an event's first slot, while none of its vertices has been copied.

   Each of these cycles counts one in STALLS. Idle cycles after a flush slot are not counted.

Backpressure
============

``cand_ready`` may be held low for any time. The block then goes on taking input until its
storage is full, and ``trk_ready`` and ``vtx_ready`` fall. Nothing is lost. With the settings held
constant, the beats on the output, their contents and their order are the same for any pattern
of ``cand_ready`` and of input gaps. Only the STALLS counter and the timing change.

APB accesses
============

The register file is an APB slave with ``pready`` and ``pslverr``. An access has a setup phase
(``psel`` = 1, ``penable`` = 0) and then an access phase (``psel`` = 1, ``penable`` = 1) that
ends at the first rising ``pclk`` edge with ``pready`` = 1. A write takes effect at that edge.

``pready``, ``pslverr`` and ``prdata`` are registers. The response is decided in the setup phase
and again in each wait cycle, and appears in the following cycle. An access that does not wait
therefore has ``pready`` = 1 in its first access cycle and takes two ``pclk`` cycles. ``prdata``
and ``pslverr`` are valid only in the cycle with ``pready`` = 1. ``prdata`` loads at the edge that
raises ``pready`` (0 for a write or an error) and holds otherwise, and ``pready`` and ``pslverr``
are 0 again in the cycle after the access.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Outcome
   * - settings write (0x000, 0x004, 0x008, and 0x014 from release 1.1) while STATUS bit 1 is 1
     - waits with ``pready`` low. ``pready`` rises in the cycle after the first cycle in which bit
       1 is 0. The write then ends normally, and a new transfer starts in the next cycle
   * - CONTROL write while STATUS bit 2 is 1
     - waits in the same way for bit 2, whatever the write data. With bit 0 = 1 it then requests a
       new snapshot, and with bit 0 = 0 it has no effect
   * - aligned access to 0x000 to 0x00C, 0x014 (from release 1.1) or 0x020 to 0x044 while STATUS
       bit 0 is 1
     - ends in its first access cycle with ``pslverr`` = 1. A read returns 0 and a write is
       ignored. A write that is waiting when bit 0 rises ends one cycle later in the same way
   * - any access while the APB logic is in reset or has just left it
     - ``pready`` is low, see `Resets`_
   * - STATUS read, access to an unused or unaligned address
     - ends normally without waiting, also while the core is in reset. Unused and unaligned
       addresses read 0 and ignore writes

Reads do not wait. A read of a settings register returns the value last written (or its reset
value), whether or not the transfer has delivered it. CONTROL reads 0. Writes to STATUS and to the
counters are ignored. The settings registers hold 16 bits, and ``pwdata[31:16]`` is ignored.

Registers
=========

The register map and reset values are in Puffin-DTS specification, section APB registers. STATUS
reads as follows:

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Bit
     - Name
     - Reads 1
   * - 0
     - core in reset
     - from two or three ``pclk`` edges after ``rst_n`` falls until two or three ``pclk`` edges
       after the core's synchronized reset is released, which happens at the second ``clk`` edge
       after ``rst_n`` rises
   * - 1
     - settings transfer
     - while a send is pending, the request is high or the acknowledge is still seen high. A send
       is pending from the end of a settings write and from an APB reset until the transfer
       starts. Bit 1 also rises no later than two ``pclk`` edges after bit 0, because the core
       needs the settings again when its reset ends. It falls when the handshake has completed
   * - 2
     - snapshot open
     - from the end of a CONTROL write with bit 0 = 1 until the handshake has completed, which is
       after the counter copies have changed
   * - 3
     - core holds settings
     - the core's ``settings_valid`` flag (Puffin-DTS specification, section APB registers) seen
       through the synchronizer. It falls within a cycle of bit 0 rising and rises when the first
       transfer after the core reset has been taken by the core. It does not show whether the
       latest write has arrived, which bit 1 does. An APB reset does not clear it

Bits 31 to 4 read 0.

Settings changes
================

The settings travel to the core together: CUT_THRESHOLD, PAIR_THRESHOLD and PARALLEL_LIMIT, and
from release 1.1 PAIR_Z_LIMIT as a fourth. The core takes its current settings into an
event's descriptor when the event's first slot starts (for an empty event, when its descriptor is
formed), and that event then uses them throughout: in the cut, in the pair unit and in the
sorter, also after the next event's loop has started. An event does not see a mix of the values
of two transfers.

Which event sees a new value follows from the transfer:

- An event whose first candidate beat left before the write ended uses the old values.
- An event whose last track beat and last vertex beat were taken after STATUS bit 1 read 0 again
  uses the new values, because its loop cannot start before both are complete.
- An event between these bounds may use either set. Which one depends on the relative timing of
  the two clocks and is not specified.

For example, CUT_THRESHOLD is written while event 120 is in its loop and event 132 is stored. The
results of event 120's last slot reach the cut after loop 132 has started, and they are still
judged with the old threshold. Event 132 uses the new threshold if its loop starts after the
transfer has completed, and the old one otherwise.

Two settings writes in a row are both delivered. The second waits with ``pready`` low until the
first transfer has completed, and its transfer then carries all the APB values. Events between
the two transfers may use the first set.

After a core reset no event starts until the core has received the settings, so the first events
after the reset use the APB registers' values as they stand when that transfer takes place.

A change of PAIR_Z_LIMIT (release 1.1) follows the same rules. Because each write starts its
own transfer, an event between two transfers may use a new pair threshold with the old limit, as
written in that order, but never values that were not in the registers together.

Counters and snapshot
=====================

The ten counters run in the core domain, are cleared by the core reset and wrap at 2\ :sup:`32`. A
count reaches its counter at the second ``clk`` edge after the cycle that causes it. The counters
are read through copies on ``pclk``. A write of 1 to CONTROL bit 0 requests a snapshot, and the core
then copies all ten counters at one ``clk`` edge. The copies on ``pclk`` all change at one ``pclk``
edge, before STATUS bit 2 reads 0. Until then counter reads return the previous snapshot. After an
APB reset counter reads return 0 until the first snapshot after it, and a core reset leaves the
copies as they are.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Address
     - Counter
     - Counts one for each
   * - 0x020
     - EVENTS
     - event started (descriptor formed), empty events included
   * - 0x024
     - TRACKS
     - track beat written into the track memory, up to the 256th of its event. Beats of an event
       that is later discarded as partial or dropped by the pairing are counted. Empty beats,
       dropped beats and beats discarded outside an event are not
   * - 0x028
     - DISPLACED
     - displaced track kept, at most 32 per event
   * - 0x02C
     - DROPPED
     - displaced track beyond the 32nd of its event
   * - 0x030
     - PAIRS
     - pair evaluated, rejected pairs included, ``n (n - 1) / 2`` per event
   * - 0x034
     - REJECTED
     - near-parallel pair
   * - 0x038
     - CANDIDATES
     - non-empty candidate beat taken by the output
   * - 0x03C
     - INPUT_ERRORS
     - partial event discarded and beat dropped beyond 256 tracks or 16 vertices, on either input.
       Beats discarded after a cut event until the next ``_first`` are not counted
   * - 0x040
     - MISMATCHED
     - event dropped by the pairing, on either input
   * - 0x044
     - STALLS
     - ``clk`` cycle in which a running loop held, see `Vertex loop`_

Resets
======

The core reset affects the streams and the counters. The APB reset affects the register file and
the settings that the core will apply next. Each is released through a two-flop synchronizer. The
edge counts below hold when the reset input rises clear of the clock edge, and may be one edge
later otherwise.

Core reset alone
   ``rst_n`` must stay low for at least two ``pclk`` periods (40 ns). While it is low,
   ``trk_ready``, ``vtx_ready``, ``cand_valid``, ``cand_empty`` and ``cand_last`` are 0. They fall
   asynchronously when ``rst_n`` falls, and ``cand_data`` and ``cand_event`` keep their values. An
   event being sent stops without ``cand_last``, and a beat offered at that edge is not taken. All stored events, results and candidates are lost and the
   live counters are cleared. The APB registers and the counter copies keep their values. On the
   APB, STATUS bit 0 rises two or three ``pclk`` edges after ``rst_n`` falls, and from then on
   accesses to 0x000 to 0x00C and to the counters end with ``pslverr`` as described above. An
   access that ends before bit 0 rises ends normally, and a settings write in it reaches the core
   after the reset.

After the core reset
   The core's synchronized reset is released at the second rising ``clk`` edge after ``rst_n``
   rises, and ``trk_ready`` and ``vtx_ready`` load 1 at the edge after that. They are 0 at the
   first three edges, and a beat can be taken at the fourth edge at the earliest. Beats are then
   discarded until a beat with ``_first``. The ``pclk`` side sends the settings, and no event
   starts until they have arrived. When the transfer was already open during the reset, the core
   holds the settings about three ``clk`` cycles after the synchronized release. STATUS bit
   0 falls two or three ``pclk`` edges after the synchronized release, so an access to 0x000 to
   0x00C or to a counter in the first ``pclk`` cycles after ``rst_n`` rises still ends with
   ``pslverr``. After a core reset of at least three ``pclk`` cycles, a STATUS read in that
   window returns bits 0 and 1 set and bit 3 clear.

APB reset alone
   While ``presetn`` is low, ``pready`` and ``pslverr`` are 0 and no access completes. An access in
   progress when ``presetn`` falls is abandoned, and a write in it has no effect. The settings
   registers return to their reset values, counter reads return 0, and an open snapshot request
   is dropped. The core goes on with its settings, and events in progress are not disturbed.

After the APB reset
   The APB logic's synchronized reset is released at the second rising ``pclk`` edge after
   ``presetn`` rises, and accesses wait two more edges. ``pready`` is therefore 0 at the first
   five edges, and an access presented at once ends at the sixth edge at the earliest. A read of
   CUT_THRESHOLD then returns 0x0100 and a counter read returns 0. The default settings are sent
   to the core (STATUS bit 1 reads 1 until the transfer has completed) and apply from the next
   event that starts after they arrive. A settings write made while that transfer is open waits
   for it, and its value follows.

A settings transfer cut by either reset starts again once both sides are out of reset, and a
settings write that ended without ``pslverr`` is not lost by a core reset. An APB reset before its
transfer returns it to the reset value. A snapshot cut by a core reset completes after it, and one
cut by an APB reset is dropped.

Shared resources
================

Wherever two requests can meet on one register, address or memory port, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - settings write while the settings transfer is pending or open
     - the write waits with ``pready`` low, then its transfer carries all three APB values
   * - snapshot request while the settings transfer is open
     - the two crossings are independent. The snapshot starts at once and either may close first
   * - settings write while a snapshot is open
     - ends at once and starts the settings transfer
   * - snapshot request while a snapshot is open
     - waits with ``pready`` low, then requests a new snapshot
   * - settings write that ends at the same edge as a transfer starts
     - the transfer carries the values from before the write, and a further transfer follows with
       the new value
   * - APB write in the same ``pclk`` cycle as ``rst_n`` falls, or before STATUS bit 0 rises
     - ends normally. The value is not lost by a core reset and reaches the core after it. An APB
       reset before its transfer returns it to the reset value
   * - snapshot request just before a core reset
     - STATUS bit 2 stays 1 through the reset unless the counters were copied before it. The
       snapshot holds either the counts from before the reset or, if the core had not yet copied
       them, the counts since the reset
   * - counter read while a snapshot is open
     - returns the previous snapshot until the copies change, which can be a few ``pclk`` cycles
       before STATUS bit 2 reads 0. After STATUS bit 2 reads 0 all ten reads return the new one
   * - counter increment at the copying edge
     - it falls into this snapshot or the next. Which one is not specified
   * - settings arriving at the core in the cycle an event's descriptor is formed
     - the event takes either the old or the new set, not a mix. The order is free
   * - vertex copy reads against vertex writes (vertex memory port)
     - the copy wins and the write waits, and ``vtx_ready`` may fall while the copy runs. The
       copy reads a complete event while the writes go to another one, which leaves the data
       unaffected
   * - cut writes against pair-unit reads (cut memory port)
     - the cut write wins and the pair unit repeats its request in the next cycle. They use
       different cut banks, and results are unchanged
   * - hand-out reads, cut read-backs and track writes (track memory port)
     - hand-out reads first, then read-backs, then writes, as in `Vertex loop`_. Writes go to the
       free bank and do not change results. ``trk_ready`` may fall while the reads take the port
   * - results of several tiles at one edge
     - taken into the cut in tile order, which is input order
   * - input errors on both inputs in one cycle
     - each counts one. The track input's is counted first, and the vertex input's a cycle later
   * - core reset at an edge where a beat is offered
     - no beat is taken while ``rst_n`` is low, because the ready outputs are 0
