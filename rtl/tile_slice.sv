// One-dimensional slice of a row of the joint slicer (combinational).
//
// For the row of first level a, w = y1 - fb(a) is sliced to the nearest
// level index b* (the count of thresholds -64, -32, 0, 32, 64 that w meets;
// ties go up). Rows a = 0 and a = 5 (EDGE) clamp b* to 1 .. 4. With
// u = w - V(b*):
//   r     = |u|
//   upos  = u >= 0
// Near the grid (|u| <= 16), the next-nearest level on the side of u is
// 32 - 2|u| further than b*; every other level of the row is 32 or more
// further. nb_up / nb_dn flag that neighbour (it exists and u != 0), and
// hq = 16 - |u| gives its distance as 2 * hq.
module tile_slice #(
  parameter bit EDGE = 1'b0
) (
  input  logic signed [10:0] w,
  output logic [9:0]         r,
  output logic [2:0]         bst,
  output logic               upos,
  output logic               nb_up,
  output logic               nb_dn,
  output logic [3:0]         hq
);

  localparam logic signed [10:0] OFF = EDGE ? 11'sd48 : 11'sd80;
  localparam logic [2:0] LV_MIN = EDGE ? 3'd1 : 3'd0;
  localparam logic [2:0] LV_MAX = EDGE ? 3'd4 : 3'd5;

  logic               ge_m64;
  logic               ge_m32;
  logic               ge_0;
  logic               ge_32;
  logic               ge_64;
  logic [2:0]         cnt;
  logic               near;
  logic               high;
  logic signed [4:0]  ulow;
  logic [4:0]         uabs;
  logic [9:0]         r_hi;
  logic [9:0]         r_lo;

  assign ge_m64 = (w >= -11'sd64);
  assign ge_m32 = (w >= -11'sd32);
  assign ge_0 = ~w[10];
  assign ge_32 = (w >= 11'sd32);
  assign ge_64 = (w >= 11'sd64);

  assign cnt = 3'(ge_m64) + 3'(ge_m32) + 3'(ge_0) + 3'(ge_32) + 3'(ge_64);

  // Region where the nearest grid level (pitch 32, at 16 mod 32) is in the row
  if (EDGE) begin : g_edge
    assign near = ge_m64 & ~ge_64;
    assign high = ge_64;
    assign bst = (cnt < 3'd1) ? 3'd1 : ((cnt > 3'd4) ? 3'd4 : cnt);
  end else begin : g_inner
    assign near = (w >= -11'sd96) & (w < 11'sd96);
    assign high = (w >= 11'sd96);
    assign bst = cnt;
  end

  // Residual to the nearest grid level: (w mod 32) - 16
  assign ulow = {~w[4], w[3:0]};
  assign uabs = ulow[4] ? 5'(-ulow) : 5'(ulow);

  // Distance beyond the outer level of the row
  assign r_hi = 10'(w - OFF);
  assign r_lo = 10'(-OFF - w);

  always_comb begin
    if (near) begin
      r = {5'd0, uabs};
    end else if (high) begin
      r = r_hi;
    end else begin
      r = r_lo;
    end
  end

  assign upos = near ? w[4] : high;
  assign nb_up = near & ~ulow[4] & (ulow != 5'sd0) & (bst != LV_MAX);
  assign nb_dn = near & ulow[4] & (bst != LV_MIN);
  assign hq = 4'(5'd16 - uabs);

endmodule
