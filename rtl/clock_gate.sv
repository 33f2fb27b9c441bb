// Clock gate wrapper: the kit's integrated clock gate, latch on the low phase.
// gclk pulses in the cycles after a rising edge of clk that saw enable or
// test_enable high. test_enable is scan_en, so scan shift clocks every flop.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
