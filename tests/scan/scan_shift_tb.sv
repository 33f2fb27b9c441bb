// Scan shift through the routed netlists of rxdsp_tile and rxdsp
`timescale 1ns/1ps

// Shifts a pattern into every chain and checks that it comes out after the
// chain's length, with the polarity that the chain's QN outputs give
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;
  localparam int CHECKED = 320;

  int length[CHAINS];
  bit inverted[CHAINS];
  int longest;
  int cycles;
  int failures;
  int first_failure[CHAINS];
  logic sent[CHAINS][$];
  logic [31:0] lfsr[CHAINS];

  // Alternating bits, walking ones, walking zeros, then random bits
  function automatic logic pattern_bit(int chain, int index);
    if (index < 64) return 1'((index + chain) % 2);
    if (index < 128) return 1'((index - 64) % 17 == chain % 17);
    if (index < 192) return 1'((index - 128) % 17 != (chain + 5) % 17);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int chains_found;
    clock = 1'b0;
    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("chains=%d", chains_found) || chains_found != CHAINS) begin
      $error("SCAN SHIFT FAIL: the netlist has %0d chains, the testbench %0d", chains_found, CHAINS);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", c), inverted[c]) || length[c] < 1) begin
        $error("SCAN SHIFT FAIL: no length for chain %0d", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 32'h1234_5679 + 32'(c) * 32'h0101_0101;
      first_failure[c] = -1;
    end
    cycles = longest - 1 + CHECKED;

    // One bit a cycle: drive while the clock is low, check after the rising edge
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c].push_back(pattern_bit(c, k));
        scan_in[c] = sent[c][k];
      end
      #(PERIOD / 2);
      clock = 1'b1;
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] - 1 && first_failure[c] < 0 && scan_out[c] !== (sent[c][k - length[c] + 1] ^ inverted[c])) begin
          first_failure[c] = k;
          failures++;
          $display("chain %0d (length %0d): scan_out %b after shift %0d, expected %b", c, length[c], scan_out[c], k + 1,
                   sent[c][k - length[c] + 1] ^ inverted[c]);
        end
      end
      #(PERIOD / 4);
      clock = 1'b0;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts, the longest chain %0d flops", CHAINS, cycles, longest);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

module scan_shift_tile_tb;

  wire clock;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) driver (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  rxdsp_tile dut (
    .clk(clock),
    .rst(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_en(1'b0),
    .wr_addr('0),
    .wr_data('0),
    .seg_start(1'b0),
    .seg_half(1'b0),
    .coef_ffe('0),
    .coef_dfe('0),
    .rd_en(1'b0),
    .rd_addr('0),
    .rd_data(),
    .seg_done(),
    .done_half(),
    .corr_snap(1'b0),
    .corr_sel('0),
    .corr_data()
  );

endmodule

// Both clocks run together at the shift period; no chain mixes them
module scan_shift_top_tb;

  wire clock;
  wire [35:0] scan_in;
  wire [35:0] scan_out;

  scan_shift_driver #(.CHAINS(36)) driver (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  rxdsp dut (
    .clk(clock),
    .rst_n(1'b1),
    .adc_data('0),
    .adc_valid(1'b0),
    .adc_phase(),
    .fec_data(),
    .fec_valid(),
    .hclk(clock),
    .hresetn(1'b1),
    .ahb_sel(1'b0),
    .ahb_addr('0),
    .ahb_trans('0),
    .ahb_write(1'b0),
    .ahb_size('0),
    .ahb_burst('0),
    .ahb_prot('0),
    .ahb_wdata('0),
    .ahb_ready(1'b1),
    .ahb_readyout(),
    .ahb_rdata(),
    .ahb_resp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
