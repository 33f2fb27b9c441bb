# Modes, port budgets and power of the 1.0625 GHz tile, which its release and its ECO level share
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
