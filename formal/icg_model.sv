// Clock gate cell for the proof
// Every flop of the proof steps on the one formal clock, so the gated clock
// net carries the enable instead. gated_flop.v then turns the flops on that
// net into enable flops, which is what the cell does for a settled enable.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic unused_clock;

  assign unused_clock = CLK;
  assign GCLK = ENA | SE;

endmodule
