// DFE speculation: the segment's level products and, for both pairs of a
// cycle, the six speculative decisions (offsets 9 to 12).
//
// bhyp_x[6p + k] is high when pair x, given previous level p, decides second
// level k; ahyp_x[3p +: 3] is its first level. Pair B's decisions are
// cleared, and warm is set, when the register takes a cycle that is not a
// valid non-last cycle, so that the loop then loads the warm-up level.
module tile_dfe_spec (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        spec_load,
  input  logic        spec_t_load,
  input  logic        loop_zero,
  input  logic [6:0]  dfe_d1,
  input  logic [8:0]  dfe_d3,
  input  logic [9:0]  dfe_d5,
  input  logic [35:0] y,
  output logic [35:0] bhyp_a,
  output logic [35:0] bhyp_b,
  output logic [17:0] ahyp_a,
  output logic [17:0] ahyp_b,
  output logic        warm,
  output logic [35:0] y_dem
);

  logic       dp_clk;
  logic       dpt_clk;
  logic [6:0] d1;
  logic [8:0] d3;
  logic [9:0] d5;
  logic [6:0] t_d1;
  logic [8:0] t_d3;
  logic [9:0] t_d5;

  // Level products of the segment, clocked once per segment: one copy for
  // the stage of w(a) (offset 9), one for the stage of t(p) (offset 11)
  clock_gate u_cg_dp (
    .clk         (clk),
    .enable      (spec_load),
    .test_enable (scan_en),
    .gclk        (dp_clk)
  );

  always_ff @(posedge dp_clk) begin
    d1 <= dfe_d1;
    d3 <= dfe_d3;
    d5 <= dfe_d5;
  end

  clock_gate u_cg_dpt (
    .clk         (clk),
    .enable      (spec_t_load),
    .test_enable (scan_en),
    .gclk        (dpt_clk)
  );

  always_ff @(posedge dpt_clk) begin
    t_d1 <= dfe_d1;
    t_d3 <= dfe_d3;
    t_d5 <= dfe_d5;
  end

  // FFE outputs from offset 8 to offset 13, for t(p) here and the demapper
  // (a packed array, so that every reading names each flop alike; ascending,
  // element 0 in the top bits, as the array was unpacked before)
  logic [0:4][35:0] y_dly;

  always_ff @(posedge clk) begin
    y_dly[0] <= y;
    for (int k = 1; k < 5; k++) begin
      y_dly[k] <= y_dly[k - 1];
    end
  end

  assign y_dem = y_dly[4];

  tile_spec_pair u_pair_a (
    .clk  (clk),
    .y1    (y[17:9]),
    .y0_e2 (y_dly[1][8:0]),
    .d1   (d1),
    .d3   (d3),
    .d5   (d5),
    .td1  (t_d1),
    .td3  (t_d3),
    .td5  (t_d5),
    .zero (1'b0),
    .bhyp (bhyp_a),
    .ahyp (ahyp_a)
  );

  tile_spec_pair u_pair_b (
    .clk  (clk),
    .y1    (y[35:27]),
    .y0_e2 (y_dly[1][26:18]),
    .d1   (d1),
    .d3   (d3),
    .d5   (d5),
    .td1  (t_d1),
    .td3  (t_d3),
    .td5  (t_d5),
    .zero (loop_zero),
    .bhyp (bhyp_b),
    .ahyp (ahyp_b)
  );

  always_ff @(posedge clk) begin
    warm <= loop_zero;
  end

endmodule
