// Shared sizes of the receiver
package rxdsp_pkg;

  // FFE length, set from the first synthesis (5 to 9)
  localparam int N_TAPS = 9;

  // Beat and word geometry
  localparam int SAMPLE_BITS = 7;
  localparam int BEAT_SAMPLES = 32;
  localparam int BEAT_BITS = SAMPLE_BITS * BEAT_SAMPLES;
  localparam int PAIR_BITS = 15;
  localparam int WORD_PAIRS = 16;
  localparam int OUT_BITS = PAIR_BITS * WORD_PAIRS;

  // Coefficient formats
  localparam int COEF_BITS = 8;
  localparam int DFE_BITS = 7;
  localparam int CORR_BITS = 16;
  localparam int CORR_SUM_BITS = 20;

endpackage
