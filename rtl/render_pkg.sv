// ============================================================================
// render_pkg.sv : renderer sizes, field layouts and addresses
// ============================================================================

package render_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  // Object slots per tile. The hardened tile is instantiated without a
  // parameter override, so the top reads the same constant from here.
  localparam int OBJECTS         = 3;

  localparam int PORTS           = 4;
  localparam int LANES           = 4;
  localparam int TILES           = PORTS * LANES;

  // ==========================================================================
  // Raster and pixels
  // ==========================================================================

  localparam int X_BITS          = 13;   // pixel column, 0 to 8191
  localparam int Y_BITS          = 13;   // line, 0 to 8191
  localparam int INDEX_BITS      = 4;    // palette index
  localparam int GROUP_BITS      = 11;   // four-pixel groups on a line
  localparam int CHANNEL_BITS    = 16;   // linear light
  localparam int CODE_BITS       = 12;   // output code
  localparam int PIXEL_BITS      = 3 * CODE_BITS;
  localparam int PORT_DATA_BITS  = LANES * PIXEL_BITS;
  localparam int COVERAGE_BITS   = 9;    // U1.8, 256 is full

  // ==========================================================================
  // Object kinds
  // ==========================================================================

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_BOX    = 2'd1;
  localparam logic [1:0] KIND_CIRCLE = 2'd2;
  localparam logic [1:0] KIND_SWEEP  = 2'd3;

  localparam int PARAM_BITS      = 24;   // object parameters p0 to p3
  localparam int POSITION_BITS   = 20;   // S15.4 positions of boxes and circles
  localparam int EDGE_BITS       = 24;   // S15.8 sweep edges
  localparam int NORMAL_BITS     = 24;   // S1.22 sweep normal
  localparam int RADIUS_BITS     = 12;   // U8.4 circle radius
  localparam int RADIUS_SQ_BITS  = 24;   // U16.8 squared radius
  localparam int SCALE_BITS      = 20;   // U0.20 circle scale k
  localparam int VELOCITY_BITS   = 16;   // S11.4 per frame

  // ==========================================================================
  // Tile table bus (cfg_), word addresses
  // ==========================================================================

  localparam int CFG_ADDR_BITS   = 8;
  localparam int CFG_DATA_BITS   = 32;

  localparam logic [7:0] CFG_PALETTE_BASE = 8'h00;   // 2 words an entry
  localparam logic [7:0] CFG_CURVE_BASE   = 8'h20;   // 1 word a segment
  localparam logic [7:0] CFG_OBJECT_BASE  = 8'h40;   // 8 words a slot

  localparam int CFG_OBJECT_WORDS = 8;
  localparam int CFG_WORDS_FULL   = 32 + 32 + CFG_OBJECT_WORDS * OBJECTS;

  // Object slot words
  localparam logic [2:0] SLOT_KIND      = 3'd0;
  localparam logic [2:0] SLOT_COLOR_RG  = 3'd1;
  localparam logic [2:0] SLOT_COLOR_B   = 3'd2;
  localparam logic [2:0] SLOT_P0        = 3'd3;
  localparam logic [2:0] SLOT_P1        = 3'd4;
  localparam logic [2:0] SLOT_P2        = 3'd5;
  localparam logic [2:0] SLOT_P3        = 3'd6;
  localparam logic [2:0] SLOT_SCALE     = 3'd7;

  // ==========================================================================
  // Curve segment word
  // ==========================================================================

  localparam int SEGMENTS        = 32;
  localparam int CURVES          = 8;
  localparam int SLOPE_BITS      = 16;
  localparam int SHIFT_BITS      = 4;

  // ==========================================================================
  // Latency
  // ==========================================================================

  // Registers from the tile's in_ pins to its out_ pins, both included
  localparam int TILE_LATENCY    = 13 + 2 * OBJECTS;

  // Edge of the pattern-memory read to the edge that loads the output port
  // register: memory, data register, two transport registers, the tile,
  // strip register and port register
  localparam int RENDER_LATENCY  = 5 + TILE_LATENCY;

  // ==========================================================================
  // Scan
  // ==========================================================================

  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 72;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  localparam logic [5:0] RING_NODE_ID   = 6'h01;
  localparam int         RING_PACKET    = 8;

  localparam logic [1:0] RING_WRITE     = 2'b01;
  localparam logic [1:0] RING_READ      = 2'b10;
  localparam logic [1:0] RING_RESPONSE  = 2'b11;

  localparam logic [7:0] RING_OK        = 8'h00;
  localparam logic [7:0] RING_NOT_READY = 8'h01;
  localparam logic [7:0] RING_NO_REG    = 8'h02;

  // ==========================================================================
  // Stream destinations (load_axis_tdest)
  // ==========================================================================

  localparam logic DEST_PATTERN = 1'b0;
  localparam logic DEST_CURVE   = 1'b1;

endpackage
