// AHB-Lite slave of the fabric domain with the register map, the shadow and
// committed coefficient sets and the status. OKAY transfers have no wait
// state: read data is registered at the address phase from the values the
// registers take at that edge, so a read right after a write sees the write.
// Three cases wait: an ERROR (two cycles), a COMMIT or SNAPSHOT write taken
// while the compute domain is in reset (one cycle, to see the write data), and
// an address phase taken while the internal reset is still releasing. At the
// first hclk edge that samples hresetn low, a data phase in progress is cut:
// ahb_readyout is high in the next cycle, which ends the transfer with OKAY
// and no effect, or with its ERROR if the first ERROR cycle has been shown.
module top_regs
  import rxdsp_pkg::*;
(
  input  logic hclk,
  input  logic hrst,
  input  logic hresetn,
  input  logic scan_en,
  // bus
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic ahb_transfer,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [11:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic ahb_resp,
  // link status and snapshot
  input  logic cmp_reset,
  input  logic set_loaded,
  input  logic commit_busy,
  input  logic snap_busy,
  input  logic snap_valid,
  input  logic snap_abort,
  input  logic [N_TAPS:0][CORR_SUM_BITS-1:0] corr,
  input  logic [27:0] loop_state,
  // requests and committed set
  output logic commit_go,
  output logic snap_go,
  output logic [N_TAPS-1:0][COEF_BITS-1:0] commit_ffe,
  output logic [DFE_BITS-1:0] commit_dfe,
  output logic [8:0] commit_ctrl
);

  // Register map, in words
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_COMMIT = 6'd2;
  localparam logic [5:0] WORD_SNAPSHOT = 6'd3;
  localparam logic [5:0] WORD_STATUS = 6'd4;
  localparam logic [5:0] WORD_PARAM = 6'd5;
  localparam logic [5:0] WORD_FFE = 6'd8;
  localparam logic [5:0] WORD_DFE = 6'd17;
  localparam logic [5:0] WORD_CORR = 6'd32;
  localparam logic [5:0] WORD_CORR_DFE = 6'd41;
  localparam logic [5:0] WORD_LOOP = 6'd42;

  localparam logic [31:0] ID_VALUE = 32'h5258_4436;
  localparam logic [8:0] CTRL_RESET = 9'h088;

  function automatic logic is_ffe(input logic [5:0] word);
    return (word >= WORD_FFE) && (word < WORD_FFE + 6'(N_TAPS));
  endfunction

  function automatic logic is_corr(input logic [5:0] word);
    return (word >= WORD_CORR) && (word < WORD_CORR + 6'(N_TAPS));
  endfunction

  function automatic logic is_writable(input logic [5:0] word);
    return (word == WORD_CTRL) || (word == WORD_COMMIT) || (word == WORD_SNAPSHOT) || (word == WORD_DFE) || is_ffe(word);
  endfunction

  function automatic logic is_readonly(input logic [5:0] word);
    return (word == WORD_ID) || (word == WORD_STATUS) || (word == WORD_PARAM) || (word == WORD_CORR_DFE) || (word == WORD_LOOP) || is_corr(word);
  endfunction

  // Access check: size, alignment, map and direction
  function automatic logic access_error(input logic [11:0] addr, input logic [2:0] size, input logic write);
    logic [5:0] word;
    logic mapped;
    word = addr[7:2];
    mapped = (addr[11:8] == 4'd0) && (addr[1:0] == 2'd0) && (is_writable(word) || is_readonly(word));
    return (size != 3'd2) || !mapped || (write && !is_writable(word));
  endfunction

  function automatic logic is_request(input logic [5:0] word);
    return (word == WORD_COMMIT) || (word == WORD_SNAPSHOT);
  endfunction

  // Transfer state
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_OKAY,
    BUS_WAIT_RESET,
    BUS_WAIT_RESET2,
    BUS_WAIT_RESET3,
    BUS_WAIT_DATA,
    BUS_ERROR1,
    BUS_ERROR2
  } bus_state_t;

  bus_state_t state;
  bus_state_t state_next;
  bus_state_t state_now;
  logic hresetn_low;
  logic hresetn_low_last;
  logic cut;
  logic readyout_held;
  logic resp_held;
  logic [11:0] phase_addr;
  logic [2:0] phase_size;
  logic phase_write;
  logic capture;
  logic read_load;
  logic read_held;
  logic live_error;
  logic live_wait;
  logic held_error;
  logic held_wait;

  // hresetn as each edge samples it, apart from its synchronizer, which sets
  // the internal reset two edges later. The first edge that samples it low
  // cuts the data phase in progress: that cycle ends it as if the slave were
  // idle, with no effect.
  always_ff @(posedge hclk) begin
    hresetn_low <= ~hresetn;
    hresetn_low_last <= hresetn_low;
  end

  assign cut = hresetn_low & ~hresetn_low_last;
  assign state_now = cut ? BUS_IDLE : state;
  assign ahb_readyout = readyout_held | cut;
  assign ahb_resp = resp_held & (~cut | (state == BUS_ERROR2));

  // An address phase is taken during the internal reset too, so that a
  // transfer in the release cycles waits instead of being lost.
  assign capture = ahb_sel & ahb_transfer & ahb_ready & ahb_readyout;
  assign live_error = access_error(ahb_addr, ahb_size, ahb_write);
  assign live_wait = ahb_write & is_request(ahb_addr[7:2]) & cmp_reset;
  assign held_error = access_error(phase_addr, phase_size, phase_write);
  assign held_wait = phase_write & is_request(phase_addr[7:2]) & cmp_reset;

  always_comb begin
    state_next = BUS_IDLE;
    read_load = 1'b0;
    read_held = 1'b0;
    if (hrst) begin
      // A transfer waits through three cycles of internal reset at most, which
      // covers the release cycles even when the synchronizer resolves late.
      // One that has waited longer was made while hresetn was low, or is a
      // state left from power-up, and ends in ERROR with no effect.
      case (state_now)
        BUS_WAIT_RESET: begin
          state_next = BUS_WAIT_RESET2;
        end
        BUS_WAIT_RESET2: begin
          state_next = BUS_WAIT_RESET3;
        end
        BUS_WAIT_RESET3: begin
          state_next = BUS_ERROR1;
        end
        BUS_ERROR1: begin
          state_next = BUS_ERROR2;
        end
        default: begin
          if (capture) begin
            state_next = BUS_WAIT_RESET;
          end
        end
      endcase
    end else begin
      case (state_now)
        BUS_WAIT_RESET,
        BUS_WAIT_RESET2,
        BUS_WAIT_RESET3: begin
          read_held = 1'b1;
          if (held_error) begin
            state_next = BUS_ERROR1;
          end else if (held_wait) begin
            state_next = BUS_WAIT_DATA;
          end else begin
            state_next = BUS_OKAY;
            read_load = ~phase_write;
          end
        end
        BUS_WAIT_DATA: begin
          state_next = ahb_wdata[0] ? BUS_ERROR1 : BUS_OKAY;
        end
        BUS_ERROR1: begin
          state_next = BUS_ERROR2;
        end
        default: begin
          if (capture) begin
            if (live_error) begin
              state_next = BUS_ERROR1;
            end else if (live_wait) begin
              state_next = BUS_WAIT_DATA;
            end else begin
              state_next = BUS_OKAY;
              read_load = ~ahb_write;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    state <= state_next;
    readyout_held <= (state_next == BUS_IDLE) || (state_next == BUS_OKAY) || (state_next == BUS_ERROR2);
    resp_held <= (state_next == BUS_ERROR1) || (state_next == BUS_ERROR2);
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      phase_addr <= ahb_addr;
      phase_size <= ahb_size;
      phase_write <= ahb_write;
    end
  end

  // Register writes, at the end of an OKAY data phase
  logic write_now;
  logic [5:0] write_word;

  assign write_now = ~hrst & (state_now == BUS_OKAY) & phase_write;
  assign write_word = phase_addr[7:2];
  assign commit_go = write_now & (write_word == WORD_COMMIT) & ahb_wdata[0];
  assign snap_go = write_now & (write_word == WORD_SNAPSHOT) & ahb_wdata[0];

  // Shadows, with the values they take at this edge
  logic [8:0] shadow_ctrl;
  logic [N_TAPS-1:0][COEF_BITS-1:0] shadow_ffe;
  logic [DFE_BITS-1:0] shadow_dfe;
  logic [8:0] shadow_ctrl_next;
  logic [N_TAPS-1:0][COEF_BITS-1:0] shadow_ffe_next;
  logic [DFE_BITS-1:0] shadow_dfe_next;

  always_comb begin
    shadow_ctrl_next = shadow_ctrl;
    shadow_ffe_next = shadow_ffe;
    shadow_dfe_next = shadow_dfe;
    if (hrst) begin
      shadow_ctrl_next = CTRL_RESET;
      for (int tap = 0; tap < N_TAPS; tap++) begin
        shadow_ffe_next[tap] = (tap == 2) ? 8'h20 : 8'h00;
      end
      shadow_dfe_next = '0;
    end else if (write_now) begin
      if (write_word == WORD_CTRL) begin
        shadow_ctrl_next = {ahb_wdata[11:4], ahb_wdata[0]};
      end
      if (write_word == WORD_DFE) begin
        shadow_dfe_next = ahb_wdata[DFE_BITS-1:0];
      end
      for (int tap = 0; tap < N_TAPS; tap++) begin
        if (write_word == WORD_FFE + 6'(tap)) begin
          shadow_ffe_next[tap] = ahb_wdata[COEF_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge hclk) begin
    shadow_ctrl <= shadow_ctrl_next;
    shadow_ffe <= shadow_ffe_next;
    shadow_dfe <= shadow_dfe_next;
  end

  // Committed set
  logic committed_clock;

  clock_gate u_cg_committed (
    .clk(hclk),
    .enable(commit_go | hrst),
    .test_enable(scan_en),
    .gclk(committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    if (hrst) begin
      commit_ctrl <= CTRL_RESET;
      for (int tap = 0; tap < N_TAPS; tap++) begin
        commit_ffe[tap] <= (tap == 2) ? 8'h20 : 8'h00;
      end
      commit_dfe <= '0;
    end else begin
      commit_ctrl <= shadow_ctrl;
      commit_ffe <= shadow_ffe;
      commit_dfe <= shadow_dfe;
    end
  end

  // Status as it reads after this edge's request
  logic snap_starts;
  logic [5:0] status;

  assign snap_starts = snap_go & ~snap_busy;
  assign status[0] = commit_busy | commit_go;
  assign status[1] = snap_busy | snap_go;
  assign status[2] = snap_valid & ~snap_starts;
  assign status[3] = snap_abort & ~snap_starts;
  assign status[4] = cmp_reset;
  assign status[5] = set_loaded;

  // Read data
  logic [5:0] read_word;
  logic [31:0] read_value;

  assign read_word = read_held ? phase_addr[7:2] : ahb_addr[7:2];

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {20'd0, shadow_ctrl_next[8:1], 3'd0, shadow_ctrl_next[0]};
      WORD_STATUS: read_value = {26'd0, status};
      WORD_PARAM: read_value = 32'(N_TAPS);
      WORD_DFE: read_value = 32'(shadow_dfe_next);
      WORD_CORR_DFE: read_value = 32'($signed(corr[N_TAPS]));
      WORD_LOOP: read_value = {4'd0, loop_state};
      default: read_value = '0;
    endcase
    for (int tap = 0; tap < N_TAPS; tap++) begin
      if (read_word == WORD_FFE + 6'(tap)) begin
        read_value = 32'(shadow_ffe_next[tap]);
      end
      if (read_word == WORD_CORR + 6'(tap)) begin
        read_value = 32'($signed(corr[tap]));
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_rdata <= '0;
    end else if (read_load) begin
      ahb_rdata <= read_value;
    end
  end

endmodule
