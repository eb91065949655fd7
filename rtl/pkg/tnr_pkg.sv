// Jaconet-TNR shared constants

package tnr_pkg;

  // Residual window, 3x1 to 5x3
  localparam int WINDOW_WIDTH = 3;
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
