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

**Release 1.0 is commit `e84aa6b`, signed off at both levels.** `make signoff` from a clean
checkout of `e84aa6b` (record `signoff_03_clean_checkout`) rebuilt both levels to GDS and gave
SIGNOFF PASS at the tile and at the top, and all 18 steps of the run passed. It
took 3 h 36 min. The figures below come from that run unless the row names another record. One item
is open, the top's global-route overflow, and stands in `signoff/pending`, so the sign-off
command's release bars (`--release`) were not run. The [release notes](doc/release_notes.rst) say
what 1.0 contains, what was run for it and what was not.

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
- Three of the top's control mutants survive (`stall_room`, `current_copy_open` and
  `stage_b_valid` in the cut's room check). Record `function_01_coverage_mutants` explains each: a
  state that four tiles never reach, a register whose missing reset no port shows, and a
  one-cycle shift that the interface leaves free.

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
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on each with `--record`,
  tile first, the project's own checks, the hand-off and its view check
  (`scripts/signoff_all.sh`). `LEVELS=puffin_dts` goes on from the top when the tile's results are
  in `build/`.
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
