// ============================================================================
// irc_pkg.sv
// Loches-IRC widths, register map and types
// ============================================================================

package irc_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  // A product may select its engine count in its design file.
`ifdef IRC_ROTATORS
  localparam int ROTATORS_DEFAULT = `IRC_ROTATORS;
`else
  localparam int ROTATORS_DEFAULT = 2;
`endif

  // --------------------------------------------------------------------------
  // Data widths
  // --------------------------------------------------------------------------

  localparam int PT_WIDTH           = 96;
  localparam int SAMPLE_WIDTH       = 12;
  localparam int BRANCH_WIDTH       = 2 * SAMPLE_WIDTH;
  localparam int ELEMENTS           = 4;
  localparam int ROW_ELEMENTS       = ELEMENTS + 1;
  localparam int Y_WIDTH            = 16;
  localparam int SYM_WIDTH          = 2 * Y_WIDTH;
  localparam int R_WIDTH            = 20;
  localparam int R_ENTRIES          = 14;
  localparam int CORDIC_WIDTH       = 24;
  localparam int CORDIC_ITERATIONS  = 16;
  localparam int DIRECTION_BITS     = CORDIC_ITERATIONS + 1;
  localparam int WEIGHT_WIDTH       = 18;
  localparam int WEIGHT_FRACTION    = 12;
  localparam int DELTA_WIDTH        = 19;
  localparam int FLOOR_WIDTH        = 19;
  localparam int K_WIDTH            = 4;
  localparam int QAM_WIDTH          = 2;
  localparam int COUNTER_WIDTH      = 32;
  localparam int ERROR_WIDTH        = Y_WIDTH + 1;
  localparam int ERROR_POWER_WIDTH  = 32;

  // --------------------------------------------------------------------------
  // Symbol timing
  // --------------------------------------------------------------------------

  localparam int SYMBOL_CYCLES      = 8;
  localparam int INDEX_WIDTH        = 6;
  localparam int SOLVE_PERIOD       = 32;
  localparam int PERIOD_WIDTH       = 5;
  localparam int PUBLISH_INDEX      = 16;
  localparam int PILOT_ENTRIES      = 64;
  localparam int PILOT_WIDTH        = 2 * PILOT_ENTRIES;
  localparam int BRANCH_FIFO_DEPTH  = 16;
  localparam int SKEW_LIMIT         = 8;
  localparam int OUT_FIFO_DEPTH     = 4;

  // --------------------------------------------------------------------------
  // Register interface
  // --------------------------------------------------------------------------

  localparam int ADDR_WIDTH         = 8;
  localparam int DATA_WIDTH         = 32;
  localparam int STRB_WIDTH         = DATA_WIDTH / 8;

  localparam logic [1:0] RESP_OKAY  = 2'b00;

  // Register addresses
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h04;
  localparam logic [7:0] ADDR_COMMAND       = 8'h08;
  localparam logic [7:0] ADDR_DELTA         = 8'h0C;
  localparam logic [7:0] ADDR_FLOOR         = 8'h10;
  localparam logic [7:0] ADDR_STATUS        = 8'h14;
  localparam logic [7:0] ADDR_ROWS_ABSORBED = 8'h18;
  localparam logic [7:0] ADDR_ROWS_DROPPED  = 8'h1C;
  localparam logic [7:0] ADDR_SOLVES        = 8'h20;
  localparam logic [7:0] ADDR_SYMBOLS       = 8'h24;
  localparam logic [7:0] ADDR_ERROR_POWER   = 8'h28;
  localparam logic [7:0] ADDR_VERSION       = 8'h2C;
  localparam logic [7:0] ADDR_PILOT0        = 8'h30;
  localparam logic [7:0] ADDR_WEIGHT0_I     = 8'h40;

  localparam int PILOT_WORDS        = PILOT_WIDTH / DATA_WIDTH;
  localparam int WEIGHT_WORDS       = 2 * ELEMENTS;

  // Register contents
  localparam logic [31:0] ID_VALUE          = 32'h4C49_5243;
  localparam logic [7:0]  RELEASE_MAJOR     = 8'd1;
  localparam logic [7:0]  RELEASE_MINOR     = 8'd3;
  localparam logic [1:0]  QAM_RESET         = 2'd0;
  localparam logic [3:0]  K_RESET           = 4'd6;
  localparam logic [3:0]  K_MIN             = 4'd3;
  localparam logic [3:0]  K_MAX             = 4'd10;
  localparam logic [18:0] DELTA_RESET       = 19'h00400;
  localparam logic [18:0] FLOOR_RESET       = 19'd16;

  // COMMAND bits
  localparam int CMD_RESTART        = 0;
  localparam int CMD_CLEAR_FLOOR    = 1;
  localparam int CMD_TRACK          = 2;
  localparam int CMD_ACQUIRE        = 3;
  localparam int CMD_BITS           = 4;

  // STATUS bits
  localparam int STATUS_ALIGNED     = 0;
  localparam int STATUS_TRACKING    = 1;
  localparam int STATUS_FLOOR_HIT   = 2;
  localparam int STATUS_SOLVE_BUSY  = 3;
  localparam int STATUS_WEIGHTS     = 4;
  localparam int STATUS_BITS        = 5;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic signed [R_WIDTH-1:0]      r_t;
  typedef logic signed [WEIGHT_WIDTH-1:0] weight_t;
  typedef logic signed [Y_WIDTH-1:0]      y_t;

endpackage
