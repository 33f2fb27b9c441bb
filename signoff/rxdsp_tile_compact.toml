# rxdsp_tile_compact: the tile of the compact derivative, at the 1.0625 GHz grade's period and budgets
# (constraints/grade.tcl), in its own outline (flow/tile/grade_compact.tcl)
include = ["signoff/rxdsp_tile_compact.limits.toml", "signoff/rxdsp_tile_shared.toml"]
design = "designs/rxdsp_tile_compact.json"

[files]
synth = "build/rxdsp_tile_compact/synth.v"
def = "build/rxdsp_tile_compact/final.def"
gds = "build/rxdsp_tile_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile.sdc"]
vars = { RXDSP_GRADE = "compact" }

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile.sdc"]
vars = { RXDSP_GRADE = "compact" }

# Minimum input budgets: what the top guarantees at the tile's pins (specification, Timing
# budgets), 20 ps at the mean arrival for the functional inputs (2.13% of 941 ps) and -11 ps for the
# scan inputs. The rest of each port's budget is in signoff/rxdsp_tile_shared.toml.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [2.13, 60]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [-1.16, 60]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [-0.1, 60]
