// Sizes and constants shared by the noise-predictor engine.
package npa_pkg;

  // SIZING
  localparam int LANES = 4;                 // positions read per cycle, 2 or 4
  localparam int SLICES = 4;

  // SECTOR LAYOUT
  localparam int SECTOR_POSITIONS = 36864;
  localparam int QUARTER = 9216;
  localparam int WORD_POSITIONS = 4;
  localparam int QUARTER_WORDS = 2304;
  localparam int BANKS = 9;
  localparam int BANK_DEPTH = 256;
  localparam int SMP_BEATS = 4608;
  localparam int SD_BEATS = 2304;
  localparam int SMP_BEAT_POSITIONS = 8;
  localparam int SD_BEAT_POSITIONS = 16;
  localparam int PASS_CYCLES = QUARTER / LANES;

  // CONDITIONS AND WIDTHS
  localparam int CONDITIONS = 16;
  localparam int SAMPLE_W = 8;
  localparam int LLR_W = 8;
  localparam int NOISE_W = 10;
  localparam int TAP_W = 12;
  localparam int BIAS_W = 12;
  localparam int VAR_W = 16;
  localparam int WEIGHT_W = 4;
  localparam int ACC_W = 40;
  localparam int SUM_W = 42;
  localparam int SHIFT_W = 6;
  localparam int SET_W = 6;

  // SCAN
  localparam int SLICE_CHAINS = 28;
  localparam int TOP_CHAINS = 18;
  localparam int TOP_SCAN = SLICES * SLICE_CHAINS + TOP_CHAINS;

endpackage
