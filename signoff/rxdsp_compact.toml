# rxdsp_compact: the receiver top of the compact derivative, at the 1.0625 GHz grade's period and
# budgets (constraints/grade.tcl), with eight rxdsp_tile_compact tiles
include = ["signoff/rxdsp_compact.limits.toml", "signoff/rxdsp_shared.toml"]
design = "designs/rxdsp_compact.json"

[files]
synth = "build/rxdsp_compact/synth.v"
def = "build/rxdsp_compact/final.def"
gds = "build/rxdsp_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp.sdc"]
vars = { RXDSP_GRADE = "compact" }

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp.sdc"]
vars = { RXDSP_GRADE = "compact" }

[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile_compact/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile_compact/final.gds"
report = "build/signoff/rxdsp_tile_compact/report.json"
lib = { slow = "build/rxdsp_tile_compact/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile_compact/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile_compact/views/rxdsp_tile_FF.lib" }

# Views delivered to chip integration: the committed copies must equal the ones that
# make handoff has just built, and the manifest holds the hashes of every delivered file.
[[rebuilt]]
committed = "views_compact/lef/*.lef"
built = "build/handoff/rxdsp_compact-1.9/lef/*.lef"

[[rebuilt]]
committed = "views_compact/lib/*.lib"
built = "build/handoff/rxdsp_compact-1.9/lib/*.lib"

[[rebuilt]]
committed = "views_compact/sdc/*.sdc"
built = "build/handoff/rxdsp_compact-1.9/sdc/*.sdc"

[[rebuilt]]
committed = "views_compact/MANIFEST"
built = "build/handoff/rxdsp_compact-1.9/MANIFEST"

# Shift-mode budgets: the functional ports keep their func delays under the 10 ns shift clock.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power feed
# Bumps of 16 um stand in columns on every second pair of M9 straps, VDD and VSS in turn every 27 um
# down each column, each VSS row midway between two VSS M8 straps. The M9 pairs repeat six times in
# the tile step, so every third column stands over a tile's centre line, where sign-off loads the
# tile (flow/top/grade_compact.tcl). Each bump feeds its strap at three points under the pad. The
# drop rests on the tiles' power, whose SRAM part is the specification's estimate of 2 mW for each
# SRAM, so it is an estimate too.
[power]
# Each tile adds the power of the derivative's own tile sign-off (21.49 mW at TT in run T12), so
# that its current enters the top's grid at the tile's M6 pins.
macro_mw.rxdsp_tile = 21.49
# written by scripts/bump_sources.py --pattern columns from build/rxdsp_compact/final.def
sources.VDD = [
    ["M9", 31.804, 31.48], ["M9", 31.804, 37.48], ["M9", 31.804, 43.48], ["M9", 71.836, 31.48],
    ["M9", 71.836, 37.48], ["M9", 71.836, 43.48], ["M9", 111.868, 31.48], ["M9", 111.868, 37.48],
    ["M9", 111.868, 43.48], ["M9", 151.900, 31.48], ["M9", 151.900, 37.48], ["M9", 151.900, 43.48],
    ["M9", 191.932, 31.48], ["M9", 191.932, 37.48], ["M9", 191.932, 43.48], ["M9", 231.964, 31.48],
    ["M9", 231.964, 37.48], ["M9", 231.964, 43.48], ["M9", 271.996, 31.48], ["M9", 271.996, 37.48],
    ["M9", 271.996, 43.48], ["M9", 312.028, 31.48], ["M9", 312.028, 37.48], ["M9", 312.028, 43.48],
    ["M9", 352.060, 31.48], ["M9", 352.060, 37.48], ["M9", 352.060, 43.48], ["M9", 392.092, 31.48],
    ["M9", 392.092, 37.48], ["M9", 392.092, 43.48], ["M9", 432.124, 31.48], ["M9", 432.124, 37.48],
    ["M9", 432.124, 43.48], ["M9", 472.156, 31.48], ["M9", 472.156, 37.48], ["M9", 472.156, 43.48],
    ["M9", 31.804, 85.48], ["M9", 31.804, 91.48], ["M9", 31.804, 97.48], ["M9", 71.836, 85.48],
    ["M9", 71.836, 91.48], ["M9", 71.836, 97.48], ["M9", 111.868, 85.48], ["M9", 111.868, 91.48],
    ["M9", 111.868, 97.48], ["M9", 151.900, 85.48], ["M9", 151.900, 91.48], ["M9", 151.900, 97.48],
    ["M9", 191.932, 85.48], ["M9", 191.932, 91.48], ["M9", 191.932, 97.48], ["M9", 231.964, 85.48],
    ["M9", 231.964, 91.48], ["M9", 231.964, 97.48], ["M9", 271.996, 85.48], ["M9", 271.996, 91.48],
    ["M9", 271.996, 97.48], ["M9", 312.028, 85.48], ["M9", 312.028, 91.48], ["M9", 312.028, 97.48],
    ["M9", 352.060, 85.48], ["M9", 352.060, 91.48], ["M9", 352.060, 97.48], ["M9", 392.092, 85.48],
    ["M9", 392.092, 91.48], ["M9", 392.092, 97.48], ["M9", 432.124, 85.48], ["M9", 432.124, 91.48],
    ["M9", 432.124, 97.48], ["M9", 472.156, 85.48], ["M9", 472.156, 91.48], ["M9", 472.156, 97.48],
    ["M9", 31.804, 139.48], ["M9", 31.804, 145.48], ["M9", 31.804, 151.48], ["M9", 71.836, 139.48],
    ["M9", 71.836, 145.48], ["M9", 71.836, 151.48], ["M9", 111.868, 139.48], ["M9", 111.868, 145.48],
    ["M9", 111.868, 151.48], ["M9", 151.900, 139.48], ["M9", 151.900, 145.48], ["M9", 151.900, 151.48],
    ["M9", 191.932, 139.48], ["M9", 191.932, 145.48], ["M9", 191.932, 151.48], ["M9", 231.964, 139.48],
    ["M9", 231.964, 145.48], ["M9", 231.964, 151.48], ["M9", 271.996, 139.48], ["M9", 271.996, 145.48],
    ["M9", 271.996, 151.48], ["M9", 312.028, 139.48], ["M9", 312.028, 145.48], ["M9", 312.028, 151.48],
    ["M9", 352.060, 139.48], ["M9", 352.060, 145.48], ["M9", 352.060, 151.48], ["M9", 392.092, 139.48],
    ["M9", 392.092, 145.48], ["M9", 392.092, 151.48], ["M9", 432.124, 139.48], ["M9", 432.124, 145.48],
    ["M9", 432.124, 151.48], ["M9", 472.156, 139.48], ["M9", 472.156, 145.48], ["M9", 472.156, 151.48],
    ["M9", 31.804, 193.48], ["M9", 31.804, 199.48], ["M9", 31.804, 205.48], ["M9", 71.836, 193.48],
    ["M9", 71.836, 199.48], ["M9", 71.836, 205.48], ["M9", 111.868, 193.48], ["M9", 111.868, 199.48],
    ["M9", 111.868, 205.48], ["M9", 151.900, 193.48], ["M9", 151.900, 199.48], ["M9", 151.900, 205.48],
    ["M9", 191.932, 193.48], ["M9", 191.932, 199.48], ["M9", 191.932, 205.48], ["M9", 231.964, 193.48],
    ["M9", 231.964, 199.48], ["M9", 231.964, 205.48], ["M9", 271.996, 193.48], ["M9", 271.996, 199.48],
    ["M9", 271.996, 205.48], ["M9", 312.028, 193.48], ["M9", 312.028, 199.48], ["M9", 312.028, 205.48],
    ["M9", 352.060, 193.48], ["M9", 352.060, 199.48], ["M9", 352.060, 205.48], ["M9", 392.092, 193.48],
    ["M9", 392.092, 199.48], ["M9", 392.092, 205.48], ["M9", 432.124, 193.48], ["M9", 432.124, 199.48],
    ["M9", 432.124, 205.48], ["M9", 472.156, 193.48], ["M9", 472.156, 199.48], ["M9", 472.156, 205.48],
]
sources.VSS = [
    ["M9", 26.804, 4.48], ["M9", 26.804, 10.48], ["M9", 26.804, 16.48], ["M9", 66.836, 4.48],
    ["M9", 66.836, 10.48], ["M9", 66.836, 16.48], ["M9", 106.868, 4.48], ["M9", 106.868, 10.48],
    ["M9", 106.868, 16.48], ["M9", 146.900, 4.48], ["M9", 146.900, 10.48], ["M9", 146.900, 16.48],
    ["M9", 186.932, 4.48], ["M9", 186.932, 10.48], ["M9", 186.932, 16.48], ["M9", 226.964, 4.48],
    ["M9", 226.964, 10.48], ["M9", 226.964, 16.48], ["M9", 266.996, 4.48], ["M9", 266.996, 10.48],
    ["M9", 266.996, 16.48], ["M9", 307.028, 4.48], ["M9", 307.028, 10.48], ["M9", 307.028, 16.48],
    ["M9", 347.060, 4.48], ["M9", 347.060, 10.48], ["M9", 347.060, 16.48], ["M9", 387.092, 4.48],
    ["M9", 387.092, 10.48], ["M9", 387.092, 16.48], ["M9", 427.124, 4.48], ["M9", 427.124, 10.48],
    ["M9", 427.124, 16.48], ["M9", 467.156, 4.48], ["M9", 467.156, 10.48], ["M9", 467.156, 16.48],
    ["M9", 26.804, 58.48], ["M9", 26.804, 64.48], ["M9", 26.804, 70.48], ["M9", 66.836, 58.48],
    ["M9", 66.836, 64.48], ["M9", 66.836, 70.48], ["M9", 106.868, 58.48], ["M9", 106.868, 64.48],
    ["M9", 106.868, 70.48], ["M9", 146.900, 58.48], ["M9", 146.900, 64.48], ["M9", 146.900, 70.48],
    ["M9", 186.932, 58.48], ["M9", 186.932, 64.48], ["M9", 186.932, 70.48], ["M9", 226.964, 58.48],
    ["M9", 226.964, 64.48], ["M9", 226.964, 70.48], ["M9", 266.996, 58.48], ["M9", 266.996, 64.48],
    ["M9", 266.996, 70.48], ["M9", 307.028, 58.48], ["M9", 307.028, 64.48], ["M9", 307.028, 70.48],
    ["M9", 347.060, 58.48], ["M9", 347.060, 64.48], ["M9", 347.060, 70.48], ["M9", 387.092, 58.48],
    ["M9", 387.092, 64.48], ["M9", 387.092, 70.48], ["M9", 427.124, 58.48], ["M9", 427.124, 64.48],
    ["M9", 427.124, 70.48], ["M9", 467.156, 58.48], ["M9", 467.156, 64.48], ["M9", 467.156, 70.48],
    ["M9", 26.804, 112.48], ["M9", 26.804, 118.48], ["M9", 26.804, 124.48], ["M9", 66.836, 112.48],
    ["M9", 66.836, 118.48], ["M9", 66.836, 124.48], ["M9", 106.868, 112.48], ["M9", 106.868, 118.48],
    ["M9", 106.868, 124.48], ["M9", 146.900, 112.48], ["M9", 146.900, 118.48], ["M9", 146.900, 124.48],
    ["M9", 186.932, 112.48], ["M9", 186.932, 118.48], ["M9", 186.932, 124.48], ["M9", 226.964, 112.48],
    ["M9", 226.964, 118.48], ["M9", 226.964, 124.48], ["M9", 266.996, 112.48], ["M9", 266.996, 118.48],
    ["M9", 266.996, 124.48], ["M9", 307.028, 112.48], ["M9", 307.028, 118.48], ["M9", 307.028, 124.48],
    ["M9", 347.060, 112.48], ["M9", 347.060, 118.48], ["M9", 347.060, 124.48], ["M9", 387.092, 112.48],
    ["M9", 387.092, 118.48], ["M9", 387.092, 124.48], ["M9", 427.124, 112.48], ["M9", 427.124, 118.48],
    ["M9", 427.124, 124.48], ["M9", 467.156, 112.48], ["M9", 467.156, 118.48], ["M9", 467.156, 124.48],
    ["M9", 26.804, 166.48], ["M9", 26.804, 172.48], ["M9", 26.804, 178.48], ["M9", 66.836, 166.48],
    ["M9", 66.836, 172.48], ["M9", 66.836, 178.48], ["M9", 106.868, 166.48], ["M9", 106.868, 172.48],
    ["M9", 106.868, 178.48], ["M9", 146.900, 166.48], ["M9", 146.900, 172.48], ["M9", 146.900, 178.48],
    ["M9", 186.932, 166.48], ["M9", 186.932, 172.48], ["M9", 186.932, 178.48], ["M9", 226.964, 166.48],
    ["M9", 226.964, 172.48], ["M9", 226.964, 178.48], ["M9", 266.996, 166.48], ["M9", 266.996, 172.48],
    ["M9", 266.996, 178.48], ["M9", 307.028, 166.48], ["M9", 307.028, 172.48], ["M9", 307.028, 178.48],
    ["M9", 347.060, 166.48], ["M9", 347.060, 172.48], ["M9", 347.060, 178.48], ["M9", 387.092, 166.48],
    ["M9", 387.092, 172.48], ["M9", 387.092, 178.48], ["M9", 427.124, 166.48], ["M9", 427.124, 172.48],
    ["M9", 427.124, 178.48], ["M9", 467.156, 166.48], ["M9", 467.156, 172.48], ["M9", 467.156, 178.48],
    ["M9", 26.804, 220.48], ["M9", 26.804, 226.48], ["M9", 26.804, 232.48], ["M9", 66.836, 220.48],
    ["M9", 66.836, 226.48], ["M9", 66.836, 232.48], ["M9", 106.868, 220.48], ["M9", 106.868, 226.48],
    ["M9", 106.868, 232.48], ["M9", 146.900, 220.48], ["M9", 146.900, 226.48], ["M9", 146.900, 232.48],
    ["M9", 186.932, 220.48], ["M9", 186.932, 226.48], ["M9", 186.932, 232.48], ["M9", 226.964, 220.48],
    ["M9", 226.964, 226.48], ["M9", 226.964, 232.48], ["M9", 266.996, 220.48], ["M9", 266.996, 226.48],
    ["M9", 266.996, 232.48], ["M9", 307.028, 220.48], ["M9", 307.028, 226.48], ["M9", 307.028, 232.48],
    ["M9", 347.060, 220.48], ["M9", 347.060, 226.48], ["M9", 347.060, 232.48], ["M9", 387.092, 220.48],
    ["M9", 387.092, 226.48], ["M9", 387.092, 232.48], ["M9", 427.124, 220.48], ["M9", 427.124, 226.48],
    ["M9", 427.124, 232.48], ["M9", 467.156, 220.48], ["M9", 467.156, 226.48], ["M9", 467.156, 232.48],
]
