# rxdsp: the receiver top with eight hardened tiles
include = "signoff/rxdsp.limits.toml"
design = "design.json"

[files]
synth = "build/rxdsp/synth.v"
def = "build/rxdsp/final.def"
gds = "build/rxdsp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "rxdsp_tile"
lef = "build/rxdsp_tile/views/rxdsp_tile.lef"
gds = "build/rxdsp_tile/final.gds"
lib = { slow = "build/rxdsp_tile/views/rxdsp_tile_SS.lib", typical = "build/rxdsp_tile/views/rxdsp_tile_TT.lib", fast = "build/rxdsp_tile/views/rxdsp_tile_FF.lib" }

# Shift-mode budgets: the functional ports keep their func delays under the 10 ns shift clock.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 10]
output_pct = [0, 10]

# Resets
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
