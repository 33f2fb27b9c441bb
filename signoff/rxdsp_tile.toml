# rxdsp_tile: the hardened equalizer and demapper tile
include = "signoff/rxdsp_tile.limits.toml"
design = "designs/rxdsp_tile.json"

[files]
synth = "build/rxdsp_tile/synth.v"
def = "build/rxdsp_tile/final.def"
gds = "build/rxdsp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Port budgets: every tile port is registered beside its pin, so the top keeps 60% of the
# period on its side of each flop-to-flop path and the tile 40%.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
