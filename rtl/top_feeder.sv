// Input feeder. Accepted beats are numbered in segments of 15, and segment n is
// written to tile n mod 8, half (n / 8) mod 2, words 1 to 15. The last beat of a
// segment is written in the same cycle as word 0 of the next segment's tile, and
// after a reset tile 0 gets a zero word 0 before the first beat is taken. Each
// tile's seg_start follows the write of its segment's last word by one cycle.
module top_feeder
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic beat_valid,
  input  logic set_loaded,
  output logic beat_take,
  output logic [7:0] wr_en,
  output logic [7:0][4:0] wr_addr,
  output logic [BEAT_BITS-1:0] wr_data,
  output logic [7:0] seg_start,
  output logic [7:0] seg_half
);

  logic [2:0] warm_count;
  logic zero_write;
  logic feeder_ready;
  logic [3:0] word;
  logic [3:0] segment;
  logic [3:0] next_segment;
  logic last_beat;
  logic finish;
  logic [2:0] finish_tile;
  logic finish_half;

  // Warm-up after reset
  // The zero word waits a few cycles so that the tiles, whose reset is
  // registered once more on each side of the pin, are out of reset to take it.
  always_ff @(posedge clk) begin
    if (rst) begin
      warm_count <= 3'd0;
    end else if (warm_count != 3'd7) begin
      warm_count <= warm_count + 3'd1;
    end
  end

  assign zero_write = (warm_count == 3'd6);
  assign feeder_ready = (warm_count == 3'd7);
  assign beat_take = beat_valid & set_loaded & feeder_ready;

  // Beat and segment numbering
  assign last_beat = (word == 4'd15);
  assign next_segment = segment + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= 4'd1;
      segment <= 4'd0;
    end else if (beat_take) begin
      if (last_beat) begin
        word <= 4'd1;
        segment <= next_segment;
      end else begin
        word <= word + 4'd1;
      end
    end
  end

  // Write bus
  always_ff @(posedge clk) begin
    wr_data <= beat_data & {BEAT_BITS{~zero_write}};
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (rst) begin
        wr_en[tile] <= 1'b0;
        wr_addr[tile] <= 5'd0;
      end else if (beat_take && segment[2:0] == 3'(tile)) begin
        wr_en[tile] <= 1'b1;
        wr_addr[tile] <= {segment[3], word};
      end else if (beat_take && last_beat && next_segment[2:0] == 3'(tile)) begin
        wr_en[tile] <= 1'b1;
        wr_addr[tile] <= {next_segment[3], 4'd0};
      end else if (zero_write && tile == 0) begin
        wr_en[tile] <= 1'b1;
        wr_addr[tile] <= 5'd0;
      end else begin
        wr_en[tile] <= 1'b0;
      end
    end
  end

  // Segment start strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      finish_tile <= 3'd0;
      finish_half <= 1'b0;
    end else begin
      finish <= beat_take & last_beat;
      finish_tile <= segment[2:0];
      finish_half <= segment[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      if (rst) begin
        seg_start[tile] <= 1'b0;
        seg_half[tile] <= 1'b0;
      end else if (finish && finish_tile == 3'(tile)) begin
        seg_start[tile] <= 1'b1;
        seg_half[tile] <= finish_half;
      end else begin
        seg_start[tile] <= 1'b0;
      end
    end
  end

endmodule
