// Shared sizes, request kinds and lane polynomials of the hash complex.
package hash_pkg;

  // SIZES
  localparam int LANES = 5;                 // hash lanes per tile
  localparam int KEY_W = 384;               // one key beat
  localparam int HALF_W = 192;              // lane input per cycle
  localparam int TAG_W = 16;
  localparam int PROFILE_W = 4;
  localparam int CTX_W = 7;                 // 128 contexts per stage
  localparam int ROUTE_W = 10;              // stage, late flag, context or slot
  localparam int STAGES = 4;
  localparam int TILES = 8;
  localparam int TILE_CHAINS = 4;           // scan chains per tile
  localparam int TOP_CHAINS = 8;            // scan chains of the top's own logic
  localparam int SCAN_W = TILES * TILE_CHAINS + TOP_CHAINS;
  localparam int SLOT_CYCLES = 17;          // issue to response

  // REQUEST KINDS
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_SECOND_PASS = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_CONTINUE = 2'd3;

  // LANE POLYNOMIALS
  localparam logic [31:0] LANE_POLY [6] = '{
    32'h04C11DB7,
    32'h1EDC6F41,
    32'h741B8CD7,
    32'h814141AB,
    32'h32583499,
    32'h000000AF
  };

endpackage
