// Reset synchronizer: assertion and release both reach the domain on clock edges.
// The flops have no reset of their own, so the input is sampled like any other
// asynchronous level. In test mode the reset port drives the domain directly.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_in_n;
    stage2 <= stage1;
  end

  assign rst = test_mode ? ~rst_in_n : stage2;

endmodule
