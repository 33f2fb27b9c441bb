// The one-cycle DFE loop.
//
// last_level is the one-hot level of the last symbol decided (pair B's
// second symbol). In the cycle that the speculation register holds cycle c,
// last_level is pair A's previous level: it selects pair A's second level
// among its six decisions, which selects pair B's among its six, which is
// the next value. The warm-up term loads level index 2; in that cycle pair
// B's decisions are all zero, so the value is exactly one-hot.
// p_a and b_a register pair A's previous and second level (offset 13);
// last_level then holds pair B's second level.
module tile_dfe_loop (
  input  logic        clk,
  input  logic [35:0] bhyp_a,
  input  logic [35:0] bhyp_b,
  input  logic        warm,
  output logic [5:0]  last_level,
  output logic [5:0]  p_a,
  output logic [5:0]  b_a
);

  logic [5:0] sel_a;
  logic [5:0] sel_b;

  always_comb begin
    sel_a = '0;
    sel_b = '0;
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 6; p++) begin
        sel_a[k] = sel_a[k] | (last_level[p] & bhyp_a[6*p + k]);
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < 6; p++) begin
        sel_b[k] = sel_b[k] | (sel_a[p] & bhyp_b[6*p + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    last_level <= {3'b000, warm, 2'b00} | sel_b;
  end

  always_ff @(posedge clk) begin
    p_a <= last_level;
    b_a <= sel_a;
  end

endmodule
