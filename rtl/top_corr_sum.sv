// Snapshot collection in the compute domain. A start strobes corr_snap to
// every tile and takes the loop state, then corr_sel walks 0 .. N_TAPS, each
// index held for four cycles. The eight tiles' values are registered, added in
// a three-stage tree, and shifted into the result registers, which have no
// reset so that a finished snapshot survives a compute reset.
module top_corr_sum
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start,
  output logic done,
  output logic corr_snap,
  output logic [3:0] corr_sel,
  input  logic [7:0][CORR_BITS-1:0] corr_data,
  input  logic [7:0] phase,
  input  logic [19:0] integrator,
  output logic [N_TAPS:0][CORR_SUM_BITS-1:0] corr_sum,
  output logic [27:0] loop_state
);

  localparam int SEL_STEPS = 4 * (N_TAPS + 1);
  localparam int SEL_FIRST = 4;

  // Walk
  logic busy;
  logic [6:0] step;
  logic [6:0] sel_step;
  logic sel_active;
  logic [6:0] tag;
  logic [3:0] captured;
  logic capture;

  assign sel_step = step - 7'(SEL_FIRST);
  assign sel_active = busy & (step >= 7'(SEL_FIRST)) & (step < 7'(SEL_FIRST + SEL_STEPS));
  assign capture = tag[6];
  assign done = capture & (captured == 4'(N_TAPS));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      captured <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      captured <= '0;
    end else if (done) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 7'd1;
      if (capture) begin
        captured <= captured + 4'd1;
      end
    end
  end

  // Tile controls and capture tags
  // A tag marks the second cycle of each index, so the sample is taken in the
  // middle of the four cycles whatever the tile's read latency within 0 to 3.
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_snap <= 1'b0;
      corr_sel <= '0;
      tag <= '0;
    end else begin
      corr_snap <= start;
      if (sel_active) begin
        corr_sel <= 4'(sel_step[6:2]);
      end
      tag <= {tag[5:0], sel_active & (sel_step[1:0] == 2'd1)};
    end
  end

  // Adder tree
  logic tree_clock;
  logic [7:0][CORR_BITS-1:0] tile_value;
  logic signed [CORR_BITS:0] sum_4 [4];
  logic signed [CORR_BITS+1:0] sum_2 [2];
  logic signed [CORR_BITS+2:0] sum_1;

  clock_gate u_cg_tree (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    tile_value <= corr_data;
  end

  always_ff @(posedge tree_clock) begin
    for (int index = 0; index < 4; index++) begin
      sum_4[index] <= (CORR_BITS+1)'($signed(tile_value[2*index])) + (CORR_BITS+1)'($signed(tile_value[2*index+1]));
    end
  end

  always_ff @(posedge tree_clock) begin
    for (int index = 0; index < 2; index++) begin
      sum_2[index] <= (CORR_BITS+2)'(sum_4[2*index]) + (CORR_BITS+2)'(sum_4[2*index+1]);
    end
  end

  always_ff @(posedge tree_clock) begin
    sum_1 <= (CORR_BITS+3)'(sum_2[0]) + (CORR_BITS+3)'(sum_2[1]);
  end

  // Results
  logic result_clock;
  logic loop_clock;

  clock_gate u_cg_result (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    corr_sum[N_TAPS] <= CORR_SUM_BITS'(sum_1);
    for (int index = 0; index < N_TAPS; index++) begin
      corr_sum[index] <= corr_sum[index + 1];
    end
  end

  clock_gate u_cg_loop (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(loop_clock)
  );

  always_ff @(posedge loop_clock) begin
    loop_state <= {integrator, phase};
  end

endmodule
