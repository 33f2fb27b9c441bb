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
built = "build/handoff/rxdsp_compact-1.4/lef/*.lef"

[[rebuilt]]
committed = "views_compact/lib/*.lib"
built = "build/handoff/rxdsp_compact-1.4/lib/*.lib"

[[rebuilt]]
committed = "views_compact/sdc/*.sdc"
built = "build/handoff/rxdsp_compact-1.4/sdc/*.sdc"

[[rebuilt]]
committed = "views_compact/netlist/*.v"
built = "build/handoff/rxdsp_compact-1.4/netlist/*.v"

[[rebuilt]]
committed = "views_compact/MANIFEST"
built = "build/handoff/rxdsp_compact-1.4/MANIFEST"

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

