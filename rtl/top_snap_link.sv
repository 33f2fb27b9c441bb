// Snapshot handshake between the fabric and the compute domain. The fabric
// raises a request, the compute side collects the correlation sums and the
// loop state and acknowledges, and the fabric copies the held result into its
// CORR and LOOP registers. A compute reset seen before the acknowledge aborts
// the snapshot; one seen after it lets the snapshot complete. A collection
// whose request falls before it is done (a fabric reset drops the request) is
// dropped: it runs to its end but is never acknowledged, and a request that
// stands when it ends starts a new collection.
module top_snap_link
  import rxdsp_pkg::*;
(
  // fabric side
  input  logic hclk,
  input  logic hrst,
  input  logic cmp_reset,
  input  logic snap_go,
  output logic snap_busy,
  output logic snap_valid,
  output logic snap_abort,
  output logic [N_TAPS:0][CORR_SUM_BITS-1:0] corr,
  output logic [27:0] loop_state,
  // compute side
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic corr_snap,
  output logic [3:0] corr_sel,
  input  logic [7:0][CORR_BITS-1:0] corr_data,
  input  logic [7:0] phase,
  input  logic [19:0] integrator
);

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;

  // Fabric side
  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_ARM,
    SNAP_REQUEST,
    SNAP_RELEASE
  } snap_state_t;

  snap_state_t state;
  logic copy;

  sync_bit u_sync_acknowledge (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign copy = (state == SNAP_REQUEST) & ~cmp_reset & acknowledge_seen;
  assign snap_busy = (state != SNAP_IDLE);

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= SNAP_IDLE;
      request <= 1'b0;
      snap_valid <= 1'b0;
      snap_abort <= 1'b0;
    end else begin
      case (state)
        SNAP_IDLE: begin
          if (snap_go) begin
            state <= SNAP_ARM;
            snap_valid <= 1'b0;
            snap_abort <= 1'b0;
          end
        end
        SNAP_ARM: begin
          if (cmp_reset) begin
            state <= SNAP_IDLE;
            snap_abort <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= SNAP_REQUEST;
            request <= 1'b1;
          end
        end
        SNAP_REQUEST: begin
          if (cmp_reset) begin
            state <= SNAP_IDLE;
            request <= 1'b0;
            snap_abort <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= SNAP_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (cmp_reset || !acknowledge_seen) begin
            state <= SNAP_IDLE;
            snap_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // Fabric copy of the result
  logic corr_clock;

  clock_gate u_cg_corr (
    .clk(hclk),
    .enable(copy | hrst),
    .test_enable(scan_en),
    .gclk(corr_clock)
  );

  logic [N_TAPS:0][CORR_SUM_BITS-1:0] held_sum;
  logic [27:0] held_loop;

  always_ff @(posedge corr_clock) begin
    if (hrst) begin
      corr <= '0;
      loop_state <= '0;
    end else begin
      corr <= held_sum;
      loop_state <= held_loop;
    end
  end

  // Compute side
  logic armed;
  logic collecting;
  logic dropped;
  logic start;
  logic done;

  sync_bit u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign start = request_seen & armed & ~acknowledge & ~collecting;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      collecting <= 1'b0;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (start) begin
        collecting <= 1'b1;
      end else if (done) begin
        collecting <= 1'b0;
      end
      // The request fell while this collection ran
      if (start) begin
        dropped <= 1'b0;
      end else if (collecting & ~request_seen) begin
        dropped <= 1'b1;
      end
      if (done & request_seen & ~dropped) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  top_corr_sum u_corr_sum (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .done(done),
    .corr_snap(corr_snap),
    .corr_sel(corr_sel),
    .corr_data(corr_data),
    .phase(phase),
    .integrator(integrator),
    .corr_sum(held_sum),
    .loop_state(held_loop)
  );

endmodule
