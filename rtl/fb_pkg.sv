// Aurochs-FB shared definitions

package fb_pkg;

  // Lanes per partition: 16, 32 or 64
  localparam int LANES = 32;
  localparam int SUBCYCLES = 64 / LANES;

  // Fixed-point widths
  localparam int POS_W = 24;
  localparam int POS_FRAC = 8;
  localparam int STEP_W = 21;
  localparam int STEP_FRAC = 18;
  localparam int NODE_W = 16;

  // Frame geometry
  localparam int FRAME_ROWS = 384;
  localparam int QUARTERS = 4;
  localparam int SEGMENTS = FRAME_ROWS * QUARTERS;

  // Strip buffer geometry
  localparam int WINDOW_WORDS = 5;
  localparam int RING_SLOTS = 204;
  localparam int RING_ROWS = 2 * RING_SLOTS;

  // Row bus kinds
  localparam logic [1:0] ROW_WORD = 2'd0;
  localparam logic [1:0] ROW_START = 2'd1;
  localparam logic [1:0] ROW_CONFIG = 2'd2;
  localparam logic [1:0] ROW_STRIP = 2'd3;

  // BIST background codes
  localparam logic [1:0] PATTERN_ZERO = 2'd0;
  localparam logic [1:0] PATTERN_ONE = 2'd1;
  localparam logic [1:0] PATTERN_CHECKER = 2'd2;
  localparam logic [1:0] PATTERN_INVERSE = 2'd3;

endpackage
