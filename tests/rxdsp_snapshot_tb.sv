// Snapshot latency testbench of rxdsp, at its ports
`timescale 1ns/1ps

module rxdsp_snapshot_tb;

  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;

  localparam int COMMIT_BUSY = 0;
  localparam int SNAP_BUSY = 1;
  localparam int SNAP_VALID = 2;
  localparam int SNAP_ABORT = 3;
  localparam int CMP_RESET = 4;
  localparam int SET_LOADED = 5;

  localparam int SNAP_BOUND = 22;
  localparam int SNAPSHOTS = 32;

  localparam int INPUT_IDLE = 0;
  localparam int INPUT_FULL = 1;
  localparam int INPUT_RANDOM = 2;

  // Bench timing within a clock period
  localparam real CONTROL_DELAY = 0.02;
  localparam real DRIVE_DELAY = 0.05;
  localparam real SAMPLE_DELAY = 0.10;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [223:0] adc_data = '0;
  logic adc_valid = 1'b0;
  wire [7:0] adc_phase;
  wire [239:0] fec_data;
  wire fec_valid;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [2:0] ahb_burst = 3'd0;
  logic [3:0] ahb_prot = 4'b0011;
  logic [31:0] ahb_wdata = '0;
  wire ahb_ready;
  wire ahb_readyout;
  wire [31:0] ahb_rdata;
  wire ahb_resp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // The only slave on the bus
  assign ahb_ready = ahb_readyout;

  rxdsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .adc_phase(adc_phase),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  int unsigned seed = 1;
  real clk_period = 0.941;
  real hclk_period = 4.0;
  real hclk_offset = 1.0;
  longint hclk_edge = 0;
  bit finished = 1'b0;
  event never;

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (seed %0d, %0.3f ns, hclk edge %0d)", message, seed, $realtime, hclk_edge);
      $finish;
    end
    @(never);
  endtask

  // Random numbers, one stream for the bus and one for the ADC
  longint unsigned bus_state = 64'h9e37_79b9_7f4a_7c15;
  longint unsigned adc_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] bus_random();
    bus_state ^= bus_state << 13;
    bus_state ^= bus_state >> 7;
    bus_state ^= bus_state << 17;
    return bus_state[47:16];
  endfunction

  function automatic logic [31:0] adc_random();
    adc_state ^= adc_state << 13;
    adc_state ^= adc_state >> 7;
    adc_state ^= adc_state << 17;
    return adc_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(bus_random() % 32'(high - low + 1));
  endfunction

  // Clocks, once the main block has read the period and drawn the phase
  bit clocks_set = 1'b0;

  initial begin : compute_clock
    int total_ps;
    int high_ps;
    wait (clocks_set);
    total_ps = int'(clk_period * 1000.0);
    high_ps = total_ps / 2;
    #0.5;
    forever begin
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(total_ps - high_ps) / 1000.0);
    end
  end

  initial begin : fabric_clock
    int total_ps;
    int high_ps;
    wait (clocks_set);
    total_ps = int'(hclk_period * 1000.0);
    high_ps = total_ps / 2;
    #(hclk_offset);
    forever begin
      hclk = 1'b1;
      #(real'(high_ps) / 1000.0);
      hclk = 1'b0;
      #(real'(total_ps - high_ps) / 1000.0);
    end
  end

  always @(posedge hclk) hclk_edge++;

  // ADC beats, low in at least one of every 16 cycles
  int input_mode = INPUT_IDLE;
  int valid_run = 0;
  longint beats_sent = 0;

  always @(posedge clk) begin
    logic [31:0] draw;
    #(DRIVE_DELAY);
    draw = adc_random();
    case (input_mode)
      INPUT_FULL: adc_valid = valid_run < 15;
      INPUT_RANDOM: adc_valid = valid_run < 15 && draw[0];
      default: adc_valid = 1'b0;
    endcase
    valid_run = adc_valid ? valid_run + 1 : 0;
    if (adc_valid) begin
      for (int word = 0; word < 7; word++) adc_data[32*word +: 32] = adc_random();
      beats_sent++;
    end
  end

  // AHB-Lite master, pipelined single transfers
  typedef struct packed {
    logic active;
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  localparam transfer_t BUS_IDLE = '{active: 1'b0, write: 1'b0, address: 12'h000, data: 32'd0};
  localparam transfer_t STATUS_READ = '{active: 1'b1, write: 1'b0, address: ADDR_STATUS, data: 32'd0};
  localparam transfer_t SNAPSHOT_WRITE = '{active: 1'b1, write: 1'b1, address: ADDR_SNAPSHOT, data: 32'd1};

  transfer_t data_phase = BUS_IDLE;
  longint data_phase_edge = 0;

  // One hclk cycle: next goes out as the address phase, and the transfer taken
  // at the last edge is served. Starts and returns just after an edge.
  task automatic bus_cycle(input transfer_t next, output transfer_t served, output longint served_edge,
                           output logic [31:0] read_data);
    served = data_phase;
    served_edge = data_phase_edge;
    ahb_sel = next.active;
    ahb_trans = next.active ? 2'b10 : 2'b00;
    ahb_addr = next.address;
    ahb_write = next.write;
    ahb_wdata = data_phase.write ? data_phase.data : 32'd0;

    // Only a GO write in compute reset may wait, and there is none here
    #(SAMPLE_DELAY - DRIVE_DELAY);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      fail($sformatf("ahb_readyout=%b ahb_resp=%b in a cycle that must end with OKAY (data phase at %03h)",
                     ahb_readyout, ahb_resp, data_phase.address));
    end
    read_data = ahb_rdata;

    @(posedge hclk);
    #(DRIVE_DELAY);
    data_phase = next;
    data_phase_edge = hclk_edge;
  endtask

  task automatic bus_idle(int cycles);
    transfer_t served;
    longint served_edge;
    logic [31:0] ignored;
    repeat (cycles) bus_cycle(BUS_IDLE, served, served_edge, ignored);
  endtask

  task automatic check_status_word(logic [31:0] status, string what);
    if ($isunknown(status)) fail($sformatf("%s: STATUS %08h has unknown bits", what, status));
    if (status[31:6] != '0) fail($sformatf("%s: STATUS %08h has reserved bits set", what, status));
  endtask

  // Back-to-back STATUS reads until (STATUS & mask) == value
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    transfer_t served;
    longint served_edge;
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      bus_cycle(STATUS_READ, served, served_edge, status);
      if (served.active) begin
        check_status_word(status, what);
        if ((status & mask) == value) break;
        reads++;
        if (reads > limit) fail($sformatf("%s: STATUS %08h after %0d reads", what, status, reads));
      end
    end
    bus_idle(1);
  endtask

  // One snapshot
  //
  // E is the edge that ends the SNAPSHOT write, and the first STATUS read has
  // its address phase at E. The slave loads a read's data in its address phase
  // and the master takes it at the next edge, so SNAP_VALID set at edge E+n
  // shows first in the read whose address phase is at E+n+1, taken at E+n+2.
  // The check allows that one edge and nothing more: the read with its
  // address phase at E+23, taken at E+24, must show SNAP_VALID with SNAP_BUSY
  // clear. The latency kept is that n, one less than the offset of the first
  // read that shows the snapshot done.
  int worst_latency = -1;
  int best_latency = 1000;
  int second_requests = 0;

  task automatic snapshot(int index, bit second_request, output int latency);
    transfer_t served;
    transfer_t next;
    longint served_edge;
    longint end_edge;
    logic [31:0] status;
    string what;
    int offset;
    int second_slot;
    bit second_sent;

    bus_cycle(SNAPSHOT_WRITE, served, served_edge, status);
    end_edge = data_phase_edge + 1;
    second_slot = second_request ? random_range(1, 8) : -1;
    second_sent = 1'b0;
    latency = -1;

    // A second request goes out in one of the first eight slots, while the
    // first is in flight, and must not move its bound
    while (latency < 0) begin
      next = STATUS_READ;
      if (!second_sent && data_phase_edge + 1 - end_edge == second_slot) begin
        next = SNAPSHOT_WRITE;
        second_sent = 1'b1;
      end
      bus_cycle(next, served, served_edge, status);
      if (!served.active || served.write) continue;

      offset = int'(served_edge - end_edge);
      what = $sformatf("snapshot %0d, STATUS read at E+%0d", index, offset);
      check_status_word(status, what);
      if (status[SNAP_ABORT]) fail($sformatf("%s: %08h, SNAP_ABORT with no compute reset", what, status));
      if (status[CMP_RESET] || !status[SET_LOADED]) fail($sformatf("%s: %08h, compute domain not running", what, status));
      if (offset == 0 && (!status[SNAP_BUSY] || status[SNAP_VALID])) begin
        fail($sformatf("%s: %08h, expected SNAP_BUSY set and SNAP_VALID clear right after the request", what, status));
      end
      if (status[SNAP_VALID] && !status[SNAP_BUSY]) latency = offset - 1;
      else if (offset - 1 >= SNAP_BOUND) begin
        if (second_sent) what = {what, ", second request sent"};
        fail($sformatf("%s: %08h, snapshot not done within %0d hclk cycles of the SNAPSHOT write", what, status, SNAP_BOUND));
      end
    end
    bus_idle(1);

    // A second request that met a finished snapshot would start another
    if (second_sent) begin
      poll_status((32'h1 << SNAP_BUSY) | (32'h1 << SNAP_VALID), 32'h1 << SNAP_VALID, 64,
                  $sformatf("snapshot %0d, after its second request", index));
      second_requests++;
    end
  endtask

  // Main
  initial begin : main
    int latency;
    int phase_ps;
    int idle_count;
    int busy_count;
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    bus_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    adc_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    void'(bus_random());
    void'(adc_random());
    phase_ps = random_range(0, 3999);
    hclk_offset = 1.0 + real'(phase_ps) / 1000.0;
    $display("seed %0d, clk period %0.3f ns, hclk 4.000 ns starting %0.3f ns after clk", seed, clk_period, hclk_offset - 0.5);

    clocks_set = 1'b1;

    // Both resets for 12 hclk cycles, well over either minimum
    repeat (12) @(posedge hclk);
    #(CONTROL_DELAY);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(CONTROL_DELAY);
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    #(DRIVE_DELAY);

    // Committed set loaded, snapshot bits clear
    poll_status(32'h3f, 32'h1 << SET_LOADED, 40, "set loaded after reset");

    idle_count = 0;
    busy_count = 0;
    for (int index = 0; index < SNAPSHOTS; index++) begin
      input_mode = index % 3;
      bus_idle(random_range(2, 17));
      snapshot(index, index % 4 == 1, latency);
      if (input_mode == INPUT_IDLE) idle_count++;
      else busy_count++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency < best_latency) best_latency = latency;
    end
    input_mode = INPUT_IDLE;
    bus_idle(2);

    $display("%0d snapshots, %0d with the input idle, %0d with beats (%0d beats sent), %0d with a second request",
             SNAPSHOTS, idle_count, busy_count, beats_sent, second_requests);
    $display("worst snapshot latency %0d hclk edges of %0d (best %0d)", worst_latency, SNAP_BOUND, best_latency);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    #40000;
    fail("watchdog: the run did not end");
  end

endmodule
