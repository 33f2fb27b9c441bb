# rxdsp: the receiver top with eight hardened tiles
include = ["signoff/rxdsp.limits.toml", "signoff/rxdsp_shared.toml", "signoff/rxdsp_layout.toml"]
design = "design.json"

[files]
synth = "build/rxdsp/synth.v"
def = "build/rxdsp/final.def"
gds = "build/rxdsp/final.gds"

[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile/final.gds"
report = "build/signoff/rxdsp_tile/report.json"
lib = { slow = "build/rxdsp_tile/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile/views/rxdsp_tile_FF.lib" }

# Views delivered to chip integration: the committed copies must equal the ones that
# make handoff has just built, and the manifest holds the hashes of every delivered file.
[[rebuilt]]
committed = "views/lef/*.lef"
built = "build/handoff/rxdsp-1.9/lef/*.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/handoff/rxdsp-1.9/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/handoff/rxdsp-1.9/sdc/*.sdc"

[[rebuilt]]
committed = "views/MANIFEST"
built = "build/handoff/rxdsp-1.9/MANIFEST"

[power]
# Each tile adds the power of its own sign-off run (21.7 mW at TT), so that its current enters
# the top's grid at the tile's M6 pins.
macro_mw.rxdsp_tile = 21.7
