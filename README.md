# Puffin-DTS

Puffin-DTS is the impact-parameter and displaced-track selector of a vertex-trigger ASIC. For each
event it takes up to 256 fitted tracks and 16 primary vertices, finds each track's smallest
impact-parameter chi-square over the vertices, copies the displaced tracks aside, fits every
displaced pair to a common point and sends out the eight best pairs. It is built on IHP SG13G2 at
120.24 MHz as a hierarchical block: a logic-only tile (`puffin_tile`) hardened once and placed
four times, and a top (`puffin_dts`) with the feeders, the cut, the pair unit, the sorter, the APB
registers and seven SRAMs.

![Finished top: track SRAMs along the north edge, the tile column, the vertex and 512x16 SRAMs in the south-west, the cut SRAMs in the east](doc/images/puffin_dts.png)

The picture is the finished top of release 1.0, drawn by `make readme-image LEVEL=puffin_dts` from
the release run's layout.

## Status

**Release 1.0 is commit `e84aa6b` (tag `v1.0`), signed off at both levels.** `make signoff` from a
clean checkout of `e84aa6b` (record `signoff_03_clean_checkout`) rebuilt both levels to GDS and gave
SIGNOFF PASS at the tile and at the top, and all 18 steps of the run passed. It
took 3 h 36 min. The table below comes from that run unless the row names another record. One item
is open, the top's global-route overflow, and stands in `signoff/pending`, so the sign-off
command's release bars (`--release`) were not run. The [release notes](doc/release_notes.rst) say
what 1.0 contains, what was run for it and what was not.

**Release 1.1, the pair z window, is built but not yet signed off.** It adds PAIR_Z_LIMIT at 0x014
and the z window to the candidate rule (specification, section Release 1.1) as an ECO on 1.0's
routed top: 1.0's RTL and scripts stay as they are, the change is a patch in `eco/eco1/`, and
`make eco1 LEVEL=puffin_dts` applies it to 1.0's layout. Record `top_18_eco1_pair_z_window` has the
ECO on this tree's build: 1.0's top DEF rebuilt byte for byte, 591 cells added, 232 swept, none of
1.0's moved, setup +0.398 ns and hold +0.080 ns at sign-off, and the sign-off's checks of
`puffin_dts_eco1` run in three parts (layout, function, and LVS with levels after the tile's own
run): every check passed but the goal on nets rerouted (1,422 against 1,300). The clean
`make signoff` of 1.1, which the release needs, has not been run; the README's table stays
1.0's until it has.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 8.316 ns (120.24 MHz), 5% OCV | met at both levels in func and shift mode, slack below | `signoff_03` |
| setup slack, func, slow / fast corner | >= 0 | tile +0.587 / +1.590 ns; top +0.398 / +3.371 ns; flat +0.397 ns (slow) | `signoff_03` |
| hold slack, func, slow / fast corner | >= 0 | tile +0.212 / +0.056 ns; top +0.315 / +0.101 ns; flat +0.101 ns (fast) | `signoff_03` |
| scan shift, 40 ns, setup slow / hold fast | >= 0 | tile +10.173 / +0.056 ns; top +20.550 / +0.101 ns; 13 chains shift their full length | `signoff_03` |
| APB clock | 20 ns, asynchronous | met in the top's sign-off timing, crossings listed and checked | `signoff_03` |
| `NUM_TILES` | 4 to 6, from placed cells | 4 | specification, Size and NUM_TILES |
| placed cells | about 88,000 (first estimate); corrected plan 142,648 | 142,880: tile 22,081, top's own 54,556, without the 11 macros | `signoff_03` floorplan targets |
| die | near 1.2:1 | 2,470 x 2,060 um, 5.09 mm2, 1.199:1 | `signoff_03` |
| tile utilization | 62% placed, before the tree | 62.13% placed, 64.6% routed | `signoff_03` |
| channels between tiles | at most 40 um | 22.68 um | `signoff_03` |
| static IR drop | 1% in the tile, 2% in the top | tile 0.08%; top 0.18% at sign-off's sources, 0.95% VDD and 1.38% VSS at the chip grid's feed points | `signoff_03` |
| routing layers | tile to Metal5, top to TopMetal1 | tile Metal2 to Metal5; top Metal2 to TopMetal1, TopMetal2 unused | `signoff_03` |
| global-route overflow at the top | none | 4 tracks over the adjusted capacity on 4 edges, none short of tracks (52 on 47 before the last change); detailed routing clean | `top_17` (open) |
| throughput | at most 1,442 cycles an event | 1,020 cycles an event | top bench `+test=workload` |
| tile latency | fixed, at most 18 cycles | 16, cycle-exact against the model | tile bench `+test=latency` |
| high-fanout registers copied | from placed timing, with fanout and slack | dz and the y shift amount in the tile, the loop phase and the pair unit's zs in the top; table in the specification, section Register copies | `signoff_03` |
| top clock tree | | 1,967 buffers, 2.65 ns mean latency, 0.27 ns skew | `signoff_03` |
| power, typical corner | | 145 mW by `make power-report` on the workload's activity, 168.7 mW in the sign-off's power analysis | `signoff_03` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | tile 100%, 100%, 29 of 30, 20 of 20; top 100%, 100%, 29 of 30, 17 of 20 | `signoff_03`, `function_01` |
| CI | about 20 minutes | 13.4 minutes (802 s), 17 steps passed | trial of `658d985` |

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
clock report and the view check as the project's own checks, all passing.

Open:
- Global-route overflow at the top: not zero after four attempts (records `top_11_route_overflow`,
  `top_14_antenna_and_port_buffers`, `top_16_route_overflow_2`, `top_17_route_overflow_3`). The
  release layout ends at 4 tracks over the adjusted capacity on 4 edges, one track each and none
  short of tracks, where the hand-out bus turns down into the copy regions at tile 3's north-west
  corner and beside the west cut macro; detailed routing is clean. This is the row in
  `signoff/pending`, and the reason the release bars were not run.
- The loop phase's copy in the top gained no slack on the release layout (its worst bit lost
  0.15 ns, with over 2 ns to spare); it stays in 1.0 (specification, section Register copies).
- The size against the first estimate of about 88,000: the corrected plan of 142,648 stands.
- Three of the top's control mutants survive in the sign-off's draw (`stall_room`,
  `current_copy_open` and `stage_b_valid` in the cut's room check). Record
  `function_01_coverage_mutants` explains each. `stall_room` is now caught by `make six-tiles-mutant`,
  a run of the bench at six tiles outside the sign-off's bench, in CI.
- Release 1.1: its clean `make signoff` run, the records of that run, `runs/signoff.csv`'s
  `puffin_dts_eco1` row, the release notes 1.1 and the tag `v1.1` are still to come. The ECO's
  compare leaves 96 multiplier partial-product registers undecided by its solver; they stay as in
  1.0, and the equivalence checks of the ECO netlist prove them. The APB read path's change is
  copied whole (about 400 cells) where a term of a few gates would do, because random patterns
  do not show where it differs. Partly for that, the ECO rerouted 1,422 nets against its bound
  of 1,300, set from the patch before the layout ran; the miss stands in `signoff/pending`
  (`puffin_dts_eco1:goals:nets_rerouted`), so 1.1's sign-off would end OPEN until the patch is
  smaller.

## Using it


The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Verilator, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are listed in
[tools/](tools/README.rst).

- `make synth|floorplan|place|cts|route|finish LEVEL=puffin_tile|puffin_dts` builds a level stage
  by stage in `build/LEVEL/`. The top reads the tile's views from `make views LEVEL=puffin_tile`.
- `make size-table LEVEL=puffin_tile|puffin_dts` counts the synthesized level by unit, with the
  planned placed cells and a review of constant, unread and equal registers.
- `.ci/run` is the test command. It installs what is missing and runs `scripts/ci.sh` in three lanes
  side by side: release 1.1's patch and its patched copy's bench at 3 threads, the top's function
  checks with coverage and mutants at 8 threads, and at 4 threads
  the tile's function checks, the tile through placement with its floorplan targets, equivalence
  and early constraint checks, the four-state reset simulations, the top through placement with
  its floorplan targets, and bad inputs that must fail (floorplan settings, the size table, the
  clock report before a tree, the pin table, the clone table). A trial from a clean clone with an
  empty HOME, commit `658d985`, passed its 17 steps in 802 s (13.4 minutes); one of `e84aa6b`
  took 790 s with the release run's sign-off of the top beside it.
- `make handoff LEVEL=puffin_dts` collects what chip integration receives in `build/handoff/`, with
  a manifest, once both levels are built with `make finish views`. `make check-views LEVEL=puffin_dts`
  checks the abstract and the timing views against the layout, and `make check-views-cases` runs
  its bad inputs.
- `make clock-report LEVEL=puffin_dts` reports the routed top's `clk` tree branch by branch (each
  clock gate's registers, the ungated registers, the SRAMs and the tiles): buffers, levels and
  latency at the slow corner, with the path to the latest register. `CLOCK_REPORT_ODB`, `_SDC` and
  `_SPEF` point it at another stage; without a SPEF it estimates the wires.
- `make signoff` is release 1.1's run (`scripts/signoff_all.sh`): it rebuilds the tile and 1.0's
  top to GDS, checks the top's DEF against release 1.0's, makes the ECO, runs the sign-off command
  with `--record` on `puffin_tile` and `puffin_dts_eco1`, the project's own checks on the tile and
  on the ECO'd top, the window's mutants, the hand-off from the ECO'd top and its view check.
  `LEVELS="puffin_tile puffin_dts"` signs off 1.0's top instead; 1.0 itself builds from its tag.
- Release 1.1: `make eco1-src` applies `eco/eco1/*.patch` to a copy of the RTL, model and benches
  in `build/eco1/src`; `make eco1-synth|eco1-points|eco1-patch|eco1-layout|eco1-finish|eco1-verify
  LEVEL=puffin_dts`, or `make eco1` for all of them, synthesize it, find the ECO points, patch 1.0's
  routed top and check the result against the patched synthesis (`flow/eco/`,
  `scripts/eco_*.py`). The project's checks take `VARIANT=eco1` to run on the ECO'd top
  (`scripts/eco1_checks.sh` runs them all), and `make eco1-mutants` runs the window's own mutants
  (`tests/cases/eco1_mutant_*.patch`) through the patched bench.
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
