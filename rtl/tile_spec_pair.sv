// Speculative joint decisions of one pair, for each of the six previous
// levels p (four stages, offsets 9 to 12). y1 arrives at offset 8, y0 (from
// the shared delay line) at offset 10.
//
// With t(p) = z0 + 80 = y0 - fb(p) + 80 and R(a) the slice distance of row a,
// the metric of row a is RowM(a) = |t - 32a| + R(a). Split the rows at
// h = floor(t / 32): rows a <= h have RowM = F(a) + t with F(a) = R(a) - 32a,
// rows a > h have RowM = G(a) - t with G(a) = R(a) + 32a. So the winner is
// the lowest-index argmin PL(h) of F over 0..h or the lowest-index argmin
// PR(h) of G over h+1..5, and PL(h) wins exactly when
//   2t <= Theta(h) = G(PR(h)) - F(PL(h)),
// which keeps the lowest a on a tie. PL, PR and Theta do not depend on p.
//   E1: w(a) = y1 - fb(a)
//   E2: slices, R(a) and b*(a)
//   E3: pairwise compares, PL(h), PR(h), Theta(h); t(p) = y0 + 80 - fb(p)
//   E4: per p the decision a*(p) and its second level b*(a*(p)), one-hot
module tile_spec_pair (
  input  logic        clk,
  input  logic [8:0]  y1,
  input  logic [8:0]  y0_e2,
  input  logic [6:0]  d1,
  input  logic [8:0]  d3,
  input  logic [9:0]  d5,
  input  logic [6:0]  td1,
  input  logic [8:0]  td3,
  input  logic [9:0]  td5,
  input  logic        zero,
  output logic [35:0] bhyp,
  output logic [17:0] ahyp
);

  // Registers, and the arrays assigned to them whole, are packed arrays, so
  // that every reading names each flop alike (outer dimensions ascending,
  // element 0 in the top bits, as the arrays were unpacked before); s11_t and
  // s12_t keep elements signed
  typedef logic signed [10:0] s11_t;
  typedef logic signed [11:0] s12_t;
  // E1
  s11_t [0:5]         w_e1;
  // E2
  logic [0:5][9:0]    r_c;
  logic [0:5][2:0]    bst_c;
  logic [0:5][9:0]    r_e2;
  logic [0:5][2:0]    bst_e2;
  // E3
  s11_t [0:5]         t_c;
  logic signed [11:0] dlt [6][6];
  logic signed [11:0] psi [6][6];
  logic               lf [6][6];
  logic               lg [6][6];
  logic [5:0]         pl_c [6];
  logic [5:0]         pr_c [6];
  s12_t [0:4]         th_c;
  logic [19:0]        pl_q;
  logic [19:0]        pr_q;
  logic [5:0]         pl_e3 [6];
  logic [5:0]         pr_e3 [6];
  s12_t [0:4]         th_e3;
  s11_t [0:5]         t_e3;
  logic [0:5][2:0]    bst_e3;
  // E4
  logic [35:0]        bhyp_c;
  logic [17:0]        ahyp_c;

  // E1: w(a) = y1 - fb(a), with fb(a) = (2a - 5) d
  always_ff @(posedge clk) begin
    w_e1[0] <= 11'(signed'(y1)) + 11'(signed'(d5));
    w_e1[1] <= 11'(signed'(y1)) + 11'(signed'(d3));
    w_e1[2] <= 11'(signed'(y1)) + 11'(signed'(d1));
    w_e1[3] <= 11'(signed'(y1)) - 11'(signed'(d1));
    w_e1[4] <= 11'(signed'(y1)) - 11'(signed'(d3));
    w_e1[5] <= 11'(signed'(y1)) - 11'(signed'(d5));
  end

  // E2 (the neighbour outputs of the slices serve the demapper only)
  for (genvar a = 0; a < 6; a++) begin : g_slice
    /* verilator lint_off UNUSEDSIGNAL */
    logic       unused_upos;
    logic       unused_nb_up;
    logic       unused_nb_dn;
    logic [3:0] unused_hq;
    /* verilator lint_on UNUSEDSIGNAL */

    tile_slice #(
      .EDGE ((a == 0) || (a == 5))
    ) u_slice (
      .w     (w_e1[a]),
      .r     (r_c[a]),
      .bst   (bst_c[a]),
      .upos  (unused_upos),
      .nb_up (unused_nb_up),
      .nb_dn (unused_nb_dn),
      .hq    (unused_hq)
    );
  end

  always_ff @(posedge clk) begin
    r_e2 <= r_c;
    bst_e2 <= bst_c;
  end

  // E3: pairwise differences dlt(i, j) = R(j) - R(i) for i < j
  //   lf(i, j): F(j) < F(i)     <=> dlt < 32 (j - i)
  //   lg(i, j): G(j) < G(i)     <=> dlt < -32 (j - i)
  //   psi(i, j) = G(j) - F(i)   =   dlt + 32 (i + j)
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (i < j) begin
          dlt[i][j] = signed'({2'b00, r_e2[j]}) - signed'({2'b00, r_e2[i]});
          lf[i][j] = (dlt[i][j] < 12'(32 * (j - i)));
          lg[i][j] = (dlt[i][j] < 12'(-32 * (j - i)));
          psi[i][j] = dlt[i][j] + 12'(32 * (i + j));
        end else begin
          dlt[i][j] = '0;
          lf[i][j] = 1'b0;
          lg[i][j] = 1'b0;
          psi[i][j] = '0;
        end
      end
    end
  end

  // PL(h), h = 0..5: one-hot lowest-index argmin of F over 0..h
  always_comb begin
    for (int h = 0; h < 6; h++) begin
      for (int i = 0; i < 6; i++) begin
        pl_c[h][i] = (i <= h);
        for (int j = 0; j < i; j++) begin
          pl_c[h][i] = pl_c[h][i] & lf[j][i];
        end
        for (int j = i + 1; j <= h; j++) begin
          pl_c[h][i] = pl_c[h][i] & ~lf[i][j];
        end
      end
    end
  end

  // PR(h), index hh = h + 1 = 0..5: one-hot lowest-index argmin of G over hh..5
  always_comb begin
    for (int hh = 0; hh < 6; hh++) begin
      for (int j = 0; j < 6; j++) begin
        pr_c[hh][j] = (j >= hh);
        for (int i = hh; i < j; i++) begin
          pr_c[hh][j] = pr_c[hh][j] & lg[i][j];
        end
        for (int k = j + 1; k < 6; k++) begin
          pr_c[hh][j] = pr_c[hh][j] & ~lg[j][k];
        end
      end
    end
  end

  // t(p) = z0 + 80 = y0 + 80 - fb(p)
  assign t_c[0] = 11'(signed'(y0_e2)) + 11'sd80 + 11'(signed'(td5));
  assign t_c[1] = 11'(signed'(y0_e2)) + 11'sd80 + 11'(signed'(td3));
  assign t_c[2] = 11'(signed'(y0_e2)) + 11'sd80 + 11'(signed'(td1));
  assign t_c[3] = 11'(signed'(y0_e2)) + 11'sd80 - 11'(signed'(td1));
  assign t_c[4] = 11'(signed'(y0_e2)) + 11'sd80 - 11'(signed'(td3));
  assign t_c[5] = 11'(signed'(y0_e2)) + 11'sd80 - 11'(signed'(td5));

  // Theta(h) = psi(PL(h), PR(h)), h = 0..4
  always_comb begin
    for (int h = 0; h < 5; h++) begin
      th_c[h] = '0;
      for (int i = 0; i <= h; i++) begin
        for (int j = h + 1; j < 6; j++) begin
          if (pl_c[h][i] && pr_c[h + 1][j]) begin
            th_c[h] = th_c[h] | psi[i][j];
          end
        end
      end
    end
  end

  // Only the bits that can be set are kept: PL(h) bits 0..h for h >= 1
  // (PL(0) is row 0), PR(hh) bits hh..5 for hh <= 4 (PR(5) is row 5)
  function automatic int pl_at(input int h, input int i);
    return (h - 1) * (h + 2) / 2 + i;
  endfunction

  function automatic int pr_at(input int hh, input int j);
    return hh * (13 - hh) / 2 + j - hh;
  endfunction

  always_ff @(posedge clk) begin
    for (int h = 1; h < 6; h++) begin
      for (int i = 0; i <= h; i++) begin
        pl_q[pl_at(h, i)] <= pl_c[h][i];
      end
    end
    for (int hh = 0; hh < 5; hh++) begin
      for (int j = hh; j < 6; j++) begin
        pr_q[pr_at(hh, j)] <= pr_c[hh][j];
      end
    end
    th_e3 <= th_c;
    t_e3 <= t_c;
    bst_e3 <= bst_e2;
  end

  always_comb begin
    for (int h = 0; h < 6; h++) begin
      for (int i = 0; i < 6; i++) begin
        if (h == 0) begin
          pl_e3[h][i] = (i == 0);
        end else if (i <= h) begin
          pl_e3[h][i] = pl_q[pl_at(h, i)];
        end else begin
          pl_e3[h][i] = 1'b0;
        end
      end
    end
    for (int hh = 0; hh < 6; hh++) begin
      for (int j = 0; j < 6; j++) begin
        if (hh == 5) begin
          pr_e3[hh][j] = (j == 5);
        end else if (j >= hh) begin
          pr_e3[hh][j] = pr_q[pr_at(hh, j)];
        end else begin
          pr_e3[hh][j] = 1'b0;
        end
      end
    end
  end

  // E4: per previous level p, pick the side of t(p) and the winner
  always_comb begin
    logic signed [5:0]  hs;
    logic [6:0]         hsel;
    logic signed [11:0] th;
    logic [5:0]         plsel;
    logic [5:0]         prsel;
    logic               left;
    logic [5:0]         ast;
    logic [5:0]         bh;
    logic [2:0]         aenc;
    for (int p = 0; p < 6; p++) begin
      hs = t_e3[p][10:5];
      // hsel[0]: h < 0; hsel[1 + h]: h = 0..4; hsel[6]: h >= 5
      hsel[0] = hs[5];
      for (int h = 0; h < 5; h++) begin
        hsel[1 + h] = (hs == 6'(h));
      end
      hsel[6] = ~hs[5] & (hs >= 6'sd5);
      th = '0;
      plsel = hsel[6] ? pl_e3[5] : 6'd0;
      prsel = hsel[0] ? pr_e3[0] : 6'd0;
      for (int h = 0; h < 5; h++) begin
        if (hsel[1 + h]) begin
          th = th | th_e3[h];
          plsel = plsel | pl_e3[h];
          prsel = prsel | pr_e3[h + 1];
        end
      end
      left = hsel[6] | (~hsel[0] & (signed'({t_e3[p], 1'b0}) <= th));
      ast = left ? plsel : prsel;
      bh = '0;
      aenc = '0;
      for (int a = 0; a < 6; a++) begin
        for (int b = 0; b < 6; b++) begin
          bh[b] = bh[b] | (ast[a] & (bst_e3[a] == 3'(b)));
        end
        if (ast[a]) begin
          aenc = aenc | 3'(a);
        end
      end
      bhyp_c[6*p +: 6] = bh;
      ahyp_c[3*p +: 3] = aenc;
    end
  end

  always_ff @(posedge clk) begin
    bhyp <= zero ? 36'd0 : bhyp_c;
    ahyp <= ahyp_c;
  end

endmodule
