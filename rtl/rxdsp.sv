// Woodruff-RXDSP receiver top level: eight equalizer tiles, the feeder and
// read-back around them, timing recovery, and the AHB-Lite registers with the
// crossings between the fabric and the compute domain.
module rxdsp
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BEAT_BITS-1:0] adc_data,
  input  logic adc_valid,
  output logic [7:0] adc_phase,
  output logic [OUT_BITS-1:0] fec_data,
  output logic fec_valid,
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // HBURST and HPROT carry nothing this slave uses, and the top's own scan
  // chains are connected when they are stitched
  logic unused_inputs;

  assign unused_inputs = ^{ahb_burst, ahb_prot, ahb_trans[0], ahb_wdata[31:12], scan_in[35:32]};

  // Resets
  logic rst;
  logic hrst;
  logic cmp_reset;
  logic [7:0] tile_rst;

  reset_sync u_reset_sync_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  reset_sync u_reset_sync_hclk (
    .clk(hclk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst(hrst)
  );

  sync_bit u_sync_cmp_reset (
    .clk(hclk),
    .d(rst),
    .q(cmp_reset)
  );

  // One copy per tile, so each reset net reaches a single tile.
  always_ff @(posedge clk) begin
    tile_rst <= {8{rst}};
  end

  // Tile connections
  logic [BEAT_BITS-1:0] beat_data;
  logic beat_valid;
  logic beat_take;
  logic [7:0] tile_wr_en;
  logic [7:0][4:0] tile_wr_addr;
  logic [BEAT_BITS-1:0] tile_wr_data;
  logic [7:0] tile_seg_start;
  logic [7:0] tile_seg_half;
  logic [N_TAPS-1:0][COEF_BITS-1:0] coef_ffe;
  logic [DFE_BITS-1:0] coef_dfe;
  logic [7:0] tile_rd_en;
  logic [4:0] tile_rd_addr;
  logic [7:0][OUT_BITS-1:0] tile_rd_data;
  logic [7:0] tile_seg_done;
  logic [7:0] tile_done_half;
  logic tile_corr_snap;
  logic [3:0] tile_corr_sel;
  logic [7:0][CORR_BITS-1:0] tile_corr_data;
  logic [31:0] tile_scan_out;

  // ADC capture and feeder
  logic set_loaded;

  top_adc_capture u_adc_capture (
    .clk(clk),
    .rst(rst),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .beat_data(beat_data),
    .beat_valid(beat_valid)
  );

  top_feeder u_feeder (
    .clk(clk),
    .rst(rst),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .set_loaded(set_loaded),
    .beat_take(beat_take),
    .wr_en(tile_wr_en),
    .wr_addr(tile_wr_addr),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start),
    .seg_half(tile_seg_half)
  );

  // Timing recovery
  logic [8:0] loop_ctrl;
  logic [19:0] integrator;

  top_timing_recovery u_timing_recovery (
    .clk(clk),
    .rst(rst),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .loop_enable(loop_ctrl[0]),
    .gain_p(loop_ctrl[4:1]),
    .gain_i(loop_ctrl[8:5]),
    .adc_phase(adc_phase),
    .integrator(integrator)
  );

  // Read-back
  top_readback u_readback (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .seg_done(tile_seg_done),
    .done_half(tile_done_half),
    .rd_en(tile_rd_en),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data),
    .fec_data(fec_data),
    .fec_valid(fec_valid)
  );

  // Registers and crossings
  logic commit_go;
  logic snap_go;
  logic [N_TAPS-1:0][COEF_BITS-1:0] commit_ffe;
  logic [DFE_BITS-1:0] commit_dfe;
  logic [8:0] commit_ctrl;
  logic commit_busy;
  logic loaded_seen;
  logic snap_busy;
  logic snap_valid;
  logic snap_abort;
  logic [N_TAPS:0][CORR_SUM_BITS-1:0] corr;
  logic [27:0] loop_state;

  top_regs u_regs (
    .hclk(hclk),
    .hrst(hrst),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_transfer(ahb_trans[1]),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata[11:0]),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .cmp_reset(cmp_reset),
    .set_loaded(loaded_seen),
    .commit_busy(commit_busy),
    .snap_busy(snap_busy),
    .snap_valid(snap_valid),
    .snap_abort(snap_abort),
    .corr(corr),
    .loop_state(loop_state),
    .commit_go(commit_go),
    .snap_go(snap_go),
    .commit_ffe(commit_ffe),
    .commit_dfe(commit_dfe),
    .commit_ctrl(commit_ctrl)
  );

  top_coef_link u_coef_link (
    .hclk(hclk),
    .hrst(hrst),
    .cmp_reset(cmp_reset),
    .commit_go(commit_go),
    .commit_ffe(commit_ffe),
    .commit_dfe(commit_dfe),
    .commit_ctrl(commit_ctrl),
    .commit_busy(commit_busy),
    .loaded_seen(loaded_seen),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .loop_ctrl(loop_ctrl),
    .set_loaded(set_loaded)
  );

  top_snap_link u_snap_link (
    .hclk(hclk),
    .hrst(hrst),
    .cmp_reset(cmp_reset),
    .snap_go(snap_go),
    .snap_busy(snap_busy),
    .snap_valid(snap_valid),
    .snap_abort(snap_abort),
    .corr(corr),
    .loop_state(loop_state),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data),
    .phase(adc_phase),
    .integrator(integrator)
  );

  // Tiles
  rxdsp_tile u_tile0 (
    .clk(clk),
    .rst(tile_rst[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[3:0]),
    .wr_en(tile_wr_en[0]),
    .wr_addr(tile_wr_addr[0]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[0]),
    .seg_half(tile_seg_half[0]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[0]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[0]),
    .seg_done(tile_seg_done[0]),
    .done_half(tile_done_half[0]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[0])
  );

  rxdsp_tile u_tile1 (
    .clk(clk),
    .rst(tile_rst[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[7:4]),
    .wr_en(tile_wr_en[1]),
    .wr_addr(tile_wr_addr[1]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[1]),
    .seg_half(tile_seg_half[1]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[1]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[1]),
    .seg_done(tile_seg_done[1]),
    .done_half(tile_done_half[1]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[1])
  );

  rxdsp_tile u_tile2 (
    .clk(clk),
    .rst(tile_rst[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[11:8]),
    .wr_en(tile_wr_en[2]),
    .wr_addr(tile_wr_addr[2]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[2]),
    .seg_half(tile_seg_half[2]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[2]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[2]),
    .seg_done(tile_seg_done[2]),
    .done_half(tile_done_half[2]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[2])
  );

  rxdsp_tile u_tile3 (
    .clk(clk),
    .rst(tile_rst[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[15:12]),
    .wr_en(tile_wr_en[3]),
    .wr_addr(tile_wr_addr[3]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[3]),
    .seg_half(tile_seg_half[3]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[3]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[3]),
    .seg_done(tile_seg_done[3]),
    .done_half(tile_done_half[3]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[3])
  );

  rxdsp_tile u_tile4 (
    .clk(clk),
    .rst(tile_rst[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(tile_scan_out[19:16]),
    .wr_en(tile_wr_en[4]),
    .wr_addr(tile_wr_addr[4]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[4]),
    .seg_half(tile_seg_half[4]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[4]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[4]),
    .seg_done(tile_seg_done[4]),
    .done_half(tile_done_half[4]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[4])
  );

  rxdsp_tile u_tile5 (
    .clk(clk),
    .rst(tile_rst[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(tile_scan_out[23:20]),
    .wr_en(tile_wr_en[5]),
    .wr_addr(tile_wr_addr[5]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[5]),
    .seg_half(tile_seg_half[5]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[5]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[5]),
    .seg_done(tile_seg_done[5]),
    .done_half(tile_done_half[5]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[5])
  );

  rxdsp_tile u_tile6 (
    .clk(clk),
    .rst(tile_rst[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(tile_scan_out[27:24]),
    .wr_en(tile_wr_en[6]),
    .wr_addr(tile_wr_addr[6]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[6]),
    .seg_half(tile_seg_half[6]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[6]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[6]),
    .seg_done(tile_seg_done[6]),
    .done_half(tile_done_half[6]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[6])
  );

  rxdsp_tile u_tile7 (
    .clk(clk),
    .rst(tile_rst[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(tile_scan_out[31:28]),
    .wr_en(tile_wr_en[7]),
    .wr_addr(tile_wr_addr[7]),
    .wr_data(tile_wr_data),
    .seg_start(tile_seg_start[7]),
    .seg_half(tile_seg_half[7]),
    .coef_ffe(coef_ffe),
    .coef_dfe(coef_dfe),
    .rd_en(tile_rd_en[7]),
    .rd_addr(tile_rd_addr),
    .rd_data(tile_rd_data[7]),
    .seg_done(tile_seg_done[7]),
    .done_half(tile_done_half[7]),
    .corr_snap(tile_corr_snap),
    .corr_sel(tile_corr_sel),
    .corr_data(tile_corr_data[7])
  );

  // Scan: the top's own chains 32 to 35 are stitched after placement
  assign scan_out = {4'd0, tile_scan_out};

endmodule
