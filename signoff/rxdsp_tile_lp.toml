# rxdsp_tile_lp: the tile of the 1.0625 GHz grade laid out for power (flow/tile/grade_lp.tcl), with
# the modes, port budgets and power settings of rxdsp_tile. Its figures in constraints/grade.tcl
# are the grade's.
include = ["signoff/rxdsp_tile_lp.limits.toml", "signoff/rxdsp_tile_shared.toml", "signoff/rxdsp_tile_layout.toml"]
design = "designs/rxdsp_tile_lp.json"

[files]
synth = "build/rxdsp_tile_lp/synth.v"
def = "build/rxdsp_tile_lp/final.def"
gds = "build/rxdsp_tile_lp/final.gds"

# Release 1.6 goal: standard-cell power at least 10% below release 1.2's tile on the same workload.
# Run B1 (sign-off's power check on rxdsp_tile_eco1, whose layout is 1.2's) read 21.695 mW less
# 10.002 mW of SRAMs (Liberty and the specification's 2 mW for each), so 11.692 mW, and 90% of it
# is 10.523 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.52
