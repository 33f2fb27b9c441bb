# rxdsp_eco1: the 1.0625 GHz top of release 1.2 after the SRAM pin ECO of release 1.5, with eight rxdsp_tile_eco1 tiles
include = ["signoff/rxdsp_eco1.limits.toml", "signoff/rxdsp_shared.toml", "signoff/rxdsp_layout.toml"]
design = "design.json"

[files]
synth = "build/rxdsp/synth.v"
def = "build/rxdsp_eco1/final.def"
gds = "build/rxdsp_eco1/final.gds"

# The ECO changes no tile view but the stream, so the top keeps the released tile's abstract and
# timing models, and reads the ECO tile's whole sign-off run.
[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile_eco1/final.gds"
report = "build/signoff/rxdsp_tile_eco1/report.json"
lib = { slow = "build/rxdsp_tile/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile/views/rxdsp_tile_FF.lib" }

# Views of release 1.5: the committed copies must equal the ones that make handoff-eco has just
# built. The manifest holds the hashes of every delivered file, the netlists among them.
[[rebuilt]]
committed = "views_eco1/lef/*.lef"
built = "build/handoff/rxdsp_eco1-1.5/lef/*.lef"

[[rebuilt]]
committed = "views_eco1/lib/*.lib"
built = "build/handoff/rxdsp_eco1-1.5/lib/*.lib"

[[rebuilt]]
committed = "views_eco1/sdc/*.sdc"
built = "build/handoff/rxdsp_eco1-1.5/sdc/*.sdc"

[[rebuilt]]
committed = "views_eco1/MANIFEST"
built = "build/handoff/rxdsp_eco1-1.5/MANIFEST"

# The ECO writes the released database again as its own and changes only the stream, where the
# SRAM's pin metal is drawn 44 nm long. Every layer and every part of the design stays as in release 1.2.
[frozen]
# The start is the released database, written from its DEF in the schema that sign-off's OpenROAD
# reads (eco/eco.mk); the final layout is the ECO database's DEF.
start = "build/rxdsp_eco1/start.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO of release 1.5 on the stream alone; eco/README.rst"

# A stream-only ECO: the database is the release's, so nothing is added, removed, moved or rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[power]
# Each tile adds the power of its own sign-off run (21.7 mW at TT), so that its current enters
# the top's grid at the tile's M6 pins.
macro_mw.rxdsp_tile = 21.7
