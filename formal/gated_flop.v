// Flop behind the clock gate model: the gated clock net carries the enable,
// and the flop steps on the formal clock and loads only while it is high
(* techmap_celltype = "$dff" *)
module gated_flop (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] next = CLK ? D : Q;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(next),
    .Q(Q)
  );
endmodule
