// Output read-back. Segments are read in stream order: once the next segment
// is reported done, its 15 words are read one a cycle. Each
// tile's read data is registered on arrival, and because a tile drives zeros
// when it is not read, the eight registers are merged with an OR. The per-tile
// registers load only around their tile's read window, which also loads the
// zeros that clear them afterwards.
module top_readback
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [7:0] seg_done,
  input  logic [7:0] done_half,
  output logic [7:0] rd_en,
  output logic [4:0] rd_addr,
  input  logic [7:0][OUT_BITS-1:0] rd_data,
  output logic [OUT_BITS-1:0] fec_data,
  output logic fec_valid
);

  // Segment completion from the tiles
  // Tiles finish in stream order, so a count of finished segments not yet
  // read is enough to pace the reads; the half comes from the tile itself.
  logic [7:0] done;
  logic [7:0] done_upper;
  logic [7:0] finished_half;
  logic [3:0] waiting;
  logic claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= '0;
      done_upper <= '0;
    end else begin
      done <= seg_done;
      done_upper <= done_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (rst) begin
        finished_half[tile] <= 1'b0;
      end else if (done[tile]) begin
        finished_half[tile] <= done_upper[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else if ((|done) && !claim) begin
      waiting <= waiting + 4'd1;
    end else if (!(|done) && claim) begin
      waiting <= waiting - 4'd1;
    end
  end

  // Read sequence
  logic active;
  logic [3:0] word;
  logic [2:0] tile_now;
  logic [2:0] tile_next;
  logic half_now;
  logic any_waiting;
  logic begin_now;
  logic last_word;
  logic continue_next;

  assign tile_next = tile_now + 3'd1;
  assign any_waiting = (waiting != 4'd0);
  assign begin_now = ~active & any_waiting;
  assign last_word = active & (word == 4'd14);
  assign continue_next = last_word & any_waiting;
  assign claim = begin_now | continue_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      word <= 4'd0;
      tile_now <= 3'd0;
      half_now <= 1'b0;
    end else if (begin_now) begin
      active <= 1'b1;
      word <= 4'd1;
      half_now <= finished_half[tile_now];
    end else if (last_word) begin
      active <= continue_next;
      word <= 4'd0;
      tile_now <= tile_next;
      half_now <= finished_half[tile_next];
    end else if (active) begin
      word <= word + 4'd1;
    end
  end

  // Read requests
  logic [4:0] issue_addr;

  assign issue_addr = begin_now ? {finished_half[tile_now], 4'd0} : {half_now, word};

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (rst) begin
        rd_en[tile] <= 1'b0;
      end else begin
        rd_en[tile] <= (begin_now | active) & (tile_now == 3'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_addr <= '0;
    end else if (begin_now | active) begin
      rd_addr <= issue_addr;
    end
  end

  // Return tags: rd_data is valid three cycles after rd_en at the tile
  logic [7:0] return_1;
  logic [7:0] return_2;
  logic [7:0] return_3;
  logic [7:0] return_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_1 <= '0;
      return_2 <= '0;
      return_3 <= '0;
      return_4 <= '0;
    end else begin
      return_1 <= rd_en;
      return_2 <= return_1;
      return_3 <= return_2;
      return_4 <= return_3;
    end
  end

  // Read data registers, one bank per tile
  logic [7:0][OUT_BITS-1:0] tile_word;
  logic [7:0] tile_word_clock;
  logic [OUT_BITS-1:0] merged_word;

  for (genvar tile = 0; tile < 8; tile++) begin : g_return
    logic [OUT_BITS-1:0] held_word;

    clock_gate u_cg_word (
      .clk(clk),
      .enable(return_3[tile] | return_4[tile] | rst),
      .test_enable(scan_en),
      .gclk(tile_word_clock[tile])
    );

    always_ff @(posedge tile_word_clock[tile]) begin
      held_word <= rd_data[tile];
    end

    assign tile_word[tile] = held_word;
  end

  always_comb begin
    merged_word = '0;
    for (int tile = 0; tile < 8; tile++) begin
      merged_word = merged_word | tile_word[tile];
    end
  end

  // Host output
  logic fec_clock;

  clock_gate u_cg_fec (
    .clk(clk),
    .enable(|return_4),
    .test_enable(scan_en),
    .gclk(fec_clock)
  );

  always_ff @(posedge fec_clock) begin
    fec_data <= merged_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= |return_4;
    end
  end

endmodule
