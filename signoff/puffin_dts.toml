include = "signoff/puffin_dts.limits.toml"
design = "design.json"

# The tile's views come from its routed layout (make views LEVEL=puffin_tile).
# Checks that run before the tile is routed point tile_views at views written
# from its placement (VIEW_STAGE=place).
[vars]
tile_views = "build/puffin_tile/views"

[files]
synth = "build/puffin_dts/synth/puffin_dts.v"
def = "build/puffin_dts/results/ihp-sg13g2/puffin_dts/base/6_final.def"
gds = "build/puffin_dts/results/ihp-sg13g2/puffin_dts/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/puffin_dts.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puffin_dts.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "puffin_tile"
lef = "$tile_views/puffin_tile.lef"
gds = "$tile_views/puffin_tile.gds"
lib = { slow = "$tile_views/puffin_tile_slow.lib", typical = "$tile_views/puffin_tile_typical.lib", fast = "$tile_views/puffin_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# PORT BUDGETS OUTSIDE THEIR MAIN MODE
# The data interfaces keep their functional budgets in shift mode, and the
# scan ports take 40% of the clock period in functional mode.
[[timing.port]]
name = ["trk_*", "vtx_*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["cand_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
