# rxdsp_tile: the hardened equalizer and demapper tile
include = ["signoff/rxdsp_tile.limits.toml", "signoff/rxdsp_tile_shared.toml"]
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
