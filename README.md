# Puffin-DTS

Puffin-DTS is the impact-parameter and displaced-track selector of a vertex-trigger ASIC. For each
event it takes up to 256 fitted tracks and 16 primary vertices, finds each track's smallest
impact-parameter chi-square over the vertices, copies the displaced tracks aside, fits every
displaced pair to a common point and sends out the eight best pairs. It is built on IHP SG13G2 at
120.24 MHz as a hierarchical block: a logic-only tile (`puffin_tile`) hardened once and placed
four times, and a top (`puffin_dts`) with the feeders, the cut, the pair unit, the sorter, the APB
registers and seven SRAMs.

![Finished top: track SRAMs along the north edge, the tile column, the cut SRAMs in the east](doc/images/puffin_dts.png)

The picture is the finished top of run record `top_06_capacitance_margin`, drawn by
`make readme-image LEVEL=puffin_dts`.

## Status

**Not signed off.** The tile passed its whole sign-off run (SIGNOFF PASS, record
`tile_05_signoff`). The top is finished to GDS, and its first whole sign-off run (record
`top_08_signoff`) passed 30 checks, DRC and LVS included. Its one failure is the run record check,
because the run was made without `--record`; it is listed in `signoff/pending` and needs the next
whole run. The size target is missed (see below). The figures come from the layouts built from
commit `c6bfc65`, with the runs named in each row; [runs/](runs/README.rst) has the records and
`signoff/pending` every open item. Since then three groups of registers without function have left
the top's RTL (record `top_12_unit_size`). Both benches pass on it, but neither level has been
built or signed off again, and the tile needs a whole run on it before the top's next one.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner with 5% OCV | 8.316 ns, slack >= 0 | tile +0.509 ns, top +0.642 ns, flat +0.632 ns | `tile_05`, `top_08`, `top_07` |
| hold at fast corner | slack >= 0 | tile +0.041 ns, top +0.044 ns, flat +0.045 ns | `tile_05`, `top_08`, `top_07` |
| APB clock | 20 ns, asynchronous | met in the top's sign-off timing, crossings listed and checked | `top_08` |
| scan shift | 25 MHz (40 ns) | met in the sign-off shift mode at both levels | `tile_05`, `top_08` |
| tile latency | fixed, at most 18 cycles | 16, cycle-exact against the model | tile bench `+test=latency` |
| throughput | at most 1,442 cycles an event | 1,020 cycles an event | top bench `+test=workload` |
| placed cells | about 88,000 | 143,192 at NUM_TILES = 4 (tile 22,141, top's own 54,628): **missed** | `tile_02`, `top_02` |
| tile utilization | 62% placed, before the tree | 61.85% (63.6% routed) | `tile_02`, `tile_05` |
| outline | near 1.2:1 | 2,470 x 2,060 um, 5.09 mm2, 1.199:1 | `top_02` |
| channels between tiles | at most 40 um | 22.68 um | `top_02` |
| static IR drop | 1% in the tile, 2% in the top | tile 0.14%, top 0.12% at the chip grid's feed points | `tile_05`, `top_08` |
| routing layers | tile Metal1 to Metal5, top to TopMetal1 | tile Metal2 to Metal5; top to TopMetal1, TopMetal2 unused | `tile_05`, `top_08` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | tile 100%, 100%, 29 of 30, 20 of 20; top 100%, 100%, 29 of 30, 17 of 20 | `function_01` |

Closed: the specification, interface and review documents; the reference model; the RTL of both
levels (frozen at commit `5fa726d`, see the specification's section RTL freeze); both benches with
coverage and mutants in CI; NUM_TILES chosen from placed counts; the tile signed off; the top
routed with every sign-off check but the run record passing (timing, electrical, routing,
antenna, grid, IR drop, DRC, LVS, equivalence, gate simulation, crossings, levels); flat timing, scan shift, the four-state reset simulation, the
floorplan targets, the tile stage table and the hand-off's view check as the project's own checks.

Open: the top's record check (one whole run with `--record`);
the size target (the top's own logic is 3.4 times its estimate, see the specification's section
Size and NUM_TILES); global-route overflow at the top (306 tracks over the adjusted capacity,
detailed routing clean, record `top_06`); a sign-off run of the top on the tile's views written
with each corner's parasitics (record `top_09`).

## Using it

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD, Verilator, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are listed in
[tools/](tools/README.rst).

- `make synth|floorplan|place|cts|route|finish LEVEL=puffin_tile|puffin_dts` builds a level stage
  by stage in `build/LEVEL/`. The top reads the tile's views from `make views LEVEL=puffin_tile`.
- `make size-table LEVEL=puffin_tile|puffin_dts` counts the synthesized level by unit, with the
  planned placed cells and a review of constant, unread and equal registers.
- `.ci/run` is the test command. It installs what is missing and runs `scripts/ci.sh`: both
  levels' function checks with coverage and mutants, the tile through placement with its floorplan
  targets, equivalence and early constraint checks, the four-state reset simulations, and the top
  through placement with its floorplan targets and a bad settings case that must fail, and the
  clock report on the placed top, which must stop because it has no tree yet. It took
  26 minutes on a busy 15-core machine.
- `make handoff LEVEL=puffin_dts` collects what chip integration receives in `build/handoff/`, with
  a manifest, once both levels are built with `make finish views`. `make check-views LEVEL=puffin_dts`
  checks the abstract and the timing views against the layout, and `make check-views-cases` runs
  its bad inputs.
- `make clock-report LEVEL=puffin_dts` reports the routed top's `clk` tree branch by branch (each
  clock gate's registers, the ungated registers, the SRAMs and the tiles): buffers, levels and
  latency at the slow corner, with the path to the latest register. `CLOCK_REPORT_ODB`, `_SDC` and
  `_SPEF` point it at another stage; without a SPEF it estimates the wires.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on each, tile first, and
  the project's own checks (`scripts/signoff_all.sh`).

## Documents

- [Specification](doc/specification.rst): structure, arithmetic, floorplan, clocking and RTL freeze.
- [Interface](doc/interface.rst): what is seen at the ports and registers.
- [Integration notes](doc/integration.rst): pins, supplies and feed points, clock, budgets, views.
- [Design review](doc/design_review.rst): faults found in the plan and the test that covers each.
