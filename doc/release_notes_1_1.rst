============================
Puffin-DTS release notes 1.1
============================

Release 1.1 of Puffin-DTS is commit ``d515000``: the commit whose ``make signoff`` from a clean
checkout (run record ``signoff_04_clean_checkout``) rebuilt the tile, rebuilt release 1.0's top
and checked its DEF against 1.0's byte for byte, applied the ECO, and gave SIGNOFF PASS at ``puffin_tile`` and at ``puffin_dts_eco1``. Documents
written after it name it and do not change the design. Release 1.0 stays buildable from its tag
``v1.0`` (commit ``e84aa6b``); these notes add to Puffin-DTS release notes 1.0 and do not repeat
what they say.

What 1.1 changes
================

- **Function.** One register, PAIR_Z_LIMIT at 0x014, and the z window in the candidate rule: a
  pair is a candidate when it is not rejected, its chi-square is below the event's pair threshold
  and ``|zs| <= PAIR_Z_LIMIT``. At the reset value 0xFFFF the output is release 1.0's. Puffin-DTS
  specification, section Release 1.1, and the interface document give the register and the
  settings transfer of four settings.
- **How it is built.** 1.0's RTL, constraints, synthesis script and layout scripts are unchanged
  and locked. The change is a set of patches (``eco/eco1/``) for the RTL, the model and the bench,
  applied by ``make`` to a copy under ``build/``. ``make eco1 LEVEL=puffin_dts`` synthesizes the
  patched copy with 1.0's script, compares it with 1.0's synthesized netlist at every register,
  clock-gate enable, macro input and output, writes the patch of 1.0's routed netlist, and runs
  the layout steps on 1.0's routed database: placement with every 1.0 cell locked, scan stitching,
  a clock step with leaf buffers and a branch report, repair on the touched nets, incremental
  routing, fill, the final report and GDS, and a proof of the ECO netlist against the patched
  synthesis (specification, section Release 1.1, ECO).
- **The tile** is not touched. It is rebuilt from the same sources as in 1.0 and signed off again
  in the release run.
- **The ECO's sign-off configuration** (``signoff/puffin_dts_eco1.toml``) includes the top's locked
  limits unchanged, judges the patched copy's function and the patched synthesis, keeps 1.0's
  ports, pins, pin order, outline, placement and clock tree under the frozen check with its listed
  exceptions, names the new capture register in the crossings, and bounds cells added (640),
  cells moved (0) and nets rerouted (1,300).

What was run for 1.1
====================

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff`` from a clean checkout of ``d515000``: the tile rebuilt to GDS, 1.0's top
       rebuilt and its DEF checked against the release DEF, the ECO applied
     - 22 steps passed, none failed, in 3 h 25 min; 1.0's top DEF equal to its release DEF byte
       for byte (SHA-256 ``36520836...``)
     - ``signoff_04_clean_checkout``
   * - the ECO (``make eco1``)
     - patch of 404 cells with 3 of 1.0's removed; 499 cells added, none moved, 946 nets rerouted;
       the ECO netlist equal to the patched synthesis at every compare point but the multipliers'
       undecided ones
     - ``signoff_04_clean_checkout``, ``top_19_eco1_products``
   * - the sign-off command's whole run at the tile, with ``--record``
     - SIGNOFF PASS, 27 checks passed; setup +0.587 ns at the slow corner, hold +0.056 ns at the
       fast corner, as in 1.0
     - ``signoff_04_clean_checkout``, ``runs/signoff.csv``
   * - the sign-off command's whole run at the ECO'd top (``puffin_dts_eco1``), with ``--record``
     - SIGNOFF PASS, 31 checks passed; setup +0.398 ns at the slow corner, hold +0.087 ns at the
       fast corner; the frozen check and the goals (499 of 640 cells added, 0 moved, 946 of
       1,300 nets rerouted) passed
     - ``signoff_04_clean_checkout``, ``runs/signoff.csv``
   * - the project's own checks in that run on the ECO'd top: floorplan targets, scan shift, flat
       timing, equivalence against the patched RTL, clock report, feed points, four-state reset
       simulation, the hand-off and its view check with its bad inputs; the window's ten mutants;
       and the tile's floorplan targets, scan shift, stage table and equivalence
     - all passed; flat timing +0.397 ns setup and +0.090 ns hold, 13 scan chains shift their full
       length, feed-point drop 0.95% VDD and 1.38% VSS, every window mutant caught
     - ``signoff_04_clean_checkout``
   * - the stricter copy of the kit's antenna deck on the ECO'd top's merged GDS, from a work tree
       whose DEF is the release run's
     - no marker in any of its 31 rules
     - ``signoff_04_clean_checkout``
   * - the bench at six tiles with the ``stall_room`` mutant, outside the sign-off's bench
     - the run passes without the mutant and fails with it
     - README, ``make six-tiles`` and ``make six-tiles-mutant`` in CI
   * - CI (``.ci/run``) from a clean clone with an empty HOME
     - 21 steps passed in 790 s (13.2 minutes) on ``8cc439e``, which adds only documents to
       ``d515000``, with the release run's sign-off beside it
     - README, section Status

What was not run, and what is open
==================================

- **The release bars.** The sign-off command's ``--release`` bars were not run: they require that
  nothing is pending, and ``signoff/pending`` holds release 1.0's row for the top's global-route
  overflow, which the ECO leaves as it was (4 tracks on 4 gcell edges, none short of tracks).
- **Undecided points of the ECO's own compare.** The compare that finds the ECO points, and the
  proof of the ECO netlist against the patched synthesis, leave the multipliers' partial-product
  registers undecided (92 in the release run's proof); they are not in the patch, and the
  sign-off's equivalence checks and the project's own prove them.
- **The ECO's incremental global route** left 7 gcell edges 8 tracks over the adjusted capacity,
  all with free tracks, beside release 1.0's 4 on 4; detailed routing is clean. It belongs to the
  same pending row.
- **Bench weaknesses.** No random run produces a saturated ``zs``; only the directed cases do. The
  mix case covers only a pair threshold written before a limit. The four-state reset simulation of
  the top passes with an unknown ``presetn`` (its bad case is not caught there), which predates
  1.1.
- Everything listed as open in Puffin-DTS release notes 1.0 that 1.1 does not change stays open:
  the planned size, the loop phase's copy, and the surviving control mutants
  (``current_copy_open`` and ``stage_b_valid``; ``stall_room`` is now caught by ``make
  six-tiles-mutant``, outside the sign-off's bench).
- No silicon exists; nothing here was measured on a chip.
