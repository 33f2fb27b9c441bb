// Carry-save sum of products of FFE taps (combinational).
//
// Each coefficient arrives radix-4 Booth coded (four digits of {neg, two,
// one}, coded once per segment). Digit j of tap k adds digit * x at weight
// 4^j as an 8-bit row r = (neg ? ~m : m), m = x or 2x, plus neg at the row's
// lowest bit. The sign bit of r is inverted and its -2^7 is left to a
// constant row (CROW, given by the parent for all taps, with the rounding
// term), so that no row needs sign extension. NX further rows (a carry-save
// pair from another group of taps) join the tree. Layers of 3:2 compressors
// reduce all rows to a sum and a carry; totals are modulo 2^PW.
module tile_ffe_csa #(
  parameter int            NT = 4,
  parameter int            NX = 0,
  parameter bit            HC = 1'b0,
  parameter int            PW = 20,
  parameter logic [PW-1:0] CROW = '0
) (
  input  logic [7*NT-1:0]            x,
  input  logic [12*NT-1:0]           bc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(NX > 0 ? NX : 1)*PW-1:0] xr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PW-1:0]              sum,
  output logic [PW-1:0]              carry
);

  // Rows: four per tap, one per tap for the last digit's neg bit, the
  // extra rows and the constant
  localparam int NR = 5 * NT + NX + (HC ? 1 : 0);

  function automatic int rows_after(input int n, input int levels);
    int r;
    r = n;
    for (int l = 0; l < levels; l++) begin
      r = 2 * (r / 3) + (r % 3);
    end
    return r;
  endfunction

  function automatic int level_count(input int n);
    int r;
    int l;
    r = n;
    l = 0;
    while (r > 2) begin
      r = 2 * (r / 3) + (r % 3);
      l++;
    end
    return l;
  endfunction

  localparam int NL = level_count(NR);

  logic [PW-1:0] rows [NR];

  // Partial product rows
  always_comb begin
    logic [7:0] xe;
    logic [7:0] m;
    logic [7:0] r;
    logic       neg;
    logic       two;
    logic       one;
    logic       neg_prev;
    for (int k = 0; k < NT; k++) begin
      xe = {x[7*k + 6], x[7*k +: 7]};
      neg_prev = 1'b0;
      for (int j = 0; j < 4; j++) begin
        neg = bc[12*k + 3*j + 2];
        two = bc[12*k + 3*j + 1];
        one = bc[12*k + 3*j];
        if (one) begin
          m = xe;
        end else if (two) begin
          m = {xe[6:0], 1'b0};
        end else begin
          m = 8'd0;
        end
        r = m ^ {8{neg}};
        rows[4*k + j] = PW'({~r[7], r[6:0]}) << (2*j);
        if (j > 0) begin
          rows[4*k + j] = rows[4*k + j] | (PW'(neg_prev) << (2*j - 2));
        end
        neg_prev = neg;
      end
      rows[4*NT + k] = PW'(neg_prev) << 6;
    end
    for (int i = 0; i < NX; i++) begin
      rows[5*NT + i] = xr[PW*i +: PW];
    end
    if (HC) begin
      rows[NR - 1] = CROW;
    end
  end

  // Layers of 3:2 compressors
  logic [PW-1:0] lv [NL + 1][NR];

  always_comb begin
    for (int i = 0; i < NR; i++) begin
      lv[0][i] = rows[i];
    end
    for (int l = 0; l < NL; l++) begin
      for (int i = 0; i < NR; i++) begin
        lv[l + 1][i] = '0;
      end
      for (int g = 0; g < rows_after(NR, l) / 3; g++) begin
        lv[l + 1][2*g] = lv[l][3*g] ^ lv[l][3*g + 1] ^ lv[l][3*g + 2];
        lv[l + 1][2*g + 1] = ((lv[l][3*g] & lv[l][3*g + 1]) | (lv[l][3*g] & lv[l][3*g + 2]) | (lv[l][3*g + 1] & lv[l][3*g + 2])) << 1;
      end
      for (int i = 0; i < rows_after(NR, l) % 3; i++) begin
        lv[l + 1][2 * (rows_after(NR, l) / 3) + i] = lv[l][3 * (rows_after(NR, l) / 3) + i];
      end
    end
  end

  assign sum = lv[NL][0];
  assign carry = lv[NL][1];

endmodule
