// Proof harness of the AHB-Lite slave through fabric resets
module ahb_reset_proof
  import rxdsp_pkg::*;
(
  input logic hclk,
  input logic hresetn,
  input logic hresetn_late,
  input logic hresetn_low_late,
  input logic compute_reset,
  input logic compute_late,
  input logic loaded,
  input logic loaded_late,
  input logic ahb_sel,
  input logic [11:0] ahb_addr,
  input logic ahb_transfer,
  input logic ahb_write,
  input logic [2:0] ahb_size,
  input logic [11:0] ahb_wdata,
  input logic commit_busy,
  input logic snap_busy,
  input logic snap_valid,
  input logic snap_abort,
  input logic [N_TAPS:0][CORR_SUM_BITS-1:0] corr,
  input logic [27:0] loop_state,
  input logic other_ready,
  input logic other_resp,
  input logic [3:0] tap
);

  // Synchronizers
  logic hrst;
  logic reset_first;
  logic cmp_reset;
  logic set_loaded;

  sync_model u_sync_hresetn (
    .clk(hclk),
    .level(~hresetn),
    .late(hresetn_late),
    .first(reset_first),
    .q(hrst)
  );

  sync_model u_sync_cmp_reset (
    .clk(hclk),
    .level(compute_reset),
    .late(compute_late),
    .first(),
    .q(cmp_reset)
  );

  sync_model u_sync_loaded (
    .clk(hclk),
    .level(loaded),
    .late(loaded_late),
    .first(),
    .q(set_loaded)
  );

  // The slave's own flop on hresetn
  // It is apart from the synchronizer, so its late choice is a separate one.
  logic hresetn_before;
  logic hresetn_taken;
  logic low_taken;
  logic low_taken_before;

  assign hresetn_taken = hresetn_low_late ? hresetn_before : hresetn;

  always_ff @(posedge hclk) begin
    hresetn_before <= hresetn;
    low_taken <= ~hresetn_taken;
    low_taken_before <= low_taken;
  end

  // Slave
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic commit_go;
  logic snap_go;
  logic [N_TAPS-1:0][COEF_BITS-1:0] commit_ffe;
  logic [DFE_BITS-1:0] commit_dfe;
  logic [8:0] commit_ctrl;

  top_regs u_regs (
    .hclk(hclk),
    .hrst(hrst),
    .hresetn(hresetn_taken),
    .scan_en(1'b0),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_transfer(ahb_transfer),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .cmp_reset(cmp_reset),
    .set_loaded(set_loaded),
    .commit_busy(commit_busy),
    .snap_busy(snap_busy),
    .snap_valid(snap_valid),
    .snap_abort(snap_abort),
    .corr(corr),
    .loop_state(loop_state),
    .commit_go(commit_go),
    .snap_go(snap_go),
    .commit_ffe(commit_ffe),
    .commit_dfe(commit_dfe),
    .commit_ctrl(commit_ctrl)
  );

  logic [8:0] shadow_ctrl;
  logic [N_TAPS-1:0][COEF_BITS-1:0] shadow_ffe;
  logic [DFE_BITS-1:0] shadow_dfe;

  assign shadow_ctrl = u_regs.shadow_ctrl;
  assign shadow_ffe = u_regs.shadow_ffe;
  assign shadow_dfe = u_regs.shadow_dfe;

  // Reset values of the register map
  localparam logic [8:0] CTRL_RESET = {8'h44, 1'b0};

  function automatic logic [N_TAPS-1:0][COEF_BITS-1:0] ffe_reset();
    logic [N_TAPS-1:0][COEF_BITS-1:0] value;
    value = '0;
    value[2] = 8'h20;
    return value;
  endfunction

  // Access rules of the register map
  function automatic logic is_writable(input logic [11:0] addr);
    return (addr == 12'h004) || (addr == 12'h008) || (addr == 12'h00C) || (addr == 12'h044)
        || ((addr >= 12'h020) && (addr < 12'h020 + 12'(4 * N_TAPS)));
  endfunction

  function automatic logic is_readonly(input logic [11:0] addr);
    return (addr == 12'h000) || (addr == 12'h010) || (addr == 12'h014) || (addr == 12'h0A4)
        || (addr == 12'h0A8) || ((addr >= 12'h080) && (addr < 12'h080 + 12'(4 * N_TAPS)));
  endfunction

  function automatic logic gets_error(input logic [11:0] addr, input logic [2:0] size, input logic write);
    logic mapped;
    mapped = (addr[1:0] == 2'd0) && (is_writable(addr) || is_readonly(addr));
    return (size != 3'd2) || !mapped || (write && !is_writable(addr));
  endfunction

  function automatic logic is_request(input logic [11:0] addr, input logic write);
    return write && ((addr == 12'h008) || (addr == 12'h00C));
  endfunction

  // One tap of a set
  function automatic logic [COEF_BITS-1:0] ffe_at(input logic [N_TAPS-1:0][COEF_BITS-1:0] ffe, input logic [3:0] tap);
    logic [COEF_BITS-1:0] value;
    value = '0;
    for (int index = 0; index < N_TAPS; index++) begin
      if (tap == 4'(index)) begin
        value = ffe[index];
      end
    end
    return value;
  endfunction

  // Read data of ID, CTRL, COMMIT, SNAPSHOT, PARAM, DFE and one FFE tap
  function automatic logic read_checked(input logic [11:0] addr, input logic [11:0] ffe_addr);
    return (addr == 12'h000) || (addr == 12'h004) || (addr == 12'h008) || (addr == 12'h00C)
        || (addr == 12'h014) || (addr == 12'h044) || (addr == ffe_addr);
  endfunction

  function automatic logic [31:0] map_value(
    input logic [11:0] addr,
    input logic [8:0] ctrl,
    input logic [11:0] ffe_addr,
    input logic [COEF_BITS-1:0] ffe_tap,
    input logic [DFE_BITS-1:0] dfe
  );
    logic [31:0] value;
    value = '0;
    case (addr)
      12'h000: value = 32'h5258_4436;
      12'h004: value = {20'd0, ctrl[8:1], 3'd0, ctrl[0]};
      12'h014: value = 32'(N_TAPS);
      12'h044: value = {25'd0, dfe};
      default: value = '0;
    endcase
    if (addr == ffe_addr) begin
      value = {24'd0, ffe_tap};
    end
    return value;
  endfunction

  // Steps from the start of the trace, to 2
  logic [1:0] steps = 2'd0;

  always_ff @(posedge hclk) begin
    if (steps != 2'd2) begin
      steps <= steps + 2'd1;
    end
  end

  // Cut cycle
  // The cycle after the first edge at which the slave's flop takes hresetn
  // low. Both that flop and ours hold power-up values before the third step.
  logic cut_cycle;

  assign cut_cycle = (steps == 2'd2) & low_taken & ~low_taken_before;

  // hresetn low for 4 hclk periods at least
  logic [2:0] low_count = 3'd0;

  always_ff @(posedge hclk) begin
    if (hresetn) begin
      low_count <= 3'd0;
    end else if (low_count < 3'd4) begin
      low_count <= low_count + 3'd1;
    end
  end

  always_comb begin
    if ((low_count != 3'd0) && (low_count < 3'd4)) begin
      assume (!hresetn);
    end
  end

  // Bus with other slaves
  // HREADY and HRESP are the slave's own while it holds the data phase and
  // free otherwise.
  logic capture;
  logic in_data = 1'b0;
  logic power_up_phase = 1'b1;
  logic owned;
  logic bus_resp;

  assign owned = in_data | power_up_phase;
  assign ahb_ready = owned ? ahb_readyout : other_ready;
  assign bus_resp = owned ? ahb_resp : other_resp;
  assign capture = ahb_sel & ahb_transfer & ahb_ready;

  // The slave may power up mid data phase, which holds the bus until its first readyout after step 0.
  always_ff @(posedge hclk) begin
    in_data <= capture | (in_data & ~ahb_ready);
    power_up_phase <= power_up_phase & ((steps == 2'd0) | ~ahb_readyout);
  end

  // Master
  // A transfer in its address phase is held while HREADY is low, except in
  // the first cycle of an ERROR, where AHB-Lite lets the master cancel it.
  // The master is free otherwise, during a fabric reset too, and so is the
  // write data.
  logic [17:0] address_phase;
  logic [17:0] address_before;
  logic transfer_before = 1'b0;
  logic bus_ready_before = 1'b1;
  logic bus_resp_before = 1'b0;

  assign address_phase = {ahb_sel, ahb_transfer, ahb_write, ahb_size, ahb_addr};

  always_ff @(posedge hclk) begin
    bus_ready_before <= ahb_ready;
    bus_resp_before <= bus_resp;
    address_before <= address_phase;
    transfer_before <= ahb_transfer;
  end

  always_comb begin
    if (!bus_ready_before && !bus_resp_before && transfer_before) begin
      assume (address_phase == address_before);
    end
  end

  // Reset history
  // reset_history holds hrst of the last five steps, the newest in bit 0.
  logic first_before = 1'b0;
  logic [4:0] reset_history = 5'd0;

  always_ff @(posedge hclk) begin
    first_before <= reset_first;
    reset_history <= {reset_history[3:0], hrst};
  end

  // Watched transfer
  // Transfers taken from the third step on are watched. Before that the bus
  // outputs and the second synchronizer flop still hold power-up values.
  typedef enum logic [2:0] {
    EXPECT_WAIT,
    EXPECT_DATA,
    EXPECT_OKAY,
    EXPECT_ERROR1,
    EXPECT_ERROR2,
    EXPECT_DONE
  } expect_t;

  logic watch;
  logic tracked = 1'b0;
  logic [2:0] age;
  logic [11:0] transfer_addr;
  logic [2:0] transfer_size;
  logic transfer_write;
  logic transfer_waited;
  logic low_at_capture;
  logic held_first;
  logic high_since;
  logic high_after;
  logic reset_since;
  logic fall;
  logic timed_out;
  expect_t expected;

  assign watch = capture & (steps == 2'd2);

  // Cases, as far as this step
  // high_now: hresetn high from the capture on.
  // early_now: taken in internal reset, with the first flop holding the reset
  // at the capture and for the next two edges.
  // last_edge_now: taken at the last edge of hresetn low, high after it.
  // fall_now: still waiting for the release after the edge at which the first
  // flop samples a new fall.
  // cut_seen: in its cut cycle, which ends it.
  logic high_now;
  logic early_now;
  logic last_edge_now;
  logic fall_now;
  logic cut_seen;
  logic done;
  logic timed_out_now;

  assign high_now = tracked & high_since & hresetn;
  assign early_now = tracked & held_first & ((age > 3'd2) | reset_first);
  assign last_edge_now = tracked & low_at_capture & high_after & hresetn;
  assign fall_now = tracked & reset_since & reset_first & ~first_before & ~ahb_readyout & ~ahb_resp;
  assign cut_seen = tracked & cut_cycle;
  assign done = tracked & ahb_readyout;
  assign timed_out_now = tracked & (timed_out | ((expected == EXPECT_WAIT) & hrst & (age == 3'd3)));

  // Reference transfer
  // It waits while the slave sees the internal reset, for three cycles at
  // most, and then goes on as it would without a reset.
  expect_t step_from;
  expect_t expected_next;
  logic [11:0] step_addr;
  logic [2:0] step_size;
  logic step_write;
  logic [2:0] step_age;
  logic timed_out_next;

  assign step_from = watch ? EXPECT_WAIT : expected;
  assign step_addr = watch ? ahb_addr : transfer_addr;
  assign step_size = watch ? ahb_size : transfer_size;
  assign step_write = watch ? ahb_write : transfer_write;
  assign step_age = watch ? 3'd0 : age;

  always_comb begin
    expected_next = EXPECT_DONE;
    timed_out_next = watch ? 1'b0 : timed_out;
    case (step_from)
      EXPECT_WAIT: begin
        if (!hrst) begin
          if (gets_error(step_addr, step_size, step_write)) begin
            expected_next = EXPECT_ERROR1;
          end else if (is_request(step_addr, step_write) && cmp_reset) begin
            expected_next = EXPECT_DATA;
          end else begin
            expected_next = EXPECT_OKAY;
          end
        end else if (step_age == 3'd3) begin
          expected_next = EXPECT_ERROR1;
          timed_out_next = 1'b1;
        end else begin
          expected_next = EXPECT_WAIT;
        end
      end
      EXPECT_DATA: begin
        expected_next = ahb_wdata[0] ? EXPECT_ERROR1 : EXPECT_OKAY;
      end
      EXPECT_ERROR1: begin
        expected_next = EXPECT_ERROR2;
      end
      default: begin
        expected_next = EXPECT_DONE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    tracked <= watch | (tracked & ~ahb_readyout);
    expected <= expected_next;
    timed_out <= timed_out_next;
    if (watch) begin
      age <= 3'd1;
      transfer_addr <= ahb_addr;
      transfer_size <= ahb_size;
      transfer_write <= ahb_write;
      transfer_waited <= hrst;
      low_at_capture <= ~hresetn;
      held_first <= hrst & reset_first;
      high_since <= hresetn;
      high_after <= 1'b1;
      reset_since <= hrst;
      fall <= 1'b0;
    end else begin
      if (age != 3'd7) begin
        age <= age + 3'd1;
      end
      held_first <= early_now;
      high_since <= high_now;
      high_after <= high_after & hresetn;
      reset_since <= reset_since & hrst;
      fall <= fall | fall_now;
    end
  end

  // Data phase of six cycles at most
  always_comb begin
    if (tracked) begin
      bounded_data_phase: assert (age <= 3'd6);
    end
  end

  // Reference kept, up to the cut
  // In the early case the slave's flop may see a short high that the
  // synchronizer misses, and the fall after it then cuts the wait.
  logic reference_holds;
  logic write_known;
  logic read_known;

  assign reference_holds = (high_now | early_now | last_edge_now) & ~cut_seen;
  assign write_known = reference_holds & (expected == EXPECT_OKAY) & transfer_write;
  assign read_known = reference_holds & (expected == EXPECT_OKAY) & ~transfer_write;

  always_comb begin
    if (reference_holds) begin
      case (expected)
        EXPECT_WAIT, EXPECT_DATA: reference_wait: assert (!ahb_readyout && !ahb_resp);
        EXPECT_OKAY: reference_okay: assert (ahb_readyout && !ahb_resp);
        EXPECT_ERROR1: reference_error1: assert (!ahb_readyout && ahb_resp);
        EXPECT_ERROR2: reference_error2: assert (ahb_readyout && ahb_resp);
        default: reference_ended: assert (1'b0);
      endcase
    end
    if (write_known) begin
      write_outside_reset: assert (!hrst);
    end
  end

  // Taken with hresetn high: no ERROR for the wait
  always_comb begin
    if (high_now) begin
      high_completes: assert (!timed_out_now);
    end
  end

  // Taken two or more edges before the release is sampled: ERROR
  always_comb begin
    if (early_now && (age >= 3'd3)) begin
      early_gets_error: assert (timed_out_now);
    end
  end

  // Cut
  // The cut cycle has HREADY high and OKAY, unless the first cycle of an
  // ERROR was shown before it. The ERROR then completes.
  logic readyout_before;
  logic resp_before;
  logic error1_before;

  assign error1_before = ~readyout_before & resp_before;

  always_ff @(posedge hclk) begin
    readyout_before <= ahb_readyout;
    resp_before <= ahb_resp;
  end

  always_comb begin
    if (cut_cycle) begin
      cut_ready: assert (ahb_readyout);
      cut_response: assert (ahb_resp == error1_before);
    end
  end

  // Release wait cut by a new fall
  // A transfer taken in internal reset, with hrst high since, ends with OKAY,
  // even for an access that would get ERROR.
  logic wait_cut;

  assign wait_cut = cut_seen & reset_since & (expected == EXPECT_WAIT);

  always_comb begin
    if (wait_cut) begin
      wait_cut_okay: assert (ahb_readyout && !ahb_resp);
    end
  end

  // Release wait met by a new fall at the synchronizer
  // The slave's flop takes the same fall up to an edge apart from the first
  // flop, or misses the short high before it and does not cut. The wait then
  // ends with OKAY at the cut or is decoded as usual, so an ERROR is still
  // possible, but only for an access in error.
  logic fall_seen;

  assign fall_seen = tracked & (fall | fall_now);

  always_comb begin
    if (fall_seen && done) begin
      fall_response: assert (!ahb_resp || gets_error(transfer_addr, transfer_size, transfer_write));
      if (ahb_resp) begin
        fall_error_two_cycles: assert (!readyout_before && resp_before);
      end
    end
  end

  // Master idle while hresetn is low
  // Only for such a master, so the idle bus is part of the condition and not
  // assumed. quiet_now: cut seen, hresetn low since and the master idle
  // before this cycle.
  logic quiet = 1'b0;
  logic quiet_now;

  assign quiet_now = (cut_cycle | quiet) & ~hresetn;

  always_ff @(posedge hclk) begin
    quiet <= quiet_now & ~ahb_transfer;
  end

  always_comb begin
    if (quiet_now) begin
      idle_master_ready: assert (ahb_readyout);
    end
  end

  // ERROR shape
  always_comb begin
    if (steps == 2'd2) begin
      if (ahb_readyout && ahb_resp) begin
        error2_after_error1: assert (!readyout_before && resp_before);
      end
      if (!readyout_before && resp_before) begin
        error1_then_error2: assert (ahb_readyout && ahb_resp);
      end
    end
  end

  // One FFE tap for the register checks
  // Each step compares one tap, chosen by a free input, to keep PDR fast.
  // Since any tap may be chosen, every tap is checked.
  logic [3:0] tap_before;
  logic [11:0] tap_ffe_addr;

  assign tap_ffe_addr = 12'h020 + {6'd0, tap, 2'd0};

  always_comb begin
    assume (tap < 4'(N_TAPS));
  end

  // Writes and requests at this edge
  // A write can take effect only at the OKAY end of its data phase. It must
  // when the reference holds, must not when cut or after a new fall, and may
  // in the other cases, in which hresetn is low at some point of the transfer.
  // Data phases left from power-up or taken before the third step are not
  // recorded, and are not checked, except that none may take effect in a cut
  // cycle.
  logic recorded;
  logic write_may;
  logic write_ends;
  logic commit_expected;
  logic snap_expected;
  logic [8:0] ctrl_written;
  logic [COEF_BITS-1:0] tap_written;
  logic [DFE_BITS-1:0] dfe_written;

  assign recorded = (~power_up_phase & (tracked | ~in_data)) | cut_cycle;
  assign write_may = tracked & transfer_write & ~reference_holds & ~fall_seen & ~cut_seen & ahb_readyout & ~ahb_resp;
  assign write_ends = write_known | write_may;
  assign commit_expected = write_ends & (transfer_addr == 12'h008) & ahb_wdata[0];
  assign snap_expected = write_ends & (transfer_addr == 12'h00C) & ahb_wdata[0];
  assign ctrl_written = (write_ends && (transfer_addr == 12'h004)) ? {ahb_wdata[11:4], ahb_wdata[0]} : shadow_ctrl;
  assign tap_written = (write_ends && (transfer_addr == tap_ffe_addr)) ? ahb_wdata[COEF_BITS-1:0] : ffe_at(shadow_ffe, tap);
  assign dfe_written = (write_ends && (transfer_addr == 12'h044)) ? ahb_wdata[DFE_BITS-1:0] : shadow_dfe;

  always_comb begin
    if (hrst) begin
      reset_no_request: assert (!commit_go && !snap_go);
    end
    if (recorded) begin
      request_commit: assert ((commit_go == commit_expected) || (write_may && !commit_go));
      request_snapshot: assert ((snap_go == snap_expected) || (write_may && !snap_go));
    end
  end

  // Register contents after the edge
  logic reset_before = 1'b0;
  logic recorded_before = 1'b0;
  logic may_before;
  logic [8:0] ctrl_before;
  logic [COEF_BITS-1:0] ffe_before;
  logic [DFE_BITS-1:0] dfe_before;
  logic [8:0] ctrl_expected;
  logic [COEF_BITS-1:0] ffe_expected;
  logic [DFE_BITS-1:0] dfe_expected;
  logic [COEF_BITS-1:0] ffe_now;

  assign ffe_now = ffe_at(shadow_ffe, tap_before);

  always_ff @(posedge hclk) begin
    reset_before <= hrst;
    recorded_before <= recorded;
    may_before <= write_may;
    ctrl_before <= shadow_ctrl;
    tap_before <= tap;
    ffe_before <= ffe_at(shadow_ffe, tap);
    dfe_before <= shadow_dfe;
    ctrl_expected <= ctrl_written;
    ffe_expected <= tap_written;
    dfe_expected <= dfe_written;
  end

  always_comb begin
    if (reset_before) begin
      reset_ctrl: assert (shadow_ctrl == CTRL_RESET);
      reset_ffe: assert (shadow_ffe == ffe_reset());
      reset_dfe: assert (shadow_dfe == '0);
      reset_commit_ctrl: assert (commit_ctrl == CTRL_RESET);
      reset_commit_ffe: assert (commit_ffe == ffe_reset());
      reset_commit_dfe: assert (commit_dfe == '0);
    end else begin
      if (recorded_before) begin
        effect_ctrl: assert ((shadow_ctrl == ctrl_expected) || (may_before && (shadow_ctrl == ctrl_before)));
        effect_ffe: assert ((ffe_now == ffe_expected) || (may_before && (ffe_now == ffe_before)));
        effect_dfe: assert ((shadow_dfe == dfe_expected) || (may_before && (shadow_dfe == dfe_before)));
      end
    end
  end

  // Read data
  // It is loaded at the edge before the end of the data phase, from the
  // contents the registers take at that edge.
  logic [31:0] read_expected;

  assign read_expected = map_value(transfer_addr, shadow_ctrl, tap_ffe_addr, ffe_at(shadow_ffe, tap), shadow_dfe);

  always_comb begin
    if (read_known && read_checked(transfer_addr, tap_ffe_addr)) begin
      read_data: assert (ahb_rdata == read_expected);
    end
  end

  // Bus idle after the fifth cycle of internal reset
  // Cycles count from the first in which the slave sees hrst high, whether or
  // not it is still high by the fifth. A reset of the minimum length keeps it
  // high for three cycles at least, which is what is asked of it here.
  logic fifth_done;
  logic flushed_before = 1'b0;
  logic flushed;

  assign fifth_done = reset_history[4] & reset_history[3] & reset_history[2];
  assign flushed = flushed_before | fifth_done;

  always_ff @(posedge hclk) begin
    flushed_before <= flushed;
  end

  always_comb begin
    if (flushed && !in_data) begin
      idle_after_fifth_cycle: assert (ahb_readyout && !ahb_resp);
    end
  end

  // Covers
  logic power_up_wait = 1'b0;
  logic quiet_before = 1'b0;

  always_ff @(posedge hclk) begin
    quiet_before <= quiet;
    if (steps == 2'd1) begin
      power_up_wait <= ~ahb_readyout & ~in_data;
    end
  end

  always_comb begin
    cover_capture_low: cover (watch && !hresetn);
    cover_high_wait_three: cover (high_now && (age == 3'd3) && (expected == EXPECT_WAIT) && !hrst);
    cover_high_error: cover (high_now && done && ahb_resp && (age >= 3'd3));
    cover_high_after_wait_data: cover (high_now && done && (age >= 3'd3) && (expected == EXPECT_OKAY) && transfer_write);
    cover_early_error: cover (early_now && done && (age >= 3'd3));
    cover_last_edge_normal: cover (last_edge_now && done && !timed_out);
    cover_last_edge_error: cover (last_edge_now && done && timed_out);
    cover_fall: cover (fall_now);
    cover_fall_okay: cover (fall_seen && done && !ahb_resp && transfer_write);
    cover_fall_error: cover (fall_seen && done && ahb_resp);
    cover_cut: cover (wait_cut && !low_at_capture);
    cover_cut_okay: cover (wait_cut && transfer_write && !gets_error(transfer_addr, transfer_size, transfer_write));
    cover_cut_bad_access: cover (wait_cut && gets_error(transfer_addr, transfer_size, transfer_write));
    cover_cut_request: cover (cut_seen && (expected == EXPECT_DATA) && !transfer_waited && ahb_wdata[0] && ahb_readyout);
    cover_cut_error: cover (cut_seen && error1_before && ahb_readyout && ahb_resp);
    cover_idle_master: cover (quiet && quiet_before && hrst);
    cover_write_in_reset: cover (tracked && hrst && transfer_write && ahb_readyout && !ahb_resp);
    cover_fifth_cycle: cover (fifth_done && !flushed_before && (reset_history == 5'b11111) && !in_data);
    cover_fifth_cycle_short: cover (fifth_done && !flushed_before && !reset_history[1] && !in_data);
    cover_fifth_cycle_busy: cover (fifth_done && !flushed_before && in_data);
    cover_fifth_cycle_power_up: cover (fifth_done && !flushed_before && power_up_wait && !in_data);
    cover_offer_other_wait: cover ((steps == 2'd2) && ahb_sel && ahb_transfer && !owned && !other_ready);
    cover_waited_write_ctrl: cover (write_known && transfer_waited && (transfer_addr == 12'h004) && (ahb_addr != 12'h004));
    cover_waited_write_ffe: cover (write_known && transfer_waited && (transfer_addr == tap_ffe_addr));
    cover_waited_read_ctrl: cover (read_known && transfer_waited && (transfer_addr == 12'h004));
    cover_waited_read_ffe: cover (read_known && transfer_waited && (transfer_addr == tap_ffe_addr));
    cover_write_may: cover (write_may && (shadow_ctrl != ctrl_written));
    cover_reset_clears: cover (flushed && hrst && (shadow_ctrl != CTRL_RESET));
  end

endmodule
