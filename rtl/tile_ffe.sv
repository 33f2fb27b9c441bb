// FFE of the tile: four symbols per cycle, N_TAPS taps with two precursors.
//
// The window holds x[4c - 8 + r] at sample r while it is at offset 6 for
// cycle c. Symbol 4c + q needs x[4c + q + 2 - k] for tap k: sample
// q + 10 - k of that window, or sample q + 14 - k of the window one cycle
// earlier. The taps k >= KE (the older samples) are reduced to a carry-save
// pair one cycle early, from the earlier window (register at offset 6); the
// taps k < KE join that pair in the second reduction (offset 7), which also
// holds the rounding term. Stage 2 (offset 8) adds sum and carry, shifts by
// 5 and saturates to 9 bits:
//   y = sat9((acc + 16) >>> 5)
// For cycle 0 of a segment the earlier window's older slots hold the
// previous segment, so the early group reads samples 4 to 11 from a copy of
// the window that is cleared as the segment's first chunk enters.
// The coefficients are Booth coded from the segment's latched set; each
// group's copy loads as the segment's cycle 0 reaches it.
module tile_ffe
  import rxdsp_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          ffe_early_load,
  input  logic                          ffe_load,
  input  logic [COEF_BITS*N_TAPS-1:0]   coef,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16*SAMPLE_BITS-1:0]     xwin,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*9-1:0]                y
);

  localparam int PW = 20;
  // Taps of the late group (0 .. KE-1) and of the early group (KE .. N_TAPS-1)
  localparam int KE = (N_TAPS + 1) / 2;
  localparam int NE = N_TAPS - KE;
  // Sign-extension constants of all taps' Booth rows, and the rounding term
  localparam logic [PW-1:0] CROW = PW'(16 - N_TAPS * 128 * 85);

  // The early group has no constant row: its rows are non-negative and add
  // up to at most 21760 per tap, so its sum and carry fit in EW bits
  function automatic int bits_for(input int v);
    int b;
    b = 0;
    while ((1 << b) <= v) begin
      b++;
    end
    return b;
  endfunction

  localparam int EW = bits_for(NE * 21760);

  logic                             coef_clk;
  logic                             early_clk;
  logic [12*N_TAPS-1:0]             bc_in;
  logic [12*KE-1:0]                 bc;
  logic [12*NE-1:0]                 bc_e;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8*SAMPLE_BITS-1:0]         xsh;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SAMPLE_BITS*KE-1:0]        xt [4];
  logic [SAMPLE_BITS*NE-1:0]        xe [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0]                    ce_s [4];
  logic [PW-1:0]                    ce_c [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PW-1:0]                    cs_s [4];
  logic [PW-1:0]                    cs_c [4];
  // Registers are packed arrays, so that every reading names each flop alike
  // (outer dimension ascending, element 0 in the top bits, as the arrays were
  // unpacked before)
  logic [0:3][EW-1:0]               ce_s_q;
  logic [0:3][EW-1:0]               ce_c_q;
  logic [0:3][PW-1:0]               cs_s_q;
  logic [0:3][PW-1:0]               cs_c_q;
  logic signed [PW-1:0]             acc [4];
  logic signed [PW-6:0]             acc_sh [4];
  logic signed [8:0]                ysat [4];

  // Radix-4 Booth code of each coefficient: digit j of c is
  // -2 c[2j+1] + c[2j] + c[2j-1], coded as {neg, two, one}
  always_comb begin
    logic [8:0] ce;
    logic       b2;
    logic       b1;
    logic       b0;
    for (int k = 0; k < N_TAPS; k++) begin
      ce = {coef[COEF_BITS*k +: COEF_BITS], 1'b0};
      for (int j = 0; j < 4; j++) begin
        b0 = ce[2*j];
        b1 = ce[2*j + 1];
        b2 = ce[2*j + 2];
        bc_in[12*k + 3*j] = b1 ^ b0;
        bc_in[12*k + 3*j + 1] = (b2 & ~b1 & ~b0) | (~b2 & b1 & b0);
        bc_in[12*k + 3*j + 2] = b2 & ~(b1 & b0);
      end
    end
  end

  // Segment coefficients, each group clocked once per segment
  clock_gate u_cg_early (
    .clk         (clk),
    .enable      (ffe_early_load),
    .test_enable (scan_en),
    .gclk        (early_clk)
  );

  always_ff @(posedge early_clk) begin
    bc_e <= bc_in[12*N_TAPS-1:12*KE];
  end

  clock_gate u_cg_coef (
    .clk         (clk),
    .enable      (ffe_load),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    bc <= bc_in[12*KE-1:0];
  end

  // Samples 4 to 11 of the window, cleared as the segment's first chunk
  // enters; samples 4 to 7 stay clear with the second chunk, as in the window
  always_ff @(posedge clk) begin
    if (ffe_early_load || ffe_load) begin
      xsh[4*SAMPLE_BITS-1:0] <= '0;
    end else begin
      xsh[4*SAMPLE_BITS-1:0] <= xwin[12*SAMPLE_BITS-1:8*SAMPLE_BITS];
    end
    if (ffe_early_load) begin
      xsh[8*SAMPLE_BITS-1:4*SAMPLE_BITS] <= '0;
    end else begin
      xsh[8*SAMPLE_BITS-1:4*SAMPLE_BITS] <= xwin[16*SAMPLE_BITS-1:12*SAMPLE_BITS];
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_sym
    // Early group: from the window of the cycle before
    for (genvar k = KE; k < N_TAPS; k++) begin : g_early
      if (q + 14 - k >= 12) begin : g_new
        assign xe[q][SAMPLE_BITS*(k - KE) +: SAMPLE_BITS] = xwin[SAMPLE_BITS*(q + 14 - k) +: SAMPLE_BITS];
      end else begin : g_old
        assign xe[q][SAMPLE_BITS*(k - KE) +: SAMPLE_BITS] = xsh[SAMPLE_BITS*(q + 10 - k) +: SAMPLE_BITS];
      end
    end

    tile_ffe_csa #(
      .NT (NE),
      .NX (0),
      .HC (1'b0),
      .PW (PW)
    ) u_csa_early (
      .x     (xe[q]),
      .bc    (bc_e),
      .xr    ('0),
      .sum   (ce_s[q]),
      .carry (ce_c[q])
    );

    // Late group: from the cycle's own window, with the early pair
    for (genvar k = 0; k < KE; k++) begin : g_tap
      assign xt[q][SAMPLE_BITS*k +: SAMPLE_BITS] = xwin[SAMPLE_BITS*(q + 10 - k) +: SAMPLE_BITS];
    end

    tile_ffe_csa #(
      .NT   (KE),
      .NX   (2),
      .HC   (1'b1),
      .PW   (PW),
      .CROW (CROW)
    ) u_csa (
      .x     (xt[q]),
      .bc    (bc),
      .xr    ({PW'(ce_c_q[q]), PW'(ce_s_q[q])}),
      .sum   (cs_s[q]),
      .carry (cs_c[q])
    );
  end

  // Stage 0 (offset 6): early carry-save pair; stage 1 (offset 7): all taps
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      ce_s_q[q] <= ce_s[q][EW-1:0];
      ce_c_q[q] <= ce_c[q][EW-1:0];
      cs_s_q[q] <= cs_s[q];
      cs_c_q[q] <= cs_c[q];
    end
  end

  // Stage 2: sum, shift, saturate
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      acc[q] = cs_s_q[q] + cs_c_q[q];
      acc_sh[q] = acc[q][PW-1:5];
      if (acc_sh[q] > 255) begin
        ysat[q] = 9'sd255;
      end else if (acc_sh[q] < -256) begin
        ysat[q] = -9'sd256;
      end else begin
        ysat[q] = acc_sh[q][8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      y[9*q +: 9] <= ysat[q];
    end
  end

endmodule
