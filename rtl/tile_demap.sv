// Demapper of both pairs with the resolved levels (offsets 13 to 17).
//
// The FFE outputs come at offset 13 (delayed in tile_dfe_spec) to meet the
// loop's resolved levels: pair A's previous level p_a and second level b_a, pair
// B's previous level b_a and second level last_level. Outputs at offset 17:
// the two pairs' LLRs, the signs of the four symbols' errors and whether
// each symbol's previous level is non-negative (for the correlations).
module tile_demap (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        demap_load,
  input  logic [6:0]  dfe_d1,
  input  logic [8:0]  dfe_d3,
  input  logic [9:0]  dfe_d5,
  input  logic [35:0] y,
  input  logic [17:0] ahyp_a,
  input  logic [17:0] ahyp_b,
  input  logic [5:0]  p_a,
  input  logic [5:0]  b_a,
  input  logic [5:0]  last_level,
  output logic [14:0] llr_a,
  output logic [14:0] llr_b,
  output logic [3:0]  eneg,
  output logic [3:0]  lvlpos
);

  logic        dp_clk;
  logic [6:0]  d1;
  logic [8:0]  d3;
  logic [9:0]  d5;
  logic [17:0] ahyp_a_q;
  logic [17:0] ahyp_b_q;

  // Level products of the segment, clocked once per segment
  clock_gate u_cg_dp (
    .clk         (clk),
    .enable      (demap_load),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  always_ff @(posedge dp_clk) begin
    d1 <= dfe_d1;
    d3 <= dfe_d3;
    d5 <= dfe_d5;
  end

  // Decisions from offset 12 to 13
  always_ff @(posedge clk) begin
    ahyp_a_q <= ahyp_a;
    ahyp_b_q <= ahyp_b;
  end

  tile_demap_pair u_pair_a (
    .clk    (clk),
    .y0     (y[8:0]),
    .y1     (y[17:9]),
    .p      (p_a),
    .b      (b_a),
    .ahyp   (ahyp_a_q),
    .d1     (d1),
    .d3     (d3),
    .d5     (d5),
    .llr    (llr_a),
    .eneg   (eneg[1:0]),
    .lvlpos (lvlpos[1:0])
  );

  tile_demap_pair u_pair_b (
    .clk    (clk),
    .y0     (y[26:18]),
    .y1     (y[35:27]),
    .p      (b_a),
    .b      (last_level),
    .ahyp   (ahyp_b_q),
    .d1     (d1),
    .d3     (d3),
    .d5     (d5),
    .llr    (llr_b),
    .eneg   (eneg[3:2]),
    .lvlpos (lvlpos[3:2])
  );

endmodule
