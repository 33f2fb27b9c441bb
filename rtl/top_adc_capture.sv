// ADC port registers, placed next to the south pins
module top_adc_capture
  import rxdsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [BEAT_BITS-1:0] adc_data,
  input  logic adc_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic beat_valid
);

  always_ff @(posedge clk) begin
    beat_data <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= adc_valid;
    end
  end

endmodule
