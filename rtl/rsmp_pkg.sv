// Block-wide sizes of the resampler.
package rsmp_pkg;

  // SIZING
  parameter int TAPS = 6;                 // horizontal multiply-accumulates a cycle, 3 or 6
  parameter int LANES = 4;
  parameter int LANE_CHAINS = 8;          // scan chains in one lane
  parameter int TOP_CHAINS = 23;          // scan chains in the top group
  parameter int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;
  parameter int STAGGER_STEP_PAIRS = 40;  // inverter pairs between neighbouring shift groups

  // TILE AND WINDOW
  parameter int TILE_COLUMNS = 32;
  parameter int TILE_ROWS = 16;
  parameter int TILE_PIXELS = TILE_COLUMNS * TILE_ROWS;
  parameter int WINDOW_ROWS = 64;
  parameter int WINDOW_COLUMNS = 64;
  parameter int HEADER_BEATS = 7;
  parameter logic [15:0] BAD_SAMPLE = 16'hFFFF;

  // NUMBER FORMATS
  parameter int KERNEL_WIDTH = 14;        // 12 fractional bits
  parameter int FLUX_WIDTH = 40;          // 12 fractional bits
  parameter int WEIGHT_WIDTH = 24;        // 12 fractional bits
  parameter int FRAME_WEIGHT_WIDTH = 16;  // 15 fractional bits
  parameter int COORD_WIDTH = 11;         // 6-bit tap column or row, 5-bit phase

endpackage
