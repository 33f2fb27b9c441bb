// Behavioural model of the ASAP7 integrated clock gate ICGx2_ASAP7_75t_R,
// for simulation only. As the Liberty statetable: the internal node IQ
// follows ENA | SE while CLK is low and holds while CLK is high;
// GCLK = CLK & IQ.
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic iq;

  always_latch begin
    if (!CLK) begin
      iq = ENA | SE;
    end
  end

  assign GCLK = CLK & iq;

endmodule
