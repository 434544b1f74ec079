# Puffin-DTS

Puffin-DTS is the impact-parameter and displaced-track selector of a vertex-trigger ASIC. For each
event it takes up to 256 fitted tracks and 16 primary vertices, finds each track's smallest
impact-parameter chi-square over the vertices, copies the displaced tracks aside, fits every
displaced pair to a common point and sends out the eight best pairs. It is built on IHP SG13G2 at
120.24 MHz as a hierarchical block: a logic-only tile (`puffin_tile`) hardened once and placed
four times, and a top (`puffin_dts`) with the feeders, the cut, the pair unit, the sorter, the APB
registers and seven SRAMs.

![Placed top: track SRAMs along the north edge, the tile column, the cut SRAMs in the east](doc/images/puffin_dts_placed.png)

The picture is the placed top of run record `top_02_placement_on_tile_views`, drawn by
`make readme-image LEVEL=puffin_dts`.

## Status

**Not signed off.** The tile has passed every sign-off check but the run record, and the top has
been placed but not yet routed. The figures below come from commit `267d7bc` and the runs named in
each row. See [runs/](runs/README.rst) for the run records and `signoff/pending` for every open
item with its figure.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.316 ns, slack >= 0 | tile +0.509 ns (routed, extracted); top +0.738 ns (placed) | tile sign-off run; `top_02` |
| hold at fast corner | slack >= 0 | tile +0.041 ns; top -0.290 ns before the clock tree | tile sign-off run; `top_02` |
| APB clock | 20 ns, asynchronous | top not routed yet | |
| tile latency | fixed, at most 18 cycles | 16, cycle-exact against the model | tile bench `+test=latency` |
| throughput | at most 1,442 cycles an event | 1,020 cycles an event | top bench `+test=workload` |
| placed cells | about 88,000 | 143,192 at NUM_TILES = 4 (tile 22,141, top's own 54,628) | `tile_02`, `top_02` |
| tile utilization | 62% placed, before the tree | 61.85% | `tile_02` |
| outline | near 1.2:1, set at RTL freeze | 2,470 x 2,060 um (1.199:1), not frozen | `top_02` |
| channels between tiles | at most 40 um | 22.68 um | `top_02` |
| static IR drop | 1% tile, 2% top | tile 0.14%; top not run | tile sign-off run |
| routing layers | tile Metal1 to Metal5, top to TopMetal1 | tile routes Metal2 to Metal5 | tile sign-off run |

Closed: the specification, interface and review documents; the reference model; the full RTL at
both levels; both benches pass in sign-off; the tile through routing with sign-off timing, DRC,
LVS, IR drop, equivalence, coverage (100% lines and branches) and mutants (29 of 30, 20 of 20) in
hand; NUM_TILES chosen from placed counts; the top placed on its designed floorplan.

Open: the top's clock tree, routing, GDS and sign-off; the size target (the top's own logic is 3.4
times its estimate, see the specification's section Size and NUM_TILES); RTL freeze and the die
outline; the project's flat timing script, the tile stage table and the high-fanout cloning list.

## Using it

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Verilator, and the IHP SG13G2 PDK under `$PDK_ROOT`. The synthesis, layout, simulation
and equivalence tools and their versions are listed in [tools/](tools/README.rst).

- `make synth|floorplan|place|cts|route|finish LEVEL=puffin_tile|puffin_dts` builds a level stage
  by stage in `build/LEVEL/`. The top reads the tile's views from `make views LEVEL=puffin_tile`.
- `.ci/run` is the test command. It installs what is missing and runs `scripts/ci.sh`: both levels' function checks with mutants, the tile through placement with its
  floorplan targets, equivalence and early constraint checks, the four-state reset simulations,
  and the top through placement with its floorplan targets.
- `signoff run signoff/puffin_tile.toml` and `signoff run signoff/puffin_dts.toml` run the whole
  sign-off of each level, tile first.

## Documents

- [Specification](doc/specification.rst): structure, arithmetic, floorplan and clocking.
- [Interface](doc/interface.rst): what is seen at the ports and registers.
- [Design review](doc/design_review.rst): faults found in the plan and the test that covers each.
