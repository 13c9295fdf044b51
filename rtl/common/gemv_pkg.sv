// ============================================================================
// gemv_pkg.sv : engine-wide sizes and constants
// ============================================================================
package gemv_pkg;

  // sizing
  localparam int DOT_ROWS    = 2;
  localparam int PARTS       = 4;
  localparam int RING_SLOTS  = 64;
  localparam int SCAN_CHAINS = 16;

  // credit depths
  localparam int DESC_DEPTH  = 4;
  localparam int RES_DEPTH   = 5;
  localparam int BEAT_CREDITS = RING_SLOTS * 8;

  // datapath widths
  localparam int ACC_WIDTH   = 28;
  localparam int LANE_WIDTH  = 256;
  localparam int X_WIDTH     = 128;

endpackage
