============================
Puffin-DTS release notes 1.0
============================

Release 1.0 of Puffin-DTS is commit ``e84aa6b``: the commit whose ``make signoff`` from a clean
checkout (run record ``signoff_03_clean_checkout``) gave SIGNOFF PASS at ``puffin_tile`` and at
``puffin_dts`` and gave the README's figures. Documents written after it name it and do not
change the design.

What 1.0 contains
=================

- The RTL of both levels, ``puffin_tile`` and ``puffin_dts`` at ``NUM_TILES`` = 4, frozen at the
  outline of the RTL freeze, with the changes since listed in Puffin-DTS specification, section
  RTL freeze: three groups of registers without function removed and the high-fanout registers
  copied (section Register copies).
- The reference model and the two self-checking benches with their runs (Puffin-DTS
  specification, section Verification and sign-off), coverage and mutants.
- The constraints of both levels (``constraints/``), for the modes ``func`` and ``shift`` and the
  flow's own, with port budgets that count from the mean clock arrival.
- The layout flow of both levels (``flow/``) on OpenROAD-flow-scripts, with the synthesis,
  layout, simulation and equivalence tools listed in ``tools/``, and the project's own checks
  (``scripts/``).
- The sign-off configuration (``signoff/``) with the locked limits, and ``signoff/pending``.
- The documents: specification, interface, integration notes, design review and these notes,
  and the run records in ``runs/``.

The hand-off views themselves (GDS, netlists, SPEF, SDC, abstracts and timing views of the top
and the tile, with a manifest) are built by ``make signoff`` or ``make handoff`` and are not
committed. The integration notes, section Views, list them.

What was run for 1.0
====================

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - ``make signoff`` from a clean checkout of ``e84aa6b``, both levels rebuilt to GDS
     - 18 steps passed, none failed, in 3 h 36 min: SIGNOFF PASS at both levels and every project check passed
     - ``signoff_03_clean_checkout``
   * - the sign-off command's whole run at the tile, with ``--record``
     - SIGNOFF PASS, 27 checks passed; setup +0.587 ns at the slow corner, hold +0.056 ns at the fast corner
     - ``signoff_03_clean_checkout``, ``runs/signoff.csv``
   * - the sign-off command's whole run at the top, with ``--record``
     - SIGNOFF PASS, 30 checks passed; setup +0.398 ns at the slow corner, hold +0.101 ns at the fast corner
     - ``signoff_03_clean_checkout``, ``runs/signoff.csv``
   * - the project's own checks in that run: floorplan targets, scan shift and equivalence at both
       levels, the tile's stage table, the top's feed points, flat timing and clock report, the
       hand-off and its view check with its bad inputs, the four-state reset simulations
     - all passed; flat timing +0.397 ns setup and +0.101 ns hold, 13 scan chains shift their full length, both levels equivalent to the RTL, feed-point drop 0.95% VDD and 1.38% VSS
     - ``signoff_03_clean_checkout``
   * - CI (``.ci/run``) from a clean clone with an empty HOME
     - 17 steps passed in 790 s (13.2 minutes) on ``e84aa6b``, with the release run's sign-off
       beside it, and in 802 s on ``658d985``, which adds only documents
     - README, section Status

What was not run, and what is open
==================================

- **The release bars.** The sign-off command's ``--release`` bars were not run at either level:
  they require that nothing is pending, and ``signoff/pending`` holds one row.
- **Global-route overflow at the top.** The target is zero; the release layout ends the top's
  global routing 4 tracks over the adjusted capacity on 4 gcell edges, one track each, none short
  of tracks, after four recorded attempts (run records ``top_11_route_overflow``,
  ``top_14_antenna_and_port_buffers``, ``top_16_route_overflow_2`` and
  ``top_17_route_overflow_3``). Detailed routing is clean. This is the pending row.
- **Planned size.** The first estimate of about 88,000 cells stands beside the corrected plan of
  the specification, section Size and NUM_TILES; the measured figure is in the README.
- **The stricter antenna deck.** The kit's antenna deck runs inside the sign-off. A stricter copy of it,
  in which a diode counts in a layer's ratio only where the layers up to that one already join it
  to the gate (run record ``top_11_route_overflow``), ran on the merged GDS of the release layout built in a work
  tree whose DEF is the release run's byte for byte, and reported no marker in any of its 31
  rules (run record ``signoff_03_clean_checkout``). It is not part of ``make signoff``.
- **The loop phase's copy.** On the release layouts the top's copy of the loop phase gained no
  slack (its worst bit lost 0.15 ns, with more than 2 ns to spare either way). A copy that does not
  gain is normally left out; this one stays in 1.0, since taking it out changes the RTL
  (Puffin-DTS specification, section Register copies).
- **Surviving mutants.** Three of the top's control mutants survive (``stall_room``,
  ``current_copy_open`` and ``stage_b_valid`` in the cut's room check). Run record
  ``function_01_coverage_mutants`` explains each: a state that four tiles never reach, a register
  whose missing reset no port shows, and a one-cycle shift that the interface leaves free.
- **What rests on an estimate** is listed in the integration notes, section What rests on an
  estimate.
- No silicon exists; nothing here was measured on a chip.
