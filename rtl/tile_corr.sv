// Sign-sign tap correlations (offset 17), snapshot and select.
//
// For every symbol s of the output pairs 15 to 254 (cycle 7 pair B, cycles
// 8 to 126, cycle 127 pair A):
//   corr[k]      += sg(e[s]) * sg(x[s + 2 - k])     k = 0 .. N_TAPS-1
//   corr[N_TAPS] += sg(e[s]) * sg(V(k[s - 1]))
// A product is +1 when the two signs agree. The accumulators are 16-bit
// signed and saturate symbol by symbol, in symbol order: for steps d_1..d_4
// with prefix sums S_j, max M and min m, the four saturating steps give
//   acc + S_4                 if neither rail is passed,
//   32767 + S_4 - M           if acc + M > 32767,
//   -32768 + S_4 - m          if acc + m < -32768.
// A snapshot copies them and clears them in the same cycle (the cycle's own
// products then start the new count).
// The sample signs come from the newest window slot (offset 5), delayed to
// offset 17, where sign r of the 16-sample window is that of x[4c - 8 + r].
module tile_corr
  import rxdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [3:0]           xneg_new,
  input  logic [3:0]           eneg,
  input  logic [3:0]           lvlpos,
  input  logic                 bk_vld,
  input  logic [6:0]           bk_c,
  input  logic                 snap,
  input  logic [3:0]           sel,
  output logic [CORR_BITS-1:0] corr
);

  localparam int NC = N_TAPS + 1;

  // Registers are packed arrays, so that every reading names each flop alike
  // (outer dimensions ascending, element 0 in the top bits, as the arrays were
  // unpacked before); corr_t keeps the accumulators' elements signed
  typedef logic signed [CORR_BITS-1:0] corr_t;
  logic [0:13][3:0]           xs_dly;
  logic [15:0]                xneg;
  logic [3:0]                 msk;
  logic signed [3:0]          ps [NC];
  logic signed [3:0]          pmax [NC];
  logic signed [3:0]          pmin [NC];
  corr_t [0:NC-1]             acc;
  logic signed [CORR_BITS-1:0] acc_nx [NC];
  logic                       snap_clk;
  corr_t [0:NC-1]             snp;

  // Sample signs: f(k) enters at offset 5 + k; f(c + 1) is needed at 17 + c
  always_ff @(posedge clk) begin
    xs_dly[0] <= xneg_new;
    for (int k = 1; k < 14; k++) begin
      xs_dly[k] <= xs_dly[k - 1];
    end
  end

  assign xneg = {xs_dly[10], xs_dly[11], xs_dly[12], xs_dly[13]};

  // Symbols counted in this cycle
  always_comb begin
    if (!bk_vld) begin
      msk = 4'b0000;
    end else if (bk_c == 7'd7) begin
      msk = 4'b1100;
    end else if (bk_c == 7'd127) begin
      msk = 4'b0011;
    end else if (bk_c > 7'd7) begin
      msk = 4'b1111;
    end else begin
      msk = 4'b0000;
    end
  end

  // Steps of the counted symbols, their prefix sums, least and greatest
  always_comb begin
    logic signed [3:0] d;
    for (int k = 0; k < NC; k++) begin
      ps[k] = '0;
      pmax[k] = -4'sd4;
      pmin[k] = 4'sd4;
      for (int q = 0; q < 4; q++) begin
        if (!msk[q]) begin
          d = 4'sd0;
        end else if (k < N_TAPS) begin
          d = (eneg[q] == xneg[q + 10 - k]) ? 4'sd1 : -4'sd1;
        end else begin
          d = (eneg[q] == ~lvlpos[q]) ? 4'sd1 : -4'sd1;
        end
        ps[k] = ps[k] + d;
        if (ps[k] > pmax[k]) begin
          pmax[k] = ps[k];
        end
        if (ps[k] < pmin[k]) begin
          pmin[k] = ps[k];
        end
      end
    end
  end

  // Saturating accumulation, symbol by symbol
  always_comb begin
    logic signed [CORR_BITS:0] hi;
    logic signed [CORR_BITS:0] lo;
    for (int k = 0; k < NC; k++) begin
      hi = (CORR_BITS+1)'(acc[k]) + (CORR_BITS+1)'(pmax[k]);
      lo = (CORR_BITS+1)'(acc[k]) + (CORR_BITS+1)'(pmin[k]);
      if (hi > (CORR_BITS+1)'(32767)) begin
        acc_nx[k] = 16'sd32767 + CORR_BITS'(ps[k] - pmax[k]);
      end else if (lo < -(CORR_BITS+1)'(32768)) begin
        acc_nx[k] = -16'sd32768 + CORR_BITS'(ps[k] - pmin[k]);
      end else begin
        acc_nx[k] = acc[k] + CORR_BITS'(ps[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NC; k++) begin
      if (rst) begin
        acc[k] <= '0;
      end else if (snap) begin
        acc[k] <= CORR_BITS'(ps[k]);
      end else begin
        acc[k] <= acc_nx[k];
      end
    end
  end

  // Snapshot, clocked only on request (read only after a request)
  clock_gate u_cg_snap (
    .clk         (clk),
    .enable      (snap),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snp <= acc;
  end

  // Select
  always_comb begin
    corr = '0;
    for (int k = 0; k < NC; k++) begin
      if (sel == 4'(k)) begin
        corr = snp[k];
      end
    end
  end

endmodule
