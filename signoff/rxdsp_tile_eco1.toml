# rxdsp_tile_eco1: the 1.0625 GHz tile of release 1.2 after the SRAM pin ECO of release 1.5
include = ["signoff/rxdsp_tile_eco1.limits.toml", "signoff/rxdsp_tile_shared.toml", "signoff/rxdsp_tile_layout.toml"]
design = "designs/rxdsp_tile.json"

[files]
synth = "build/rxdsp_tile/synth.v"
def = "build/rxdsp_tile_eco1/final.def"
gds = "build/rxdsp_tile_eco1/final.gds"

# The ECO writes the released database again as its own and changes only the stream, where the
# SRAM's pin metal is drawn 44 nm long. Every layer and every part of the design stays as in release 1.2.
[frozen]
# The start is the released database, written from its DEF in the schema that sign-off's OpenROAD
# reads (eco/eco.mk); the final layout is the ECO database's DEF.
start = "build/rxdsp_tile_eco1/start.odb"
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
