// Coefficient set transfer from the fabric to the compute domain. A transfer
// copies the committed set into the link register, which has no reset, and
// runs a four-phase handshake; the compute side applies the whole set in the
// cycle it sees the request. A commit during a transfer sets the pending flag,
// and the fabric also starts a transfer on its own whenever it sees the set
// not loaded while the compute domain is out of reset.
module top_coef_link
  import rxdsp_pkg::*;
(
  // fabric side
  input  logic hclk,
  input  logic hrst,
  input  logic cmp_reset,
  input  logic commit_go,
  input  logic [N_TAPS-1:0][COEF_BITS-1:0] commit_ffe,
  input  logic [DFE_BITS-1:0] commit_dfe,
  input  logic [8:0] commit_ctrl,
  output logic commit_busy,
  output logic loaded_seen,
  // compute side
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic [N_TAPS-1:0][COEF_BITS-1:0] coef_ffe,
  output logic [DFE_BITS-1:0] coef_dfe,
  output logic [8:0] loop_ctrl,
  output logic set_loaded
);

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;

  // Fabric side
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE
  } link_state_t;

  link_state_t state;
  logic pending;
  logic start;

  sync_bit u_sync_acknowledge (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_bit u_sync_loaded (
    .clk(hclk),
    .d(set_loaded),
    .q(loaded_seen)
  );

  assign start = (state == LINK_IDLE) & ~acknowledge_seen & ~cmp_reset & (pending | ~loaded_seen);
  assign commit_busy = (state != LINK_IDLE) | pending | ~loaded_seen;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= LINK_IDLE;
      request <= 1'b0;
    end else if (cmp_reset) begin
      state <= LINK_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        LINK_IDLE: begin
          if (start) begin
            state <= LINK_REQUEST;
            request <= 1'b1;
          end
        end
        LINK_REQUEST: begin
          if (acknowledge_seen) begin
            state <= LINK_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      pending <= 1'b0;
    end else if (commit_go) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Link register
  logic link_clock;
  logic [N_TAPS-1:0][COEF_BITS-1:0] link_ffe;
  logic [DFE_BITS-1:0] link_dfe;
  logic [8:0] link_ctrl;

  clock_gate u_cg_link (
    .clk(hclk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_ffe <= commit_ffe;
    link_dfe <= commit_dfe;
    link_ctrl <= commit_ctrl;
  end

  // Compute side
  logic armed;
  logic load;

  sync_bit u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign load = request_seen & armed & ~acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      set_loaded <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (load) begin
        acknowledge <= 1'b1;
        set_loaded <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Applied set
  logic applied_clock;

  clock_gate u_cg_applied (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(applied_clock)
  );

  always_ff @(posedge applied_clock) begin
    coef_ffe <= link_ffe;
    coef_dfe <= link_dfe;
    loop_ctrl <= link_ctrl;
  end

endmodule
