# rxdsp_1125: the receiver top of the 1.125 GHz grade (constraints/grade.tcl), with eight rxdsp_tile_1125 tiles
include = ["signoff/rxdsp_1125.limits.toml", "signoff/rxdsp_shared.toml", "signoff/rxdsp_1125_layout.toml"]
design = "designs/rxdsp_1125.json"

[files]
synth = "build/rxdsp_1125/synth.v"
def = "build/rxdsp_1125/final.def"
gds = "build/rxdsp_1125/final.gds"

[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile_1125/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile_1125/final.gds"
report = "build/signoff/rxdsp_tile_1125/report.json"
lib = { slow = "build/rxdsp_tile_1125/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile_1125/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile_1125/views/rxdsp_tile_FF.lib" }

# Views delivered to chip integration: the committed copies must equal the ones that
# make handoff has just built, and the manifest holds the hashes of every delivered file.
[[rebuilt]]
committed = "views_1125/lef/*.lef"
built = "build/handoff/rxdsp_1125-1.9/lef/*.lef"

[[rebuilt]]
committed = "views_1125/lib/*.lib"
built = "build/handoff/rxdsp_1125-1.9/lib/*.lib"

[[rebuilt]]
committed = "views_1125/sdc/*.sdc"
built = "build/handoff/rxdsp_1125-1.9/sdc/*.sdc"

[[rebuilt]]
committed = "views_1125/MANIFEST"
built = "build/handoff/rxdsp_1125-1.9/MANIFEST"
