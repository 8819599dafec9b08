// ============================================================================
// sru_pkg.sv : shared sizes of the super-resolution engine
// ============================================================================
package sru_pkg;

  // Stripe geometry
  localparam int STRIPE_PIXELS = 480;
  localparam int ROW_WORDS     = 60;
  localparam int TILE_COLUMNS  = 30;
  localparam int TILE_PIXELS   = 16;

  // Line-buffer rings
  localparam int LUMA_MACROS   = 10;
  localparam int CHROMA_MACROS = 5;
  localparam int LUMA_ROWS     = 40;
  localparam int CHROMA_ROWS   = 20;
  localparam int WINDOW_ROWS   = 5;
  localparam int CHROMA_TAPS   = 4;

  // Read request to read data, in core_clk cycles
  localparam int LB_LATENCY    = 3;

  // Output beat user field
  localparam int USER_BITS     = 33;

  // Plane codes
  localparam logic [1:0] PLANE_Y  = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

endpackage
