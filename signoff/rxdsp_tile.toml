# rxdsp_tile: the hardened equalizer and demapper tile
include = ["signoff/rxdsp_tile.limits.toml", "signoff/rxdsp_tile_shared.toml", "signoff/rxdsp_tile_layout.toml"]
design = "designs/rxdsp_tile.json"

[files]
synth = "build/rxdsp_tile/synth.v"
def = "build/rxdsp_tile/final.def"
gds = "build/rxdsp_tile/final.gds"
