# Puffin-DTS

Puffin-DTS is the impact-parameter and displaced-track selector of a vertex-trigger ASIC. For each
event it takes up to 256 fitted tracks and 16 primary vertices, finds each track's smallest
impact-parameter chi-square over the vertices, copies the displaced tracks aside, fits every
displaced pair to a common point and sends out the eight best pairs. It is built on IHP SG13G2 at
120.24 MHz as a hierarchical block: a logic-only tile (`puffin_tile`) hardened once and placed
four times, and a top (`puffin_dts`) with the feeders, the cut, the pair unit, the sorter, the APB
registers and seven SRAMs.

![Finished top: track SRAMs along the north edge, the tile column, the vertex and 512x16 SRAMs in the south-west, the cut SRAMs in the east](doc/images/puffin_dts.png)

The picture is release 2.0's first routed top (record `top_22_area_changes`, commit `c410a11`),
drawn by `make readme-image LEVEL=puffin_dts` from its final DEF: 2,415.28 x 2,018.42 um.

## Status

**Main holds release 2.0 in progress: release 1.1's function on a smaller die. Both levels give
SIGNOFF PASS in one `make signoff` from a clean checkout of `06454e7`, with every project script
passing (record `signoff_05_clean_checkout`). The top's global-route overflow stays open, and 2.0
has no tag or release notes yet.** Release 1.1's RTL, bench and model patches are part of `rtl/`,
`tb/` and `model/` (record `top_20_release_2_fold`), and the ECO stage has left the sources. The
squares of both chi-square datapaths and of the pair arithmetic are now built from half squares, and
the flow gives `scan_en` the whole core period (record `top_22_area_changes`). The RTL is frozen
again at `068c683`, where the register copies were chosen again (record `top_24_register_copies`).
The first 2.0 floorplan, commit `c410a11`, puts the die at 4.875 mm2 against the goal of at most
4.88 mm2 (1.0's and 1.1's is 5.088 mm2). The clean-checkout run meets both goals of the release, the
die and power at 163.98 mW against 168.8 mW, and the comparison with 1.1 finds every locked run
equal. The top's global route still ends with overflow (14 tracks on 13 edges), the open item in
`signoff/pending`, so the release bars were not run (specification, section Release 2.0).

**Release 1.1 is commit `d515000` (tag `v1.1`)**, signed off at `puffin_tile` and
`puffin_dts_eco1`: PAIR_Z_LIMIT at 0x014 and the z window, made as an ECO on release 1.0's routed
top. **Release 1.0 is commit `e84aa6b` (tag `v1.0`)**, signed off at both levels. Each builds
from its tag with that commit's own `make signoff`, and its release notes
([1.0](doc/release_notes.rst), [1.1](doc/release_notes_1_1.rst)) stand. The global-route overflow
of 1.0's top (4 tracks on 4 edges) stayed open in both, so their release bars were not run.

The 2.0 column comes from `make signoff` from a clean checkout of `06454e7` (record
`signoff_05_clean_checkout`, whose figures equal those of the trial at the RTL freeze in record
`top_25_signoff_trial`), the 1.1 column from 1.1's release run (record `signoff_04_clean_checkout`),
unless a cell names another source.

| target | specification | release 2.0, main | release 1.1 |
|---|---|---|---|
| setup slack, func, slow corner | >= 0 | tile +0.697 ns, top +0.762 ns, flat +0.781 ns (with the flow's extraction of the top) | tile +0.587 ns, ECO'd top +0.398 ns, flat +0.397 ns |
| hold slack, func, fast corner | >= 0 | tile +0.053 ns, top +0.090 ns, flat +0.108 ns (with the flow's extraction of the top) | tile +0.056 ns, ECO'd top +0.087 ns, flat +0.090 ns |
| scan shift, 40 ns | >= 0 | tile +10.202 / +0.053 ns, top +20.515 / +0.090 ns; 13 chains shift their full length (`make scan-shift`) | tile +10.173 / +0.056 ns, top +20.543 / +0.087 ns; 13 chains shift their full length |
| die | at most 4.88 mm2 (release 2.0), near 1.2:1 | 2,415.28 x 2,018.42 um, 4.875 mm2, 1.197:1 | 2,470 x 2,060 um, 5.088 mm2, 1.199:1 |
| tile utilization | 62% placed, before the tree | 61.92% (1,598.88 x 332.64 um) | 62.13% (1,653.6 x 332.64 um) |
| cell area, synthesized | | tile 279,334 um2, top's own 879,826 um2 | tile 291,447 um2, top's own 901,186 um2 (record `top_21`) |
| cell area, routed, without fill | | tile 332,124 um2, top's own 1,158,906 um2 | tile 345,266 um2, ECO'd top's own 1,186,452 um2 |
| flops | | tile 2,304, top's own 11,370 | tile 2,305, top's own 11,375 |
| power, typical corner, sign-off | at most 168.8 mW (release 2.0) | 163.98 mW; 140.49 mW by `make power-report` (1.0: 145.26) | 168.8 mW |
| global-route overflow at the top | none | 14 tracks on 13 edges at the end of global routing; best 1 on 1 in an attempt that did not land (`top_23`); open | 4 tracks on 4 edges (1.0's route; open) |
| channels between tiles | at most 40 um | 22.68 um | 22.68 um |
| static IR drop | 1% in the tile, 2% in the top | tile 0.13%; top 0.15% at sign-off's sources, 0.84% VDD and 0.93% VSS at the chip grid's feed points | tile 0.08%; top 0.18%, 1.38% at the chip grid's feed points |
| throughput | at most 1,442 cycles an event | 1,024 cycles an event between back-to-back full events. The workload's mean over its last eight events, 1,020, includes the last event's early exit (top bench `+test=workload`) | 1,024 (mean 1,020) |
| tile latency | fixed, at most 18 cycles | 16, cycle-exact against the model (tile bench) | 16 |
| ports against release 1.1 | every port in every cycle, every locked run | equal in all 19 runs (`make compare-1-1`); nine changed units proved equal to 1.1's (`make unit-proofs`), the pair arithmetic equal beside 1.1's in 132,771 cycles (`make unit-pair-math`) | |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | tile 100%, 100%, 29 of 30, 20 of 20; top 100%, 100%, 28 of 30, 17 of 20 | tile 100%, 100%, 29 of 30, 20 of 20; top 100%, 100%, 29 of 30, 17 of 20 |
| CI | about 20 minutes | 13.4 minutes (806 s), 27 steps passed, trial of `92f5702` from a clean clone with an empty HOME | 13.2 minutes (790 s) |

Closed: the specification, interface and review documents; the reference model; the RTL of both
levels (frozen at `5fa726d`, with three groups of registers without function removed since and
the register copies added, records `top_12_unit_size`, `tile_07_rtl_register_copies` and
`top_15_rtl_register_copies`); both benches, with a long-stall run (`+test=stalls`), coverage and
mutants in CI; the size by unit and the corrected planned size (specification, section Size and
NUM_TILES); the top's floorplan and supply grid reworked for routing room (records
`top_11_route_overflow`, `top_16_route_overflow_2`, `top_17_route_overflow_3`); the top's clock tree
read by branch and rebuilt (record `top_09_clock_tree`); the hand-off views with their own check
(record `top_10_handoff_views`), built by `make signoff`; both levels signed off by one
`make signoff` from a clean checkout of `e84aa6b`, with flat timing, scan shift, the four-state
reset simulation, the floorplan targets, the tile stage table, equivalence, the feed points, the
clock report and the view check as the project's own checks, all passing. Release 1.1: the pair z
window as patches to a copy of the RTL, model and bench, with its cases in the existing bench runs
and ten mutants of its own; the ECO stage on 1.0's routed top, whose patch keeps 27 of the 29
changed points on their old net behind one gate (record `top_19_eco1_products`); the ECO's
sign-off configuration with its frozen check and goals; the six-tile run that catches the
`stall_room` mutant; and the tile and the ECO'd top signed off by one `make signoff` from a clean
checkout of `d515000`, with the project's checks on the ECO'd top all passing.

Release 2.0 so far: the fold of 1.1's patches with its proof (record `top_20_release_2_fold`);
the area by unit and the layout cells by cause (record `top_21_where_the_area_is`,
`make layout-cells`); the squares from half squares and the first 2.0 floorplan, routed at both
levels with setup and hold met (record `top_22_area_changes`); the comparison with 1.1 at every
port in every cycle of the 19 locked runs (`make compare-1-1`, seen to fail on a one-cycle shift);
a run with saturated `zs` on random pairs (`make saturated-zs`); the top's four-state reset
simulation on its synthesized netlist and with an access bench, which now catches an unknown
`presetn` (`make reset-x-cases`); the window's mutants on `rtl/`; design review rows 24 to 32;
and both levels signed off by one `make signoff` from a clean checkout of `06454e7`, with the
project's checks, the hand-off views and their check all passing and `runs/signoff.csv` recorded
again (record `signoff_05_clean_checkout`).

Open:
- Global-route overflow at the top: 14 tracks on 13 edges at `068c683`, with detailed routing
  clean. The fifth attempt (rail stacks ending on Metal4 in the channels, channel blockages across
  the copy regions, a region for the pair chi-square's y branch) reached 1 track on 1 edge but
  failed the electrical check on the current RTL, so it did not land. Its scripts are not in the
  repository, and record `top_23_route_overflow_4` describes them. Release 1.0 ended at 4 on 4
  after four attempts. This is the row in `signoff/pending`.
- A new survivor in the top's draw of mutants: a partial-product bit of the tile's multiplier,
  which reaches the product only by a carry. The multiplier unit run catches it; the locked bench
  does not (record `top_25_signoff_trial`).
- Release 2.0 itself: the tag, the release notes 2.0, and the integration notes' pin, supply and
  feed-point figures for the new die (they still describe release 1.1's). The clean-checkout run
  of `06454e7` built and checked its hand-off views and recorded `runs/signoff.csv` again.
- The tile's x shift-back amount would gain 0.57 ns from a copy, but the proof of the tile's
  chi-square against 1.1 stays undecided with it, so it has none (record `top_24_register_copies`).
- The size against the first estimate of about 88,000: the corrected plan stands.
- Three of the top's control mutants survive in the sign-off's draw (`stall_room`,
  `current_copy_open` and `stage_b_valid` in the cut's room check). Record
  `function_01_coverage_mutants` explains each. `stall_room` is caught by `make six-tiles-mutant`,
  a run of the bench at six tiles outside the sign-off's bench, in CI.
- Bench weakness: the mix case of the locked bench covers only a pair threshold written before a
  limit.

## Using it


The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Verilator, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are listed in
[tools/](tools/README.rst).

- `make synth|floorplan|place|cts|route|finish LEVEL=puffin_tile|puffin_dts` builds a level stage
  by stage in `build/LEVEL/`. The top reads the tile's views from `make views LEVEL=puffin_tile`.
- `make size-table LEVEL=puffin_tile|puffin_dts` counts the synthesized level by unit, with the
  planned placed cells and a review of constant, unread and equal registers.
- `.ci/run` is the test command. It installs what is missing and runs `scripts/ci.sh` in two lanes
  side by side: the top's function checks with coverage and mutants at 8 threads, and at 4 threads
  the tile's function checks, the comparison with release 1.1, the saturated `zs` run, the unit
  proofs and the pair arithmetic beside 1.1, the six-tile run and its mutant, the tile through
  placement with its floorplan targets, equivalence and early constraint checks, the four-state
  reset simulations and their cases, the top through placement with its floorplan targets and
  early constraint checks on the placed layout with its chains stitched, and bad inputs that must
  fail (each check's case, floorplan settings, the size table, the clock report before a tree, the
  pin table, the clone table).
- `make handoff LEVEL=puffin_dts` collects what chip integration receives in `build/handoff/`, with
  a manifest, once both levels are built with `make finish views`. `make check-views LEVEL=puffin_dts`
  checks the abstract and the timing views against the layout, and `make check-views-cases` runs
  its bad inputs.
- `make clock-report LEVEL=puffin_dts` reports the routed top's `clk` tree branch by branch (each
  clock gate's registers, the ungated registers, the SRAMs and the tiles): buffers, levels and
  latency at the slow corner, with the path to the latest register. `CLOCK_REPORT_ODB`, `_SDC` and
  `_SPEF` point it at another stage; without a SPEF it estimates the wires.
- `make signoff` (`scripts/signoff_all.sh`) rebuilds both levels to GDS, runs the sign-off
  command with `--record` on `puffin_tile` and `puffin_dts`, the project's own checks on both
  levels, the window's mutants, the hand-off and its view check and the power report, and the
  sign-off's release bars when `signoff/pending` is empty.
- `make compare-1-1` runs every locked tile and top run with its seed on release 1.1's RTL (built
  from `d515000` and its ECO patch) and on this one, and fails at the first port that differs in
  any cycle; `make compare-1-1-case` must see it fail on a one-cycle shift.
- `make saturated-zs` runs random pairs that saturate `zs` at both ends under random limits, in a
  bench file of its own; `make saturated-zs-case` must see it fail on a wrong magnitude of -32768.
- `make reset-x` runs the four-state reset simulation of both levels on RTL and on the
  synthesized netlists, and `make reset-x-cases` must see each bad case fail.
- `make layout-cells LEVEL=... [LAYOUT_CELLS_STAGE=3_place]` accounts for the cells that layout
  added to the synthesized netlist, by cause and by the driver of each buffer tree.
- `make window-mutants` applies each mutant of the pair z window (`tests/cases/window_mutant_*.patch`)
  to a copy of the RTL and runs the top bench on it; every mutant must fail a run and the copy
  without one must pass.
- `make six-tiles` runs the top bench's stall run at six tiles, where the loop holds for cut room,
  and `make six-tiles-mutant` shows it catch the `stall_room` mutant.
- `make fanout-report` lists high-fanout registers with their loads and slack on the placed level,
  and `make clone-table CLONE_BEFORE=<results of a build without copies>` the RTL's register
  copies against their originals on the routed level.
- `make pin-table` prints a routed level's pins by edge and its supply straps from the final DEF,
  and `make power-report LEVEL=puffin_dts` the block's power at each corner on the workload's
  activity, after the top's sign-off run.

## Documents

- [Specification](doc/specification.rst): structure, arithmetic, floorplan, clocking and RTL freeze.
- [Interface](doc/interface.rst): what is seen at the ports and registers.
- [Integration notes](doc/integration.rst): pins, supplies and feed points, clock, budgets, views.
- [Design review](doc/design_review.rst): faults found in the plan and the test that covers each.
- [Release notes 1.0](doc/release_notes.rst): what the release contains and what was run for it.
- [Release notes 1.1](doc/release_notes_1_1.rst): the pair z window as an ECO, and what was run for it.
