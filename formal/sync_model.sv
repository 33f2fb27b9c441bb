// Two-flop synchronizer with a first flop that may resolve one edge late
module sync_model (
  input  logic clk,
  input  logic level,
  input  logic late,
  output logic first,
  output logic q
);

  logic level_before;

  // A change of level that arrived in the last cycle is taken at this edge,
  // or, when late is set, at the next one.
  always_ff @(posedge clk) begin
    level_before <= level;
    first <= late ? level_before : level;
    q <= first;
  end

endmodule
