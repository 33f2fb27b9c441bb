# rxdsp_tile_1125: the tile of the 1.125 GHz grade (constraints/grade.tcl)
include = ["signoff/rxdsp_tile_1125.limits.toml", "signoff/rxdsp_tile_shared.toml"]
design = "designs/rxdsp_tile_1125.json"

[files]
synth = "build/rxdsp_tile_1125/synth.v"
def = "build/rxdsp_tile_1125/final.def"
gds = "build/rxdsp_tile_1125/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile.sdc"]
vars = { RXDSP_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile.sdc"]
vars = { RXDSP_GRADE = "1125" }

# Minimum input budgets: what the top guarantees at the tile's pins (specification, Timing
# budgets), 20 ps at the mean arrival for the functional inputs (2.26% of 888 ps) and -11 ps for the
# scan inputs. The rest of each port's budget is in signoff/rxdsp_tile_shared.toml.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [2.26, 60]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [-1.23, 60]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [-0.1, 60]
