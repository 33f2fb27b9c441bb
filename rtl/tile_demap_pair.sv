// Soft demapper of one pair with the resolved previous level (offsets 14
// to 17).
//
// Inputs at offset 13: the FFE outputs y0, y1, the previous level p and the
// second level b (one-hot, from the loop) and the six first-level decisions.
// The metric of point (a, b) is M(a, b) = A(a) + B(a, b) with
// A(a) = |z0 - V(a)| = |t - 32a|, t = z0 + 80, and B(a, b) = |w(a) - V(b)|.
// With RowM(a) = A(a) + R(a) the least metric of row a, Mmin = RowM(a*) and
// dA(a) = RowM(a) - Mmin, the least metric with label bit i flipped is
//   D[i] = min over a of dA(a) + X_i(a),
// where X_i(a) = 0 if the best point of row a already has the flipped bit,
// else the extra distance to the nearest point of the row that has it:
// 32 - 2|u| for the neighbour level on the side of u, and 32 or more for
// any other level. Only mag = min(3, floor(D / 8)) is needed, so every term
// saturates at 31, and mag is the least of the per-row magnitudes.
//   D1: t, w(a), the decision's levels and label
//   D2: slices of the six rows, A(a), A(a*), error signs
//   D3: dA(a) and the per-row, per-bit extra terms
//   D4: the five LLRs {Ldec[i], mag[i]}
module tile_demap_pair (
  input  logic        clk,
  input  logic [8:0]  y0,
  input  logic [8:0]  y1,
  input  logic [5:0]  p,
  input  logic [5:0]  b,
  input  logic [17:0] ahyp,
  input  logic [6:0]  d1,
  input  logic [8:0]  d3,
  input  logic [9:0]  d5,
  output logic [14:0] llr,
  output logic [1:0]  eneg,
  output logic [1:0]  lvlpos
);

  // Label of point (a, b) of the cross constellation
  function automatic logic [1:0] gray2(input logic [2:0] v);
    logic [1:0] g;
    case (v)
      3'd0: g = 2'b00;
      3'd1: g = 2'b01;
      3'd2: g = 2'b11;
      default: g = 2'b10;
    endcase
    return g;
  endfunction

  function automatic logic [4:0] label(input logic [2:0] la, input logic [2:0] lb);
    logic [4:0] l;
    if (la == 3'd0) begin
      l = {3'b100, gray2(lb - 3'd1)};
    end else if (la == 3'd5) begin
      l = {3'b110, gray2(lb - 3'd1)};
    end else if (lb == 3'd0) begin
      l = {3'b101, gray2(la - 3'd1)};
    end else if (lb == 3'd5) begin
      l = {3'b111, gray2(la - 3'd1)};
    end else begin
      l = {1'b0, gray2(la - 3'd1), gray2(lb - 3'd1)};
    end
    return l;
  endfunction

  // Registers, and the arrays assigned to them whole, are packed arrays, so
  // that every reading names each flop alike (outer dimensions ascending,
  // element 0 in the top bits, as the arrays were unpacked before); s11_t
  // keeps elements signed
  typedef logic signed [10:0] s11_t;
  // D1
  logic [9:0]         pmag;
  logic               pneg;
  logic [2:0]         a_c;
  logic [2:0]         b_c;
  logic signed [10:0] t_d1;
  s11_t [0:5]         w_d1;
  logic [2:0]         a_d1;
  logic [4:0]         ldec_d1;
  logic [1:0]         lvl_d1;
  // D2
  logic [0:5][9:0]    r_c;
  logic [0:5][2:0]    bst_c;
  logic [5:0]         upos_c;
  logic [5:0]         nbu_c;
  logic [5:0]         nbd_c;
  logic [0:5][3:0]    hq_c;
  logic [0:5][9:0]    r_d2;
  logic [0:5][2:0]    bst_d2;
  logic [5:0]         nbu_d2;
  logic [5:0]         nbd_d2;
  logic [0:5][3:0]    hq_d2;
  logic [0:5][9:0]    am_c;
  logic [9:0]         amin_c;
  logic [0:5][9:0]    am_d2;
  logic [9:0]         amin_d2;
  logic [5:0]         a_d2;
  logic [4:0]         ldec_d2;
  logic [1:0]         lvl_d2;
  logic [1:0]         eneg_d2;
  // D3
  logic [0:5][4:0]      da_c;
  logic [0:5][0:4][1:0] xc_c;
  logic [0:5][4:0]      da_d3;
  logic [0:5][0:4][1:0] xc_d3;
  logic [0:5][3:0]      hq_d3;
  logic [4:0]         ldec_d3;
  logic [1:0]         lvl_d3;
  logic [1:0]         eneg_d3;
  // D4
  logic [14:0]        llr_c;

  // D1: resolved decision and the equalized values. fb(p) = (2p - 5) d is
  // taken as a magnitude d, 3d or 5d and a sign (negative for p < 3).
  always_comb begin
    pmag = '0;
    a_c = '0;
    b_c = '0;
    for (int k = 0; k < 6; k++) begin
      if (p[k]) begin
        a_c = a_c | ahyp[3*k +: 3];
      end
      if (b[k]) begin
        b_c = b_c | 3'(k);
      end
    end
    if (p[0] || p[5]) begin
      pmag = d5;
    end else if (p[1] || p[4]) begin
      pmag = 10'(signed'(d3));
    end else begin
      pmag = 10'(signed'(d1));
    end
    pneg = p[3] | p[4] | p[5];
  end

  always_ff @(posedge clk) begin
    t_d1 <= 11'(signed'(y0)) + 11'sd80 + 11'(signed'(pmag ^ {10{pneg}})) + 11'(pneg);
    w_d1[0] <= 11'(signed'(y1)) + 11'(signed'(d5));
    w_d1[1] <= 11'(signed'(y1)) + 11'(signed'(d3));
    w_d1[2] <= 11'(signed'(y1)) + 11'(signed'(d1));
    w_d1[3] <= 11'(signed'(y1)) - 11'(signed'(d1));
    w_d1[4] <= 11'(signed'(y1)) - 11'(signed'(d3));
    w_d1[5] <= 11'(signed'(y1)) - 11'(signed'(d5));
    a_d1 <= a_c;
    ldec_d1 <= label(a_c, b_c);
    lvl_d1 <= {(a_c >= 3'd3), pneg};
  end

  // D2: slices of the six rows
  for (genvar a = 0; a < 6; a++) begin : g_slice
    tile_slice #(
      .EDGE ((a == 0) || (a == 5))
    ) u_slice (
      .w     (w_d1[a]),
      .r     (r_c[a]),
      .bst   (bst_c[a]),
      .upos  (upos_c[a]),
      .nb_up (nbu_c[a]),
      .nb_dn (nbd_c[a]),
      .hq    (hq_c[a])
    );
  end

  // A(a) = |z0 - V(a)| = |t - 32a|, and that of the decided row
  always_comb begin
    logic signed [11:0] ta;
    logic signed [11:0] tm;
    for (int a = 0; a < 6; a++) begin
      ta = 12'(t_d1) - 12'(32 * a);
      am_c[a] = ta[11] ? 10'(-ta) : ta[9:0];
    end
    tm = 12'(t_d1) - signed'({4'b0000, a_d1, 5'b00000});
    amin_c = tm[11] ? 10'(-tm) : tm[9:0];
  end

  always_ff @(posedge clk) begin
    r_d2 <= r_c;
    am_d2 <= am_c;
    amin_d2 <= amin_c;
    bst_d2 <= bst_c;
    nbu_d2 <= nbu_c;
    nbd_d2 <= nbd_c;
    hq_d2 <= hq_c;
    for (int a = 0; a < 6; a++) begin
      a_d2[a] <= (a_d1 == 3'(a));
    end
    ldec_d2 <= ldec_d1;
    lvl_d2 <= lvl_d1;
    // error signs: e0 = z0 - V(a*) = t - 32a*, e1 = w(a*) - V(b*)
    eneg_d2[0] <= (t_d1 < signed'({3'b000, a_d1, 5'b00000}));
    eneg_d2[1] <= 1'b0;
    for (int a = 0; a < 6; a++) begin
      if (a_d1 == 3'(a)) begin
        eneg_d2[1] <= ~upos_c[a];
      end
    end
  end

  // D3: row metrics relative to the least, and the extra terms
  always_comb begin
    logic [9:0]         rmin;
    logic signed [12:0] dsum;
    rmin = '0;
    for (int a = 0; a < 6; a++) begin
      if (a_d2[a]) begin
        rmin = rmin | r_d2[a];
      end
    end
    for (int a = 0; a < 6; a++) begin
      dsum = 13'(am_d2[a]) + 13'(r_d2[a]) - 13'(amin_d2) - 13'(rmin);
      da_c[a] = (dsum > 13'sd31) ? 5'd31 : dsum[4:0];
    end
  end

  always_comb begin
    logic [4:0] lrow;
    logic [4:0] lnb;
    logic [2:0] nb;
    logic       has;
    logic       eq;
    logic       dif;
    for (int a = 0; a < 6; a++) begin
      lrow = label(3'(a), bst_d2[a]);
      nb = nbu_d2[a] ? (bst_d2[a] + 3'd1) : (bst_d2[a] - 3'd1);
      lnb = label(3'(a), nb);
      has = nbu_d2[a] | nbd_d2[a];
      for (int i = 0; i < 5; i++) begin
        eq = (lrow[i] == ldec_d2[i]);
        dif = has & (lnb[i] != lrow[i]);
        // 2'b00: none, 2'b01: the neighbour (2 hq), 2'b10: saturated
        xc_c[a][i] = {eq & ~dif, eq & dif};
      end
    end
  end

  always_ff @(posedge clk) begin
    da_d3 <= da_c;
    xc_d3 <= xc_c;
    hq_d3 <= hq_d2;
    ldec_d3 <= ldec_d2;
    lvl_d3 <= lvl_d2;
    eneg_d3 <= eneg_d2;
  end

  // D4: magnitudes
  always_comb begin
    logic [5:0] s;
    logic [4:0] x;
    logic [1:0] m;
    logic [1:0] mag;
    for (int i = 0; i < 5; i++) begin
      mag = 2'd3;
      for (int a = 0; a < 6; a++) begin
        if (xc_d3[a][i][1]) begin
          x = 5'd31;
        end else if (xc_d3[a][i][0]) begin
          x = {hq_d3[a], 1'b0};
        end else begin
          x = 5'd0;
        end
        s = 6'(da_d3[a]) + 6'(x);
        m = (s >= 6'd24) ? 2'd3 : s[4:3];
        if (m < mag) begin
          mag = m;
        end
      end
      llr_c[3*i +: 3] = {ldec_d3[i], mag};
    end
  end

  always_ff @(posedge clk) begin
    llr <= llr_c;
    eneg <= eneg_d3;
    lvlpos <= lvl_d3;
  end

endmodule
