// Baud-rate timing recovery on the raw samples of every accepted beat.
// We sum the detector's 32 terms by coefficient: sample j enters with
// c(x[j-1]) - c(x[j+1]), which is 0 or +-2, plus the two end samples, so the
// first stage only selects and adds pairs, and the tree is three stages deep.
// The gain shifts, the integrator and the phase accumulator follow, and the
// phase register updates at the sixth clock edge after the edge that captured
// the beat.
module top_timing_recovery
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic beat_take,
  input  logic loop_enable,
  input  logic [3:0] gain_p,
  input  logic [3:0] gain_i,
  output logic [7:0] adc_phase,
  output logic [19:0] integrator
);

  // Stage 1: terms, and sums of two
  // A negative term is taken as the ones' complement, and its +1 joins the
  // sum as a carry, to keep a carry chain out of the selection.
  logic signed [SAMPLE_BITS-1:0] sample [BEAT_SAMPLES];
  logic signed [SAMPLE_BITS-1:0] previous_sample;
  logic signed [7:0] term [BEAT_SAMPLES];
  logic [BEAT_SAMPLES-1:0] term_carry;
  logic signed [7:0] end_last;
  logic signed [7:0] end_first;
  logic end_last_carry;
  logic end_first_carry;
  logic signed [8:0] pair_sum [16];
  logic signed [8:0] end_sum;

  always_comb begin
    for (int index = 0; index < BEAT_SAMPLES; index++) begin
      sample[index] = beat_data[SAMPLE_BITS*index +: SAMPLE_BITS];
    end
  end

  always_comb begin
    logic lower_negative;
    logic upper_negative;
    logic active;
    for (int index = 0; index < BEAT_SAMPLES; index++) begin
      term[index] = 8'sd0;
      term_carry[index] = 1'b0;
    end
    for (int index = 0; index < BEAT_SAMPLES - 1; index++) begin
      lower_negative = (index == 0) ? previous_sample[SAMPLE_BITS-1] : sample[(index == 0) ? 0 : index - 1][SAMPLE_BITS-1];
      upper_negative = sample[index + 1][SAMPLE_BITS-1];
      active = lower_negative ^ upper_negative;
      term[index] = (8'(sample[index]) ^ {8{lower_negative}}) & {8{active}};
      term_carry[index] = active & lower_negative;
    end
    end_last_carry = sample[BEAT_SAMPLES-2][SAMPLE_BITS-1];
    end_last = 8'(sample[BEAT_SAMPLES-1]) ^ {8{end_last_carry}};
    end_first_carry = ~sample[0][SAMPLE_BITS-1];
    end_first = 8'(previous_sample) ^ {8{end_first_carry}};
    for (int pair = 0; pair < 16; pair++) begin
      pair_sum[pair] = 9'(term[2*pair]) + 9'(term[2*pair+1]) + 9'(term_carry[2*pair]) + 9'(term_carry[2*pair+1]);
    end
    end_sum = 9'(end_last) + 9'(end_first) + 9'(end_last_carry) + 9'(end_first_carry);
  end

  // Last sample of the previous accepted beat
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_sample <= '0;
    end else if (beat_take) begin
      previous_sample <= sample[BEAT_SAMPLES-1];
    end
  end

  // Beat tags and the loop settings that travel with each beat
  logic [5:1] valid;
  logic [5:4] enable;
  logic [3:0] gain_p_1;
  logic [3:0] gain_p_2;
  logic [3:0] gain_p_3;
  logic [3:0] gain_i_1;
  logic [3:0] gain_i_2;
  logic [3:0] gain_i_3;
  logic enable_1;
  logic enable_2;
  logic enable_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], beat_take};
    end
  end

  always_ff @(posedge clk) begin
    gain_p_1 <= gain_p;
    gain_i_1 <= gain_i;
    enable_1 <= loop_enable;
    gain_p_2 <= gain_p_1;
    gain_i_2 <= gain_i_1;
    enable_2 <= enable_1;
    gain_p_3 <= gain_p_2;
    gain_i_3 <= gain_i_2;
    enable_3 <= enable_2;
    enable <= {enable[4], enable_3};
  end

  // Stage 2: four sums of eight terms
  logic signed [8:0] pair_sum_1 [16];
  logic signed [8:0] end_sum_1;
  logic signed [10:0] group_sum_2 [4];
  logic signed [8:0] end_sum_2;

  always_ff @(posedge clk) begin
    pair_sum_1 <= pair_sum;
    end_sum_1 <= end_sum;
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      group_sum_2[group] <= 11'(pair_sum_1[4*group]) + 11'(pair_sum_1[4*group+1]) + 11'(pair_sum_1[4*group+2]) + 11'(pair_sum_1[4*group+3]);
    end
    end_sum_2 <= end_sum_1;
  end

  // Stage 3: detector output
  logic signed [13:0] error_3;

  always_ff @(posedge clk) begin
    error_3 <= ((14'(group_sum_2[0]) + 14'(group_sum_2[1]) + 14'(group_sum_2[2]) + 14'(group_sum_2[3])) <<< 1) + 14'(end_sum_2);
  end

  // Stage 4: gain shifts
  logic signed [13:0] error_i_4;
  logic signed [13:0] error_p_4;
  logic signed [13:0] error_p_5;

  always_ff @(posedge clk) begin
    error_i_4 <= error_3 >>> gain_i_3;
    error_p_4 <= error_3 >>> gain_p_3;
    error_p_5 <= error_p_4;
  end

  // Stage 5: integrator
  logic signed [20:0] integrator_sum;
  logic signed [19:0] integrator_next;
  logic signed [19:0] integrator_5;

  assign integrator_sum = 21'(integrator_5) + 21'(error_i_4);

  always_comb begin
    if (integrator_sum[20] != integrator_sum[19]) begin
      integrator_next = integrator_sum[20] ? 20'sh80000 : 20'sh7ffff;
    end else begin
      integrator_next = integrator_sum[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator_5 <= '0;
    end else if (valid[4] && enable[4]) begin
      integrator_5 <= integrator_next;
    end
  end

  assign integrator = integrator_5;

  // Stage 6: phase accumulator, stepped by the proportional and integral paths
  logic [15:0] phase_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_6 <= '0;
    end else if (valid[5] && enable[5]) begin
      phase_6 <= phase_6 + 16'(error_p_5) + 16'(integrator_5 >>> 6);
    end
  end

  assign adc_phase = phase_6[15:8];

endmodule
