include = "signoff/puffin_dts.limits.toml"
design = "design.json"

[files]
synth = "build/puffin_dts/synth/puffin_dts.v"
def = "build/puffin_dts/final/puffin_dts.def"
gds = "build/puffin_dts/final/puffin_dts.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
