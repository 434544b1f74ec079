# Puffin-DTS

Puffin-DTS is the impact-parameter and displaced-track selector of a vertex-trigger ASIC. For each
event it takes up to 256 fitted tracks and 16 primary vertices, finds each track's smallest
impact-parameter chi-square over the vertices, copies the displaced tracks aside, fits every
displaced pair to a common point and sends out the eight best pairs. It is built on IHP SG13G2 at
120.24 MHz as a hierarchical block: a logic-only tile (`puffin_tile`) hardened once and placed
four times, and a top (`puffin_dts`) with the feeders, the cut, the pair unit, the sorter, the APB
registers and seven SRAMs.

![Finished top: track SRAMs along the north edge, the tile column, the vertex and 512x16 SRAMs in the south-west, the cut SRAMs in the east](doc/images/puffin_dts.png)

The picture is the finished top of release 1.1, drawn by `make readme-image LEVEL=puffin_dts
README_IMAGE_DEF=<the ECO'd top's final DEF>` from the work tree's layout, whose DEF is the release
run's byte for byte. The ECO's 499 cells are too few to show at this scale.

## Status

**Main holds release 2.0 in progress: release 1.1's function on a smaller die.** Release 1.1's
RTL, bench and model patches are now part of `rtl/`, `tb/` and `model/` (record
`top_20_release_2_fold`, whose synthesized top equals 1.1's patched synthesis byte for byte and
is proved equal to it register by register), and the ECO stage has left the sources. The
release's goal is a die of at most 4.88 mm2 (1.0's and 1.1's is 5.088 mm2) at power of at most
168.8 mW in the sign-off's analysis, with every target of the specification as in 1.0
(specification, section Release 2.0). Nothing of 2.0 is signed off yet. The table below is still
release 1.1's, from its release run (record `signoff_04_clean_checkout`), unless a row names
another record.

**Release 1.1 is commit `d515000` (tag `v1.1`)**, signed off at `puffin_tile` and
`puffin_dts_eco1`: PAIR_Z_LIMIT at 0x014 and the z window, made as an ECO on release 1.0's routed
top. **Release 1.0 is commit `e84aa6b` (tag `v1.0`)**, signed off at both levels. Each builds
from its tag with that commit's own `make signoff`, and its release notes
([1.0](doc/release_notes.rst), [1.1](doc/release_notes_1_1.rst)) stand. The global-route overflow
of 1.0's top (4 tracks on 4 edges) stayed open in both, so their release bars were not run.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 8.316 ns (120.24 MHz), 5% OCV | met at both levels in func and shift mode, slack below | `signoff_04` |
| setup slack, func, slow / fast corner | >= 0 | tile +0.587 / +1.590 ns; ECO'd top +0.398 / +3.369 ns; flat +0.397 ns (slow) | `signoff_04` |
| hold slack, func, slow / fast corner | >= 0 | tile +0.212 / +0.056 ns; ECO'd top +0.257 / +0.087 ns; flat +0.090 ns (fast) | `signoff_04` |
| scan shift, 40 ns, setup slow / hold fast | >= 0 | tile +10.173 / +0.056 ns; ECO'd top +20.543 / +0.087 ns; 13 chains shift their full length | `signoff_04` |
| APB clock | 20 ns, asynchronous | met in the top's sign-off timing, crossings listed and checked, PAIR_Z_LIMIT's capture register among them | `signoff_04` |
| ECO of release 1.1: cells added, moved, nets rerouted | at most 640, 0, 1,300 (specification, Release 1.1, Goals) | 499 (3 of 1.0's removed), 0, 946; frozen check: ports, pins, pin order, outline, placement and clock tree kept, with the listed exceptions | `signoff_04` |
| `NUM_TILES` | 4 to 6, from placed cells | 4 | specification, Size and NUM_TILES |
| placed cells | about 88,000 (first estimate); corrected plan 142,648 | 142,880 placed in 1.0: tile 22,081, top's own 54,556, without the 11 macros; the ECO'd top's own 60,403 after routing | `signoff_03`, `signoff_04` floorplan targets |
| die | near 1.2:1 | 2,470 x 2,060 um, 5.09 mm2, 1.199:1 | `signoff_04` |
| tile utilization | 62% placed, before the tree | 62.13% placed, 64.6% routed | `signoff_03`, `signoff_04` |
| channels between tiles | at most 40 um | 22.68 um | `signoff_04` |
| static IR drop | 1% in the tile, 2% in the top | tile 0.08%; ECO'd top 0.18% at sign-off's sources, 0.95% VDD and 1.38% VSS at the chip grid's feed points | `signoff_04` |
| routing layers | tile to Metal5, top to TopMetal1 | tile Metal2 to Metal5; top Metal2 to TopMetal1, TopMetal2 unused | `signoff_04` |
| global-route overflow at the top | none | 1.0: 4 tracks over the adjusted capacity on 4 edges, none short of tracks; the ECO's incremental route left 7 edges 8 tracks over, all with free tracks; detailed routing clean | `top_17`, `signoff_04` (open) |
| throughput | at most 1,442 cycles an event | 1,020 cycles an event | top bench `+test=workload` |
| tile latency | fixed, at most 18 cycles | 16, cycle-exact against the model | tile bench `+test=latency` |
| high-fanout registers copied | from placed timing, with fanout and slack | dz and the y shift amount in the tile, the loop phase and the pair unit's zs in the top; table in the specification, section Register copies | `signoff_03` |
| top clock tree | | ECO'd top: `clk` 1,978 buffers, 2.563 to 2.819 ns at the registers, 0.26 ns skew, 93 ps worst slew | `signoff_04` |
| power, typical corner | | 1.0: 145 mW by `make power-report` on the workload's activity; ECO'd top 168.8 mW in the sign-off's power analysis (1.0: 168.7) | `signoff_03`, `signoff_04` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | tile 100%, 100%, 29 of 30, 20 of 20; ECO'd top (patched copy) 100%, 100%, 29 of 30, 17 of 20; the window's 10 own mutants all caught | `signoff_04`, `function_01` |
| CI | about 20 minutes | 13.2 minutes (790 s), 21 steps passed, beside the release run's sign-off of the ECO'd top | trial of `8cc439e` |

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

Open:
- Global-route overflow at the top: not zero after four attempts (records `top_11_route_overflow`,
  `top_14_antenna_and_port_buffers`, `top_16_route_overflow_2`, `top_17_route_overflow_3`). The
  release layout ends at 4 tracks over the adjusted capacity on 4 edges, one track each and none
  short of tracks, where the hand-out bus turns down into the copy regions at tile 3's north-west
  corner and beside the west cut macro; detailed routing is clean. Release 1.1's ECO keeps that
  route and its incremental global route leaves 7 further edges 8 tracks over, all with free
  tracks, again with detailed routing clean. This is the row in `signoff/pending`, and the reason
  the release bars were not run for either release.
- The loop phase's copy in the top gained no slack on the release layout (its worst bit lost
  0.15 ns, with over 2 ns to spare); it stays in 1.0 (specification, section Register copies).
- The size against the first estimate of about 88,000: the corrected plan of 142,648 stands.
- Three of the top's control mutants survive in the sign-off's draw (`stall_room`,
  `current_copy_open` and `stage_b_valid` in the cut's room check). Record
  `function_01_coverage_mutants` explains each. `stall_room` is now caught by `make six-tiles-mutant`,
  a run of the bench at six tiles outside the sign-off's bench, in CI.
- Bench weaknesses of 1.1: no random run produces a saturated `zs`, only the directed cases do, and
  the mix case covers only a pair threshold written before a limit.
- The four-state reset simulation of the top passes with its bad case
  `tests/cases/reset_x_unknown_presetn.f` applied, so an unknown `presetn` is not caught there
  (the `rst_n` case is caught). The top's runs are on the RTL, where an unknown reset reads as
  false in an `if` statement, so an APB register whose reset stays unknown takes its next value
  as if released; the tile has a run on its synthesized netlist as well, the top has none. This
  predates 1.1 and is not yet mended.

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
  and early constraint checks, the four-state reset simulations, the six-tile run and its mutant,
  the top through placement with its floorplan targets, and bad inputs that must fail (floorplan
  settings, the size table, the clock report before a tree, the pin table, the clone table).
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
