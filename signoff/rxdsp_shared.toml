# Entries that both grades' tops share: the SRAM, scan port budgets, crossings, allowed items
# and inserted scan
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 10]
output_pct = [0, 10]

# Resets
# The slave's own sample of hresetn ends the data phase in progress at the first edge that sees
# hresetn low, before the internal reset asserts. Only the bus outputs and the transfer's effect
# read it, and a master samples them a cycle later.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.hresetn_low"]
modes = ["func"]
reason = "one flop samples hresetn for the AHB outputs, which must answer at the first edge that sees the reset; a master samples them an hclk cycle later, so the flop has a whole cycle to resolve, and the bench's reset_ready run tests the cut"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset input enters a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode takes the resets straight from the pins, past their synchronizers"

# Handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_coef_link.request", "u_coef_link.acknowledge", "u_coef_link.set_loaded",
        "u_snap_link.request", "u_snap_link.acknowledge", "u_reset_sync_clk.stage2"]
reason = "four-phase request and acknowledge levels, the set-loaded level and the compute reset seen by the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_coef_link.link_ffe", "u_coef_link.link_dfe", "u_coef_link.link_ctrl",
        "u_snap_link.u_corr_sum.corr_sum", "u_snap_link.u_corr_sum.loop_state"]
reason = "held words, loaded under a clock gate that the synchronized request or acknowledge opens"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the slave ignores HBURST and HPROT, tells transfers apart by HTRANS[1] alone, and its registers are 12 bits wide at most"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains stitched after global placement"

# Snapshot latency bench
[[extra_bench]]
top = "rxdsp_snapshot_tb"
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
  "rtl/top_adc_capture.sv",
  "rtl/top_coef_link.sv",
  "rtl/top_corr_sum.sv",
  "rtl/top_feeder.sv",
  "rtl/top_readback.sv",
  "rtl/top_regs.sv",
  "rtl/top_snap_link.sv",
  "rtl/top_timing_recovery.sv",
  "rtl/rxdsp.sv",
  "tests/rxdsp_snapshot_tb.sv",
]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
