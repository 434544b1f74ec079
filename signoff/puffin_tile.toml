include = "signoff/puffin_tile.limits.toml"
design = "designs/puffin_tile.json"

[files]
synth = "build/puffin_tile/synth/puffin_tile.v"
def = "build/puffin_tile/results/ihp-sg13g2/puffin_tile/base/6_final.def"
gds = "build/puffin_tile/results/ihp-sg13g2/puffin_tile/base/6_final.gds"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ld_track[132]", "ld_track[133]", "ld_track[134]", "ld_track[135]",
         "ld_track[136]", "ld_track[137]", "ld_track[138]", "ld_track[139]",
         "ld_track[140]", "ld_track[141]", "ld_track[142]", "ld_track[143]",
         "test_mode"]
reason = "the top keeps the track identifier in its own track memory, and test_mode is a tile port by the interface but acts only on the top's reset synchronizers"

# PORT BUDGETS
# The top drives every tile input from a register and samples every output
# in a register, so the tile keeps 30% of the period for its side of the
# data ports. Reset and scan split the period evenly.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["pipe_en", "bc_*", "ld_*", "min_*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# RELEASE 2.0 GOALS
# The tile's outline at 62% placed utilization, the budget that the
# specification's section Release 2.0 sets for the planned die.
[[goal]]
figure = "die_area_um2"
max = 532000
