// Clock gate read as a wire, for proofs on the data path only
module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  assign gclk = clk;
endmodule
