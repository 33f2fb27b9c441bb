# Entries that both grades' tiles share: the SRAM, inserted scan, allowed items, power and the
# tile's own testbench
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Port budgets: every tile port is registered beside its pin, so the top keeps 60% of the
# period on its side of each flop-to-flop path and the tile 40%.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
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

# The SRAMs' power is the specification's estimate of 2 mW each, so power and IR drop are
# estimates too. IR drop is fed at the tile's supply pins, the M6 straps.
[power]
mode = "func"

# Tile-level testbench: drives the tile ports in patterns the top never uses
[[extra_bench]]
top = "rxdsp_tile_tb"
files = [
  "rtl/rxdsp_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_64x256.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_bit.sv",
  "rtl/tile_control.sv",
  "rtl/tile_corr.sv",
  "rtl/tile_demap.sv",
  "rtl/tile_demap_pair.sv",
  "rtl/tile_dfe_loop.sv",
  "rtl/tile_dfe_spec.sv",
  "rtl/tile_ffe.sv",
  "rtl/tile_ffe_csa.sv",
  "rtl/tile_input.sv",
  "rtl/tile_output.sv",
  "rtl/tile_slice.sv",
  "rtl/tile_spec_pair.sv",
  "rtl/rxdsp_tile.sv",
  "tb/rxdsp_model_pkg.sv",
  "tests/rxdsp_tile_tb.sv",
]
plusargs = ["+seed=1", "+seed=2 +first_half=1"]
