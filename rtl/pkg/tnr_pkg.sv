// Jaconet-TNR shared constants

package tnr_pkg;

  // Residual window, 3x1 to 5x3
  // The widest window is taken because it brings the partition nearest its
  // planned 16,000 cells (trial synthesis: 10,854 cells at 3x1, 11,677 at
  // 3x3, 11,906 at 5x3).
  localparam int WINDOW_WIDTH = 5;
  localparam int WINDOW_HEIGHT = 3;

  // Cycles from pix_start to the first result at the partition outputs
  localparam int REF_LATENCY = 15 + 16 * ((WINDOW_HEIGHT - 1) / 2) + (WINDOW_WIDTH - 1) / 2;

  // Block and slot geometry
  localparam int BLOCK_SIZE = 16;
  localparam int REF_SIZE = 17;
  localparam int SLOTS = 3;
  localparam int SLOT_WORDS = 81;
  localparam int CURVE_POINTS = 33;

  // Configuration addresses on cfg_addr
  localparam int CFG_CLIP_LEVEL = 33;
  localparam int CFG_NOISE_SCALE = 34;

endpackage
