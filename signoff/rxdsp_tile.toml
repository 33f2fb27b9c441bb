# rxdsp_tile: the hardened equalizer and demapper tile
include = "signoff/rxdsp_tile.limits.toml"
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

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Port budgets: every tile port is registered beside its pin, so the top keeps 60% of the
# period on its side of each flop-to-flop path and the tile 40%.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass, and the port stays so that the tile has the same test ports as the top"

[[retimed]]
registers = ["u_ffe.cs_s_q"]
reason = "sign-off's reading of the RTL drops u_ffe.cs_s_q[3][16], which synthesis keeps, so the FFE outputs that it feeds (u_ffe.y[27] to u_ffe.y[35]) find no partner. The equivalence checker proves the final netlist equal to the RTL with scan_en at 0 (make equiv-final-tile)."

# The SRAMs' power is the specification's estimate of 2 mW each, so power and IR drop are
# estimates too. IR drop is fed at the tile's supply pins, the M6 straps.
[power]
mode = "func"
