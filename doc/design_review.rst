========================
Puffin-DTS design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it step by step, recomputed
its budgets, and reported only faults they could show with a failing case. Rows 1 to 13 are their
findings. Rows 14 to 17 came from a second reading of the plan, again by working cases through by
hand, and nothing was run to find them. The plan was fixed as listed, and the specification
follows the fixed plan. Each row has a test or run in the project.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The slot number passes the per-tile copy and the tile's input register before the 16
       stages. A delay of L therefore tags vertex 3 as vertex 5. When vertex 15 is the new minimum,
       ``min_update`` and ``min_done`` coincide and the next track's vertex 0 overwrites the index
       a cycle later. A minimum restarted at all ones never pulses for a track that saturates at
       every vertex, so it keeps the previous track's index.
     - serious
     - Tag delay of D = L + 2 registers, advanced by the same enables as the registers beside it.
       The first valid vertex of a slot loads the minimum with ``min_update``. Coinciding
       ``min_update`` and ``min_done`` take the delayed tag directly.
     - top ``+test=tags`` (best vertex at 0, 3 and 15, all saturated, with stalls), tile
       ``+test=tags``, tile ``+test=latency``
   * - 2
     - Idle tiles in the last round give results. With 101 tracks on four tiles, tiles 1 to 3
       rerun tracks 97 to 99 in round 25, and the cut reads words 101 to 103 left by an older
       event. 256 tracks on five tiles read words 256 to 259, in the other bank. A one-track event
       after reset runs tiles on unknown tracks.
     - serious
     - A loaded bit beside the next-track register travels down the pipeline, and ``min_done`` is
       raised only for a loaded slot.
     - top ``+test=counts`` at every allowed ``NUM_TILES``, tile ``+test=unloaded``, tile
       ``+test=reset``
   * - 3
     - The track swap and the minimum restart happen at one point of a 16-stage pipeline. When
       track B's vertex 0 enters with ``bc_first``, track A's vertices 1 to 15 are still in the
       stages. Swapping there gives them B's fields, and restarting there discards them.
     - serious
     - ``bc_first``, ``bc_valid`` and the loaded bit travel with the vertex, and each track field
       travels to the stage that uses it.
     - tile ``+test=back_to_back``, tile ``+test=random``
   * - 4
     - Events paired by count never re-align. A core reset alone in mid-traffic leaves the track
       stream at the tail of event 103 and the vertex stream at 113, and tracks of event k then
       meet vertices of k + 10 for good. A 257th track wraps into the other bank.
     - serious
     - Each beat carries the accept number. An event starts only when both heads match, and
       otherwise the older is dropped and counted. Beats beyond 256 tracks or 16 vertices are
       dropped and counted, and an event closes only on ``_last``. Rows 14 and 15 refine this.
     - top ``+test=core_reset``, top ``+test=pairing``, top ``+test=counts`` (257 tracks, 17
       vertices)
   * - 5
     - A core reset breaks the settings crossing. Settings written while ``rst_n`` is low meet a
       handshake whose far side is in reset. The APB then hangs or the held data changes. After a
       core reset the core runs on defaults while the APB reads back the programmed values.
       ``trk_ready`` is high during reset.
     - serious
     - Core-in-reset status on ``pclk``, with ``pslverr`` for accesses to the settings and
       counters while it is set. The core requests the settings after its reset and starts no
       event until they arrive. A cut handshake starts again. Ready outputs rise no earlier than
       a cycle after the synchronized reset.
     - top ``+test=core_reset``, top ``+test=apb_reset``
   * - 6
     - There is no end-of-event marker after the tiles. A 0-track event runs no slot. The cut,
       the pair unit and the sorter never see it, and no ``cand_last`` is sent. An event with no
       displaced track never frees its bank, and after two of them ``trk_ready`` stays low.
     - serious
     - An event descriptor formed when the event's first slot starts carries the settings
       snapshot and the track count, by which the cut knows that the event's results are
       complete. It stays with the cut bank and goes alone for an empty event.
     - top ``+test=counts`` (0-track, 0-vertex and no-displaced events between full ones, one
       ``cand_last`` each), top ``+test=backpressure``
   * - 7
     - Settings applied between events straddle an event. Event N's last round reaches the cut
       after loop N + 1 has started, so a new cut threshold judges part of event N, and its pair
       loop uses the new pair threshold. Two APB writes 40 ns apart overlap one crossing.
     - minor
     - Settings snapshot in the descriptor, applied per event by each unit. A write during an
       open crossing waits with ``pready`` low.
     - top ``+test=settings``
   * - 8
     - The track memory has two readers and no rule. The cut's read-backs and the next hand-out
       both want the first cycles of a slot, and the vertex copy competes with vertex writes.
     - minor
     - Fixed order within the slot (hand-out reads, cut read-backs, writes), with a two-beat buffer
       at each input so that ``trk_ready`` can be a register. The vertex copy wins over vertex
       writes.
     - top ``+test=workload`` (full-rate input during the loop, with the throughput figure), top
       ``+test=random``
   * - 9
     - The tile outline is sized before scan insertion. About 2,500 flops a tile at
       14.5 um\ :sup:`2` each for the scan swap take a 62% outline to 69% before any buffer.
     - serious
     - 62% is measured on the placed tile with scan flops, clock gates and placement repair in.
     - floorplan target check script in CI and in ``make signoff``, die outline set at RTL freeze,
       run record ``signoff_03_clean_checkout``
   * - 10
     - The cut macros do not fit as drawn. Three upright 64x64 macros stacked need 2,353 um of a
       1,900 um die, and side by side the middle one's pins face its neighbour's back.
     - serious
     - Two stand upright against the east edge facing west, with the candidate pins between
       them. The third stands west of the cut and pair logic, facing east.
     - floorplan target check script in CI (macro orientation and pin sides), first top placement,
       the channels and gap of run records ``top_11_route_overflow``,
       ``top_16_route_overflow_2`` and ``top_17_route_overflow_3``
   * - 11
     - Rotated macros get no supply connection. Their Metal4 supply pins then run east to west,
       parallel to the horizontal Metal5 straps, and no strap crosses them.
     - serious
     - The rotated macros are reached from TopMetal1 straps by stacked vias.
     - CI's check for unconnected supplies, sign-off grid and ir checks of the top's whole run
       (run record ``signoff_03_clean_checkout``)
   * - 12
     - ``NUM_TILES`` is chosen from synthesized rather than placed cells. Clock buffers, SRAM hold
       pads and repair add about 10% at placement, which can turn the choice from four tiles to
       five and add a 0.55 mm\ :sup:`2` tile.
     - serious
     - The placed-to-synthesized ratio is measured at each level before ``NUM_TILES`` is chosen.
     - the first placement's cell-count table, ``make size-table`` and the planned size by unit
       (run record ``top_12_unit_size``)
   * - 13
     - Stage and SRAM figures are wrong. The scan flop takes 0.7 ns, not 0.45 ns, leaving 6.9 ns a
       stage. SRAM hold is 1.0 to 1.4 ns at the slow corner and up to 0.65 ns at the fast one, and
       ``A_MEN`` and ``A_WEN`` have positive setup.
     - minor
     - Figures corrected. Address and data are padded, and the enables are kept short.
     - sign-off slack at the slow and fast corners in both modes, both levels' whole runs (run
       record ``signoff_03_clean_checkout``), with the hold margin into the SRAMs of run record
       ``top_11_route_overflow`` and the hold repair after routing of run record
       ``top_16_route_overflow_2``
   * - 14
     - Eight-bit event numbers wrap within the vertex lead. One chip's accept numbers step by 12,
       so an 8-bit older or newer compare is right only up to 10 events apart. After a core reset
       with the tracks of events 0 and 1 and the vertices of events 0 to 15 queued, the streams
       never match again.
     - serious
     - 12-bit event numbers compared modulo 4096, right up to 170 events apart.
     - top ``+test=pairing``
   * - 15
     - The tail of an event cut by a reset is processed as a complete event, and a lost ``_last``
       merges two events.
     - serious
     - First-beat flags ``trk_first`` and ``vtx_first``. After a reset, beats are discarded until
       a first beat. An event in which a first beat or a new event number appears before ``_last``
       is discarded and counted.
     - top ``+test=pairing``, top ``+test=core_reset``
   * - 16
     - A pipeline stall loses or duplicates tile results and gives them the wrong vertex, because
       the tiles see a registered copy of ``pipe_en`` one cycle after the top's tag line.
     - serious
     - The tag delay line and the sampling of ``min_update`` and ``min_done`` advance on the same
       registered ``pipe_en`` copy that the tiles receive. The cut queue's room check allows for
       the extra cycle.
     - top ``+test=stalls`` (552 stall cycles at four tiles in the sign-off figure
       ``bench_stall_cycles``, each with the last two slots of an event in the tiles, tags of every
       tile checked), top ``+test=tags`` with stalls, tile ``+test=stall``. With four tiles the
       loop holds only between events, so the room check is not reached by the sign-off bench.
       The same run at six tiles, on the bench top ``puffin_dts_tiles_tb``, holds 102 cycles in
       phase 15 for cut room and passes.
   * - 17
     - An asynchronous reset changes handshake data while the other domain captures it.
     - serious
     - The data registers of both crossings have no asynchronous reset and load only when a
       transfer starts. Only the handshake control is reset.
     - top ``+test=apb_reset``, top ``+test=core_reset``. The structural crossing check cannot
       see this fault.

Release 1.1
-----------

The plan's section on release 1.1, the pair z window as an ECO, was reviewed once before design
work by one reviewer who had the requirements, the plan and 1.0's documents. The reviewer worked
the snapshot timing, a limit changed under a running event, the reset value, each reset alone,
limit 0 and the compare's timing through the design and found them sound. The six findings below
are the plan's rows 14 to 19, numbered 18 to 23 here after the rows above. The plan was fixed as
listed, and the specification, section Release 1.1, follows it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - The ECO points miss a clock gate enable. The window flag must enter ``insert_valid``, which
       enables the sorter's list clock gate and sets its entry valid bits. Copying only register
       cones renews the valid bits but leaves the old enable on the gate. With a limit of 100,
       pair P1 (chi-square 80, ``zs`` 10) enters entry 0, and pair P2 (chi-square 50, ``zs``
       500) is outside, yet the gate opens and the list shifts, so the event sends P2 and loses
       P1. Copying the list flops' cones instead costs about 1,000 cells.
     - serious
     - The ECO points come from a compare of 1.0's and the patched synthesized netlists in which
       every register and every clock gate enable is a compare point. The sorter's change is one
       cone on ``insert_valid``.
     - the bench's z window cases with an out-of-window pair better than the in-window pairs of
       its event; ``make eco1-points`` lists the list gate's enable as changed; the sign-off's
       equiv and rtl checks on ``puffin_dts_eco1``; the ECO netlist against the patched
       synthesis at every compare point (``make eco1-verify``)
   * - 19
     - The new address breaks two 1.0 runs, and no run is free. ``+test=settings`` probes 0x014 as
       unmapped and expects 0, and ``+test=core_reset`` reads 0x014 during the core reset and
       expects 0 without ``pslverr``. 1.0 already has the sign-off's maximum of twelve runs.
     - serious
     - The bench patch moves those probes to an address that stays unmapped, and the window's
       cases join existing runs.
     - ``+test=settings``, ``+test=core_reset`` and ``+test=apb_reset`` on the patched copy
   * - 20
     - The ECO has no clock tree step. Gated branches grow from 48 to 64 sinks (settings hold,
       core settings), 71 to 87 (each cut bank entry) and 50 to 66 (pair descriptor). With leaves
       near 7 sinks some reach 10 or more against the fanout limit of 8, and the added load delays
       1.0's flops on them. The new register's flops take ``pwdata`` directly, so they are port
       registers, and a gate and leaf hung from a leaf net put them 0.4 to 0.6 ns late against
       the 0.4 ns window.
     - serious
     - A clock step in the ECO: leaf buffers on each grown branch, the new gate tapped at its
       peers' level, and arrivals reported against 1.0's tree and the port register window before
       routing. The clock tree is kept in the ECO's frozen check with its exceptions listed.
     - the ECO's record (sinks and arrivals of each changed branch); the sign-off's clocks and
       electrical checks on ``puffin_dts_eco1``
   * - 21
     - 0x014 lies outside the address sets of the settings. Under 1.0's rules a write to 0x014
       during the core reset ends normally, while one to 0x004 ends with ``pslverr`` and is lost.
     - minor
     - 0x014 joins the wait set and the core reset error set. The interface description and the
       specification say so.
     - ``+test=core_reset`` and ``+test=settings`` with accesses to 0x014
   * - 22
     - The saturated ``zs`` is asymmetric at a limit of 0x7FFF. A pair beyond +327.67 mm gives
       ``zs`` = 32767 and passes, and its mirror gives -32768 and fails.
     - minor
     - The rule stays on the saturated value, and the specification states the case.
     - the z window cases with both saturations at 0x7FFF, 0x8000 and 0xFFFF
   * - 23
     - The crossing list misses the new capture register. The qualified crossing names only the
       three 1.0 settings registers, so a copied list leaves the fourth unlisted and the crossings
       check fails.
     - minor
     - The ECO's sign-off configuration names ``u_apb_regs.pair_z_limit`` in the crossing.
     - the sign-off's crossings check on ``puffin_dts_eco1``


Release 2.0
-----------

The plan's section on release 2.0, area recovery on a smaller die, was reviewed once before design
work by one reviewer who had the requirements, the plan and the documents and records of 1.0 and
1.1, and who hunted across ordinary operation, limits and mode changes, and budgets. The nine
findings below are the plan's rows 20 to 28, numbered 24 to 32 here. The plan was fixed as
listed, and the specification, section Release 2.0, follows it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - The die target has no source. A die of 4.58 mm2 needs 0.508 mm2, 12.2% of the 4.17 mm2 of
       tiles and top logic. Flops are 42% of the tile's cell area and 60% of the top's and stay,
       so 12% of the whole would be 21% of the tile's other cells and 31% of the top's. The listed
       changes give 3 to 6% per level, 0.13 to 0.25 mm2, a die of 4.84 to 4.96 mm2.
     - serious
     - The target is 4.88 mm2, 4% below 1.0. Where the area is comes from the unit tables, and
       each level's budget is set from measured changes before the freeze.
     - the unit size tables of 1.1 and 2.0 side by side (specification, section Release 2.0;
       record ``top_21_where_the_area_is``); the release run's die
   * - 25
     - Changes judged on placed timing give the routed margin away. 1.0 lost 0.34 to 0.47 ns from
       placement to route (tile +1.050 placed, +0.587 routed; top +0.738, +0.398), and routed
       builds of one top spread from +0.375 to +0.671 ns. A change accepted at 1.0's placed gate of
       -0.42 ns routes near -0.8 ns.
     - serious
     - Each change is judged on a routed layout's slack at the slow corner. Where a placed figure
       must do, the gate is +0.5 ns in the tile and +0.7 ns in the top. The freeze needs both
       levels routed with setup and hold met.
     - the run record of each change, with its routed slack; the freeze's routed runs
   * - 26
     - Nothing can see a cycle shift against 1.1. The top bench checks an event's beats at
       ``cand_last``, and ``event_cycles`` is a difference of ``cand_last`` times. A pair unit
       change that adds a stage and moves the zs, tag and valid lines with it shifts every
       ``cand_valid`` and ``cand_last`` by one cycle, and all twelve runs still pass at 1,020
       cycles. Changed units meet 1.1 only in the directed cases, and no random run saturates
       ``zs``.
     - serious
     - A project script runs every locked tile and top run with the same seeds on 1.1's and 2.0's
       RTL, records every port in every cycle and fails at the first difference. Each changed unit
       is proved against its 1.1 version, or run against the plain product where the equivalence
       checker leaves it undecided. A run with saturated ``zs`` on random pairs stands beside the
       locked runs.
     - ``make compare-1-1``, seen to fail on ``tests/cases/compare_shift_cycle.patch``;
       ``make unit-proofs``; ``make saturated-zs``
   * - 27
     - Synthesis retiming cannot be proved here. Copies of the tile's dz bits, loaded through the
       ``pipe_en`` clock gate without a reset, left the equivalence checker without an answer after
       318 s (record ``tile_06_register_clones``), and the top's copy after 1,005 s (record
       ``top_13_register_clones``): a copy and its original differ from power-up to the first
       enabled edge, and again after a core reset alone. Retimed registers in the same pipelines
       would leave the equivalence check failing and break the stage and copy tables, which find
       registers by their RTL names.
     - serious
     - No synthesis retiming. Registers move only in the RTL, and synthesis keeps every register.
     - ``make equiv`` at both levels and the sign-off's equiv and rtl checks on each netlist; the
       stage table and the copy table on the release layouts
   * - 28
     - The first commit cannot pass on its own. The RTL patch under 1.0's bench fails ``settings``
       and ``core_reset`` (row 19), the locked bench and model differ from 1.0's, and the top's
       crossing list lacks the fourth setting (row 23).
     - minor
     - RTL, bench and model patches and the crossing entry land in one commit (``1a7a9f5``).
     - the sign-off's lock, design and bench checks on that commit (record
       ``top_20_release_2_fold``); CI
   * - 29
     - No overflow on a smaller die is stricter than 1.0 reached. 1.0 ended at 4 tracks on 4
       edges after four attempts, where the hand-out bus turns at tile 3 and beside the west cut
       macro.
     - minor
     - The north channel, the gap west of the cut macro and the copy regions keep 1.0's sizes,
       and a global route of the first 2.0 floorplan is read before the freeze.
     - the global-route report of the first 2.0 floorplan and of the release layout
   * - 30
     - "Power must not rise" has two baselines: the sign-off gives 168.8 mW, the project's power
       report 145 mW.
     - minor
     - The goal is the sign-off's figure, ``power_mw`` at most 168.8.
     - the release run's goals
   * - 31
     - A run in a new bench file is an extra bench, which the release bars leave out of coverage
       and mutants.
     - minor
     - The twelve locked runs meet the coverage and mutant bars on their own.
     - the release run's coverage and mutants
   * - 32
     - Two things would drop out of the checked set: the 2.0 die is not in the locked limits, and
       the window's ten mutants would leave main with the ECO stage.
     - minor
     - The project's configurations carry the die goal until the outline joins the locked limits,
       and the mutants move onto ``rtl/`` and run in ``make signoff``.
     - the release run's goals; ``make window-mutants`` in ``make signoff``
