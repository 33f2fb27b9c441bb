# rxdsp_lp: the receiver top of the 1.0625 GHz grade laid out for power (flow/top/grade_lp.tcl),
# with eight rxdsp_tile_lp tiles and the modes, port budgets and power feed of rxdsp
include = ["signoff/rxdsp_lp.limits.toml", "signoff/rxdsp_shared.toml", "signoff/rxdsp_layout.toml"]
design = "designs/rxdsp_lp.json"

[files]
synth = "build/rxdsp_lp/synth.v"
def = "build/rxdsp_lp/final.def"
gds = "build/rxdsp_lp/final.gds"

[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile_lp/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile_lp/final.gds"
report = "build/signoff/rxdsp_tile_lp/report.json"
lib = { slow = "build/rxdsp_tile_lp/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile_lp/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile_lp/views/rxdsp_tile_FF.lib" }

# Views of release 1.7 (the low-power top aimed at release 1.5's clock arrivals): the committed copies must equal the ones that make handoff has just built.
[[rebuilt]]
committed = "views_lp/lef/*.lef"
built = "build/handoff/rxdsp_lp-1.9/lef/*.lef"

[[rebuilt]]
committed = "views_lp/lib/*.lib"
built = "build/handoff/rxdsp_lp-1.9/lib/*.lib"

[[rebuilt]]
committed = "views_lp/sdc/*.sdc"
built = "build/handoff/rxdsp_lp-1.9/sdc/*.sdc"

[[rebuilt]]
committed = "views_lp/MANIFEST"
built = "build/handoff/rxdsp_lp-1.9/MANIFEST"

[power]
# Each tile adds the power of the lp tile's own sign-off run (20.510 mW at TT in run T18), so that
# its current enters the top's grid at the tile's M6 pins.
macro_mw.rxdsp_tile = 20.51

# Release 1.6 goals, from run B2 (sign-off's power check on rxdsp_eco1, whose layout is 1.2's):
# the receiver's standard-cell power is the top's power less eight times the tile's SRAM power
# (10.002 mW, run B1), 188.756 - 80.020 = 108.736 mW, and 90% of it is 97.862 mW. Placed cells of
# the receiver are the top's and eight tiles', 23,130 + 8 x 24,413 = 218,434 in release 1.2; the
# lp tile places 24,538 (run T18).
[[goal]]
figure = "receiver_standard_cell_power_mw"
value = "power_mw - 8 * 10.002"
max = 97.86

[[goal]]
figure = "receiver_placed_cells"
value = "placed_cells + 8 * 24538"
max = 218434
