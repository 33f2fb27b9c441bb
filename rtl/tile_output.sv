// Output side of the tile: word assembly, a two-word write buffer and the
// output SRAM, whose port the top's reads win.
//
// At offset 17 cycle c gives pair A (2c) and pair B (2c + 1). Output word w
// holds pairs 16w + 15 .. 16w + 30, so chunk i = c[2:0] of word
// w = c[6:3] - 1 is {pair A of cycle c, pair B of cycle c - 1}, at bits
// 30i + 29 : 30i. Chunks 0 to 6 wait in the assembly register; with chunk 7
// the whole word goes into the write buffer. A buffered word is written
// whenever the top is not reading. seg_done is raised when word 14 of a
// segment is written.
module tile_output
  import rxdsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [PAIR_BITS-1:0] llr_a,
  input  logic [PAIR_BITS-1:0] llr_b,
  input  logic                bk_vld,
  input  logic [6:0]          bk_c,
  input  logic                bk_half,
  input  logic                rd_en,
  input  logic [4:0]          rd_addr,
  output logic [OUT_BITS-1:0] rd_word,
  output logic                done,
  output logic                done_half
);

  localparam int CH = 2 * PAIR_BITS;

  logic [PAIR_BITS-1:0] b_prev;
  logic [6:0]           asm_we;
  logic [6:0]           asm_clk;
  logic [CH-1:0]        asm_ch [7];
  logic                 push;
  logic [OUT_BITS-1:0]  push_data;
  logic [3:0]           push_word;
  logic [1:0]           wb_vld;
  logic                 wb_head;
  logic                 wb_tail;
  logic [1:0]           wb_ld;
  logic [1:0]           wb_clk;
  logic [OUT_BITS-1:0]  wb_data [2];
  logic [3:0]           wb_word [2];
  logic                 wb_half [2];
  logic                 pop;
  logic [OUT_BITS-1:0]  head_data;
  logic [3:0]           head_word;
  logic                 head_half;
  logic                 ram_ce;
  logic [5:0]           ram_addr;
  logic [255:0]         ram_wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]         ram_rd;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pair B waits one cycle for the next cycle's pair A
  always_ff @(posedge clk) begin
    b_prev <= llr_b;
  end

  // Assembly chunks, each clocked once per word
  for (genvar i = 0; i < 7; i++) begin : g_asm
    assign asm_we[i] = bk_vld & (bk_c[2:0] == 3'(i));

    clock_gate u_cg (
      .clk         (clk),
      .enable      (asm_we[i]),
      .test_enable (scan_en),
      .gclk        (asm_clk[i])
    );

    logic [CH-1:0] chunk;

    always_ff @(posedge asm_clk[i]) begin
      chunk <= {llr_a, b_prev};
    end

    assign asm_ch[i] = chunk;
  end

  // A word is complete with chunk 7, for c = 15 .. 127
  assign push = bk_vld & (bk_c[2:0] == 3'd7) & (bk_c[6:3] != 4'd0);
  assign push_word = bk_c[6:3] - 4'd1;

  always_comb begin
    push_data[OUT_BITS-1:7*CH] = {llr_a, b_prev};
    for (int i = 0; i < 7; i++) begin
      push_data[CH*i +: CH] = asm_ch[i];
    end
  end

  // Write buffer: two entries, filled at the tail, written from the head
  assign head_data = wb_head ? wb_data[1] : wb_data[0];
  assign head_word = wb_head ? wb_word[1] : wb_word[0];
  assign head_half = wb_head ? wb_half[1] : wb_half[0];
  assign pop = wb_vld[wb_head] & ~rd_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_vld <= '0;
      wb_head <= 1'b0;
      wb_tail <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        wb_vld[k] <= (wb_vld[k] & ~(pop & (wb_head == 1'(k)))) | (push & (wb_tail == 1'(k)));
      end
      if (pop) begin
        wb_head <= ~wb_head;
      end
      if (push) begin
        wb_tail <= ~wb_tail;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_wb
    assign wb_ld[k] = push & (wb_tail == 1'(k));

    clock_gate u_cg (
      .clk         (clk),
      .enable      (wb_ld[k]),
      .test_enable (scan_en),
      .gclk        (wb_clk[k])
    );

    logic [OUT_BITS-1:0] data;
    logic [3:0]          word;
    logic                half;

    always_ff @(posedge wb_clk[k]) begin
      data <= push_data;
      word <= push_word;
      half <= bk_half;
    end

    assign wb_data[k] = data;
    assign wb_word[k] = word;
    assign wb_half[k] = half;
  end

  // SRAM port: the top's reads win
  assign ram_ce = rd_en | pop;
  assign ram_addr = rd_en ? {1'b0, rd_addr} : {1'b0, head_half, head_word};
  assign ram_wd = {{(256-OUT_BITS){1'b0}}, head_data};

  sram_64x256 u_sram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (pop),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  assign rd_word = ram_rd[OUT_BITS-1:0];

  // The segment's last word is in the SRAM after this cycle's write
  assign done = pop & (head_word == 4'd14);
  assign done_half = head_half;

  // The write buffer never overflows
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!push || !wb_vld[wb_tail] || (pop && (wb_head == wb_tail))));

endmodule
