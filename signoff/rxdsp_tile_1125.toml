# rxdsp_tile_1125: the tile of the 1.125 GHz grade (constraints/grade.tcl)
include = ["signoff/rxdsp_tile_1125.limits.toml", "signoff/rxdsp_tile_shared.toml", "signoff/rxdsp_tile_1125_layout.toml"]
design = "designs/rxdsp_tile_1125.json"

[files]
synth = "build/rxdsp_tile_1125/synth.v"
def = "build/rxdsp_tile_1125/final.def"
gds = "build/rxdsp_tile_1125/final.gds"
