// Segment sequencing of the tile.
//
// Cycle T is the cycle in which the registered seg_start pulse is high. The
// tile then processes the segment as 128 cycles c = 0 .. 127, two pairs per
// cycle (pair A = 2c, pair B = 2c + 1). A pipeline stage at offset o holds
// cycle c in clock cycle T + o + c. The feed counter is at offset 4, the
// token line carries valid, first (c = 0) and last (c = 127) down to the
// points where per-segment registers switch, and the back-end counter gives
// c at offset 17 (LLRs, correlation and output).
//
// The DFE tap products d, 3d and 5d are built here by shift and add from the
// segment's latched tap; the FFE, speculation and demapper latch them when
// cycle 0 reaches them, so that back-to-back segments each keep their set.
module tile_control
  import rxdsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                seg_start,
  input  logic                seg_half,
  input  logic [DFE_BITS-1:0] coef_dfe,
  output logic                fd_vld,
  output logic [6:0]          fd_c,
  output logic                ffe_early_load,
  output logic                ffe_load,
  output logic                spec_load,
  output logic                spec_t_load,
  output logic                loop_zero,
  output logic                demap_load,
  output logic                bk_vld,
  output logic [6:0]          bk_c,
  output logic                bk_half,
  output logic [6:0]          dfe_d1,
  output logic [8:0]          dfe_d3,
  output logic [9:0]          dfe_d5
);

  logic [3:1]  st;
  logic        half_pend;
  logic [11:5] tk_vld;
  logic [16:5] tk_first;
  logic [11:5] tk_last;

  // Start pulse delayed to offset 3; the feed counter starts at offset 4
  always_ff @(posedge clk) begin
    if (rst) begin
      st <= '0;
    end else begin
      st <= {st[2:1], seg_start};
    end
  end

  // The segment's half, kept until the back end starts the segment
  always_ff @(posedge clk) begin
    if (rst) begin
      half_pend <= 1'b0;
    end else if (seg_start) begin
      half_pend <= seg_half;
    end
  end

  // Feed counter: cycle c of the segment at offset 4
  always_ff @(posedge clk) begin
    if (rst) begin
      fd_vld <= 1'b0;
      fd_c <= '0;
    end else if (st[3]) begin
      fd_vld <= 1'b1;
      fd_c <= '0;
    end else if (fd_vld) begin
      fd_vld <= (fd_c != 7'd127);
      fd_c <= fd_c + 7'd1;
    end
  end

  // Token line
  always_ff @(posedge clk) begin
    if (rst) begin
      tk_vld <= '0;
      tk_first <= '0;
      tk_last <= '0;
    end else begin
      tk_vld <= {tk_vld[10:5], fd_vld};
      tk_first <= {tk_first[15:5], fd_vld & (fd_c == 7'd0)};
      tk_last <= {tk_last[10:5], fd_vld & (fd_c == 7'd127)};
    end
  end

  // The FFE window holds cycle c at offset 6: the coefficients of its late
  // group load as cycle 0 enters, those of its early group a cycle before
  assign ffe_early_load = fd_vld & (fd_c == 7'd0);
  assign ffe_load = tk_first[5];
  // The speculation computes w(a) from the FFE outputs at offset 8, and
  // t(p) from its stage at offset 10
  assign spec_load = tk_first[7];
  assign spec_t_load = tk_first[9];
  // The loop input register (offset 12) loads a cycle that is not a valid non-last cycle
  assign loop_zero = rst | ~tk_vld[11] | tk_last[11];
  // The demapper computes from the loop outputs at offset 13
  assign demap_load = tk_first[12];

  // Back-end counter: cycle c at offset 17
  always_ff @(posedge clk) begin
    if (rst) begin
      bk_vld <= 1'b0;
      bk_c <= '0;
      bk_half <= 1'b0;
    end else if (tk_first[16]) begin
      bk_vld <= 1'b1;
      bk_c <= '0;
      bk_half <= half_pend;
    end else if (bk_vld) begin
      bk_vld <= (bk_c != 7'd127);
      bk_c <= bk_c + 7'd1;
    end
  end

  // DFE level products by shift and add: d, 3d = 2d + d, 5d = 4d + d
  assign dfe_d1 = coef_dfe;
  assign dfe_d3 = {coef_dfe[6], coef_dfe, 1'b0} + {{2{coef_dfe[6]}}, coef_dfe};
  assign dfe_d5 = {coef_dfe[6], coef_dfe, 2'b00} + {{3{coef_dfe[6]}}, coef_dfe};

endmodule
