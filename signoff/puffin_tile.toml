include = "signoff/puffin_tile.limits.toml"
design = "designs/puffin_tile.json"

[files]
synth = "build/puffin_tile/synth/puffin_tile.v"
def = "build/puffin_tile/final/puffin_tile.def"
gds = "build/puffin_tile/final/puffin_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/puffin_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puffin_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
