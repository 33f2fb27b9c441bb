// Input side of the tile: the input SRAM, three words of prefetch and the
// sample window.
//
// The feeder writes the SRAM through the registered write port and always
// wins. From a segment start the tile reads the segment's 16 words in order
// into a ring of three word buffers whenever a buffer is free (or is being
// emptied in that cycle) and the port is not being written. The feed takes
// four samples per cycle from the head buffer, chunk fd_c[2:0], and shifts
// them into the window xwin. While the feed is at cycle c (offset 4), xwin
// holds samples 4c - 12 .. 4c + 3; one cycle later (offset 6 for cycle c)
// it holds samples x[4c - 8] .. x[4c + 7], sample x[4c - 8 + r] at bits
// 7r + 6 : 7r. Samples before word 0 are zero: the two older slots are
// cleared as the second chunk of the segment enters.
module tile_input
  import rxdsp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     seg_start,
  input  logic                     seg_half,
  input  logic                     wr_en,
  input  logic [4:0]               wr_addr,
  input  logic [BEAT_BITS-1:0]     wr_data,
  input  logic                     fd_vld,
  input  logic [6:0]               fd_c,
  output logic [16*SAMPLE_BITS-1:0] xwin
);

  localparam int CHUNK_BITS = 4 * SAMPLE_BITS;

  logic                 rd_act;
  logic [3:0]           rd_word;
  logic                 rd_half;
  logic [1:0]           occ;
  logic [2:0]           wslot;
  logic [2:0]           rslot;
  logic                 rd_go;
  logic                 fd_pop;
  logic                 rdv;
  logic [2:0]           rdv_slot;
  logic [2:0]           slot_ld;
  logic [2:0]           slot_clk;
  logic [BEAT_BITS-1:0] slot [3];
  logic [CHUNK_BITS-1:0] feed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]         ram_rd;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]           ram_addr;
  logic                 ram_ce;
  logic [255:0]         ram_wd;

  // The head buffer is emptied with the last chunk of its word
  assign fd_pop = fd_vld & (fd_c[2:0] == 3'd7);

  // Read a word when a buffer is free and the feeder is not writing
  assign rd_go = rd_act & ~wr_en & ((occ != 2'd3) | fd_pop);

  // Read sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_act <= 1'b0;
      rd_word <= '0;
      rd_half <= 1'b0;
    end else if (seg_start) begin
      rd_act <= 1'b1;
      rd_word <= '0;
      rd_half <= seg_half;
    end else if (rd_go) begin
      rd_act <= (rd_word != 4'd15);
      rd_word <= rd_word + 4'd1;
    end
  end

  // Buffer ring: occupancy counts buffers full or being filled
  always_ff @(posedge clk) begin
    if (rst) begin
      occ <= '0;
      wslot <= 3'b001;
      rslot <= 3'b001;
      rdv <= 1'b0;
      rdv_slot <= '0;
    end else begin
      occ <= occ + {1'b0, rd_go} - {1'b0, fd_pop};
      rdv <= rd_go;
      rdv_slot <= wslot;
      if (rd_go) begin
        wslot <= {wslot[1:0], wslot[2]};
      end
      if (fd_pop) begin
        rslot <= {rslot[1:0], rslot[2]};
      end
    end
  end

  // SRAM port: write has priority
  assign ram_ce = wr_en | rd_go;
  assign ram_addr = wr_en ? {1'b0, wr_addr} : {1'b0, rd_half, rd_word};
  assign ram_wd = {{(256-BEAT_BITS){1'b0}}, wr_data};

  sram_64x256 u_sram (
    .rd_out  (ram_rd),
    .addr_in (ram_addr),
    .we_in   (wr_en),
    .wd_in   (ram_wd),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Word buffers, each clocked only when it takes a word
  assign slot_ld = rdv_slot & {3{rdv}};

  for (genvar k = 0; k < 3; k++) begin : g_slot
    clock_gate u_cg (
      .clk         (clk),
      .enable      (slot_ld[k]),
      .test_enable (scan_en),
      .gclk        (slot_clk[k])
    );

    logic [BEAT_BITS-1:0] word;

    always_ff @(posedge slot_clk[k]) begin
      word <= ram_rd[BEAT_BITS-1:0];
    end

    assign slot[k] = word;
  end

  // Feed: chunk fd_c[2:0] of the head buffer
  always_comb begin
    feed = '0;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (rslot[k] && (fd_c[2:0] == 3'(i))) begin
          feed = feed | slot[k][CHUNK_BITS*i +: CHUNK_BITS];
        end
      end
    end
  end

  // Sample window: four slots of four samples, the newest on top
  always_ff @(posedge clk) begin
    if (fd_vld && (fd_c == 7'd1)) begin
      xwin <= {feed, xwin[4*CHUNK_BITS-1:3*CHUNK_BITS], {(2*CHUNK_BITS){1'b0}}};
    end else begin
      xwin <= {feed, xwin[4*CHUNK_BITS-1:CHUNK_BITS]};
    end
  end

  // A segment starts only after the last one's words are all read
  a_start_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0) (!seg_start || !rd_act));
  // The feed never reaches a word that is not in its buffer yet
  a_no_starve: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (!(fd_vld && (fd_c[2:0] == 3'd0)) || ((occ != 2'd0) && !(rdv && (rdv_slot == rslot)))));

endmodule
