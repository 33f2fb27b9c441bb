# Modes, port budgets and power of the 1.125 GHz tile, which its release and its ECO level share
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
