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

  // Test-mode bypass
  // The bypass is built from kit cells so that synthesis cannot add a
  // consensus term that lets the raw reset past test_mode = 0.
  logic test_mode_n;
  logic rst_pin;

  INVx1_ASAP7_75t_R u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_inv (
    .A(rst_in_n),
    .Y(rst_pin)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_pin),
    .B1(test_mode_n),
    .B2(stage2),
    .Y(rst)
  );

endmodule
