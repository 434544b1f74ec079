# Puffin-DTS

Puffin-DTS is the impact-parameter and displaced-track selector of a vertex-trigger ASIC. For each
event it takes up to 256 fitted tracks and 16 primary vertices, finds each track's smallest
impact-parameter chi-square over the vertices, copies the displaced tracks aside, fits every
displaced pair to a common point and sends out the eight best pairs. It is built on IHP SG13G2 at
120.24 MHz as a hierarchical block: a logic-only tile (`puffin_tile`) hardened once and placed
four times, and a top (`puffin_dts`) with the feeders, the cut, the pair unit, the sorter, the APB
registers and seven SRAMs.

![Finished top: track SRAMs along the north edge, the tile column, the vertex and 512x16 SRAMs in the south-west, the cut SRAMs in the east](doc/images/puffin_dts.png)

The picture is the finished top of the clean sign-off run below, drawn by
`make readme-image LEVEL=puffin_dts`.

## Status

**Signed off at commit `b4babb2`.** `make signoff` from a clean checkout of `b4babb2` (record
`signoff_02_clean_checkout`) rebuilt both levels to GDS and gave SIGNOFF PASS at the tile and at
the top, and every project script of the run passed. The figures below come from that run unless
the row names another record.

The main line has moved on since and has no whole sign-off run of its own yet. The tile has a diode at every input (record `tile_08_input_diodes`);
the top's copy regions, cut gap and west side were reworked for routing, and hold is repaired
again after detailed routing (record `top_16_route_overflow_2`); the high-fanout registers are
copied in the RTL of both levels (records `tile_07_rtl_register_copies`,
`top_15_rtl_register_copies`). Each of these passed the sign-off checks that it touches in runs by
`--only`, and CI passed on them (17 steps, 12.6 minutes).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with 5% OCV | 8.316 ns, slack >= 0 | tile +0.509 ns, top +0.666 ns, flat +0.632 ns | `signoff_02` |
| hold at fast corner | slack >= 0 | tile +0.041 ns, top +0.051 ns, flat +0.058 ns | `signoff_02` |
| APB clock | 20 ns, asynchronous | met in the top's sign-off timing, crossings listed and checked | `signoff_02` |
| scan shift | 25 MHz (40 ns) | met in the sign-off shift mode at both levels; 13 chains shift their full length | `signoff_02` |
| tile latency | fixed, at most 18 cycles | 16, cycle-exact against the model | tile bench `+test=latency` |
| throughput | at most 1,442 cycles an event | 1,020 cycles an event | top bench `+test=workload` |
| placed cells | about 88,000 (first estimate); corrected plan 142,648 | 142,985 at NUM_TILES = 4 (tile 22,141, top's own 54,421, without the 11 macros) | `top_12`, `signoff_02` |
| tile utilization | 62% placed, before the tree | 61.85% (63.6% routed) | `signoff_02` |
| outline | near 1.2:1 | 2,470 x 2,060 um, 5.09 mm2, 1.199:1 | `signoff_02` |
| channels between tiles | at most 40 um | 22.68 um | `signoff_02` |
| static IR drop | 1% in the tile, 2% in the top | tile 0.14%; top 0.12% at sign-off's sources, 0.78% VDD and 1.50% VSS at the chip grid's feed points | `signoff_02` |
| routing layers | tile Metal1 to Metal5, top to TopMetal1 | tile Metal2 to Metal5; top to TopMetal1, TopMetal2 unused | `signoff_02` |
| global-route overflow at the top | none | 102 tracks over the adjusted capacity on 78 edges (306 before), none short of tracks; 52 on 47 edges on the main line, 21 at best | `top_11`, `top_14`, `top_16` |
| high-fanout registers copied | from placed timing, with fanout and slack | none in `b4babb2`; on the main line dz and the y shift amount in the tile, the loop phase and the pair unit's zs in the top, routed WNS +0.583 to +0.656 ns (tile) and +0.682 to +0.737 ns (top) | `tile_07`, `top_15` |
| top clock tree | | 1,876 buffers, 2.44 ns latency, 0.28 ns skew (3,166, 3.50 ns and 0.59 ns before) | `top_09`, `signoff_02` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | tile 100%, 100%, 29 of 30, 20 of 20; top 100%, 100%, 29 of 30, 17 of 20 | `signoff_02` |
| CI | about 20 minutes | 12.6 minutes, 17 steps passed | trial of `d09ec49` |

Closed: the specification, interface and review documents; the reference model; the RTL of both
levels (frozen at `5fa726d`, with three groups of registers without function removed since and
the register copies added, records `top_12_unit_size`, `tile_07_rtl_register_copies` and
`top_15_rtl_register_copies`); both benches, with a long-stall run (`+test=stalls`), coverage and
mutants in CI; the size by unit and the corrected planned size (specification, section Size and
NUM_TILES); both levels signed off by one `make signoff` from a clean checkout (`b4babb2`); the
top's floorplan reworked for routing room (records `top_11_route_overflow`,
`top_16_route_overflow_2`); the top's clock tree read by branch and rebuilt (record
`top_09_clock_tree`); the hand-off views with their own check (record `top_10_handoff_views`),
built by `make signoff`; CI in two lanes at 12.6 minutes; flat timing, scan shift, the four-state
reset simulation, the floorplan targets, the tile stage table, the clock report, the size table
and the view check as the project's own checks, all passing in the clean run.

Open:
- A `make signoff` of the main line, which carries the register copies and the routing work into a
  signed-off layout.
- Global-route overflow at the top: not zero after three attempts (records
  `top_11_route_overflow`, `top_14_antenna_and_port_buffers`, `top_16_route_overflow_2`). The main
  line ends at 52 tracks over the adjusted capacity on 47 edges, one or two tracks each and none
  short of tracks, mostly where the hand-out and broadcast buses cross between the tiles' copy
  regions; detailed routing is clean. The named next step is to clock the feeders' intake
  registers no later than the mean clock arrival, against which the input ports' hold budgets
  count, since most of the 1,400 hold buffers west of the tiles end there.
- The size against the first estimate of about 88,000: the corrected plan of 142,648 stands.
- Release 1.0 waits for the main line's `make signoff`.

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
  clock report before a tree, the pin table, the clone table). A trial from a clean clone with an empty HOME,
  commit `f4f9b7e`, passed its 16 steps in 734 s (12.2 minutes); an earlier one, with a sign-off
  run's DRC on four cores beside it, took 861 s.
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
