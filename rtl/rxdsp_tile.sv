// rxdsp_tile: one hardened equalizer and demapper tile of Woodruff-RXDSP.
//
// Every port is registered here, next to its pin. The tile decodes the
// segment in input half seg_half as 128 cycles c of two pairs, in a fixed
// pipeline. A stage at offset o holds cycle c in clock cycle T + o + c, T
// being the cycle of the registered seg_start pulse:
//    0      seg_start registered, reads of the segment's 16 words begin
//    4      feed from the prefetch buffers              (tile_input)
//    5 .. 6 sample window; FFE taps k >= KE early       (tile_input, tile_ffe)
//    7 .. 8 FFE carry-save sum, FFE outputs y           (tile_ffe)
//    9 ..12 speculative decisions                       (tile_dfe_spec)
//   12      one-cycle DFE loop, register last_level     (tile_dfe_loop)
//   13 ..17 demapper with the resolved levels           (tile_demap)
//   17      correlations, word assembly                 (tile_corr, tile_output)
// Word w of the segment is complete at c = 8w + 15 and is written into the
// output SRAM in the next cycle unless the top reads; seg_done follows the
// write of word 14. With seg_start high in cycle C, word 0 is written in
// cycle C + 34 and seg_done is high in cycle C + 147 (at the earliest).
module rxdsp_tile
  import rxdsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,
  input  logic                          wr_en,
  input  logic [4:0]                    wr_addr,
  input  logic [BEAT_BITS-1:0]          wr_data,
  input  logic                          seg_start,
  input  logic                          seg_half,
  input  logic [COEF_BITS*N_TAPS-1:0]   coef_ffe,
  input  logic [DFE_BITS-1:0]           coef_dfe,
  input  logic                          rd_en,
  input  logic [4:0]                    rd_addr,
  output logic [OUT_BITS-1:0]           rd_data,
  output logic                          seg_done,
  output logic                          done_half,
  input  logic                          corr_snap,
  input  logic [3:0]                    corr_sel,
  output logic [CORR_BITS-1:0]          corr_data
);

  // Pin registers
  logic                        rst_q;
  logic                        wr_en_q;
  logic [4:0]                  wr_addr_q;
  logic [BEAT_BITS-1:0]        wr_data_q;
  logic                        seg_start_q;
  logic                        seg_half_q;
  logic [COEF_BITS*N_TAPS-1:0] coef_ffe_q;
  logic [DFE_BITS-1:0]         coef_dfe_q;
  logic                        rd_en_q;
  logic [4:0]                  rd_addr_q;
  logic                        corr_snap_q;
  logic [3:0]                  corr_sel_q;
  logic                        wr_clk;
  logic                        coef_clk;
  logic                        rdv;
  logic                        rdv2;
  logic                        rdo_clk;

  // Internal
  logic                        fd_vld;
  logic [6:0]                  fd_c;
  logic                        ffe_early_load;
  logic                        ffe_load;
  logic                        spec_load;
  logic                        spec_t_load;
  logic                        loop_zero;
  logic                        demap_load;
  logic                        bk_vld;
  logic [6:0]                  bk_c;
  logic                        bk_half;
  logic [6:0]                  dfe_d1;
  logic [8:0]                  dfe_d3;
  logic [9:0]                  dfe_d5;
  logic [16*SAMPLE_BITS-1:0]   xwin;
  logic [3:0]                  xneg_new;
  logic [35:0]                 y;
  logic [35:0]                 y_dem;
  logic [35:0]                 bhyp_a;
  logic [35:0]                 bhyp_b;
  logic [17:0]                 ahyp_a;
  logic [17:0]                 ahyp_b;
  logic                        warm;
  logic [5:0]                  last_level;
  logic [5:0]                  p_a;
  logic [5:0]                  b_a;
  logic [PAIR_BITS-1:0]        llr_a;
  logic [PAIR_BITS-1:0]        llr_b;
  logic [3:0]                  eneg;
  logic [3:0]                  lvlpos;
  logic [CORR_BITS-1:0]        corr_mux;
  logic [OUT_BITS-1:0]         rd_word;
  logic                        done;
  logic                        done_h;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                        unused_test;
  assign unused_test = test_mode | (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- inputs

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_en_q <= 1'b0;
      seg_start_q <= 1'b0;
      rd_en_q <= 1'b0;
      corr_snap_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      seg_start_q <= seg_start;
      rd_en_q <= rd_en;
      corr_snap_q <= corr_snap;
    end
  end

  always_ff @(posedge clk) begin
    seg_half_q <= seg_half;
    rd_addr_q <= rd_addr;
    corr_sel_q <= corr_sel;
  end

  // Write address and data: clocked only with a write
  clock_gate u_cg_wr (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gclk        (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // Coefficients: taken with the seg_start pulse, kept for the segment
  clock_gate u_cg_coef (
    .clk         (clk),
    .enable      (seg_start),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_ffe_q <= coef_ffe;
    coef_dfe_q <= coef_dfe;
  end

  // ---------------------------------------------------------------- blocks

  tile_control u_control (
    .clk            (clk),
    .rst            (rst_q),
    .seg_start      (seg_start_q),
    .seg_half       (seg_half_q),
    .coef_dfe       (coef_dfe_q),
    .fd_vld         (fd_vld),
    .fd_c           (fd_c),
    .ffe_early_load (ffe_early_load),
    .ffe_load       (ffe_load),
    .spec_load      (spec_load),
    .spec_t_load    (spec_t_load),
    .loop_zero      (loop_zero),
    .demap_load     (demap_load),
    .bk_vld         (bk_vld),
    .bk_c           (bk_c),
    .bk_half        (bk_half),
    .dfe_d1         (dfe_d1),
    .dfe_d3         (dfe_d3),
    .dfe_d5         (dfe_d5)
  );

  tile_input u_input (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .seg_start (seg_start_q),
    .seg_half  (seg_half_q),
    .wr_en     (wr_en_q),
    .wr_addr   (wr_addr_q),
    .wr_data   (wr_data_q),
    .fd_vld    (fd_vld),
    .fd_c      (fd_c),
    .xwin      (xwin)
  );

  tile_ffe u_ffe (
    .clk            (clk),
    .scan_en        (scan_en),
    .ffe_early_load (ffe_early_load),
    .ffe_load       (ffe_load),
    .coef           (coef_ffe_q),
    .xwin           (xwin),
    .y              (y)
  );

  tile_dfe_spec u_dfe_spec (
    .clk         (clk),
    .scan_en     (scan_en),
    .spec_load   (spec_load),
    .spec_t_load (spec_t_load),
    .loop_zero   (loop_zero),
    .dfe_d1      (dfe_d1),
    .dfe_d3      (dfe_d3),
    .dfe_d5      (dfe_d5),
    .y           (y),
    .bhyp_a      (bhyp_a),
    .bhyp_b      (bhyp_b),
    .ahyp_a      (ahyp_a),
    .ahyp_b      (ahyp_b),
    .warm        (warm),
    .y_dem       (y_dem)
  );

  tile_dfe_loop u_dfe_loop (
    .clk        (clk),
    .bhyp_a     (bhyp_a),
    .bhyp_b     (bhyp_b),
    .warm       (warm),
    .last_level (last_level),
    .p_a        (p_a),
    .b_a        (b_a)
  );

  tile_demap u_demap (
    .clk        (clk),
    .scan_en    (scan_en),
    .demap_load (demap_load),
    .dfe_d1     (dfe_d1),
    .dfe_d3     (dfe_d3),
    .dfe_d5     (dfe_d5),
    .y          (y_dem),
    .ahyp_a     (ahyp_a),
    .ahyp_b     (ahyp_b),
    .p_a        (p_a),
    .b_a        (b_a),
    .last_level (last_level),
    .llr_a      (llr_a),
    .llr_b      (llr_b),
    .eneg       (eneg),
    .lvlpos     (lvlpos)
  );

  // Signs of the newest four window samples
  for (genvar j = 0; j < 4; j++) begin : g_xneg
    assign xneg_new[j] = xwin[SAMPLE_BITS*(12 + j) + SAMPLE_BITS - 1];
  end

  tile_corr u_corr (
    .clk      (clk),
    .rst      (rst_q),
    .scan_en  (scan_en),
    .xneg_new (xneg_new),
    .eneg     (eneg),
    .lvlpos   (lvlpos),
    .bk_vld   (bk_vld),
    .bk_c     (bk_c),
    .snap     (corr_snap_q),
    .sel      (corr_sel_q),
    .corr     (corr_mux)
  );

  tile_output u_output (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .llr_a     (llr_a),
    .llr_b     (llr_b),
    .bk_vld    (bk_vld),
    .bk_c      (bk_c),
    .bk_half   (bk_half),
    .rd_en     (rd_en_q),
    .rd_addr   (rd_addr_q),
    .rd_word   (rd_word),
    .done      (done),
    .done_half (done_h)
  );

  // --------------------------------------------------------------- outputs

  // Read data: three cycles after rd_en, zero when not read
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rdv <= 1'b0;
      rdv2 <= 1'b0;
    end else begin
      rdv <= rd_en_q;
      rdv2 <= rdv;
    end
  end

  clock_gate u_cg_rdo (
    .clk         (clk),
    .enable      (rdv | rdv2 | rst_q),
    .test_enable (scan_en),
    .gclk        (rdo_clk)
  );

  always_ff @(posedge rdo_clk) begin
    if (rdv && !rst_q) begin
      rd_data <= rd_word;
    end else begin
      rd_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      seg_done <= 1'b0;
      done_half <= 1'b0;
    end else begin
      seg_done <= done;
      if (done) begin
        done_half <= done_h;
      end
    end
  end

  // Correlation: two cycles after corr_sel
  always_ff @(posedge clk) begin
    corr_data <= corr_mux;
  end

endmodule
