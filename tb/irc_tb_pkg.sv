// ============================================================================
// irc_tb_pkg.sv
// Register map and case limits for the testbenches
// ============================================================================

package irc_tb_pkg;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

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
  localparam logic [7:0] ADDR_PILOT1        = 8'h34;
  localparam logic [7:0] ADDR_PILOT2        = 8'h38;
  localparam logic [7:0] ADDR_PILOT3        = 8'h3C;
  localparam logic [7:0] ADDR_WEIGHT0_I     = 8'h40;

  // --------------------------------------------------------------------------
  // Register values
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE      = 32'h4C49_5243;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0060;
  localparam logic [31:0] DELTA_RESET   = 32'h0000_0400;
  localparam logic [31:0] FLOOR_RESET   = 32'h0000_0010;
  localparam logic [31:0] FIELD19_MASK  = 32'h0007_FFFF;
  localparam logic [31:0] ERROR_FULL    = 32'hFFFF_FFFF;

  localparam int STATUS_ALIGNED   = 0;
  localparam int STATUS_TRACKING  = 1;
  localparam int STATUS_FLOOR_HIT = 2;
  localparam int STATUS_BUSY      = 3;
  localparam int STATUS_WEIGHTS   = 4;

  localparam logic [31:0] COMMAND_RESTART     = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_FLOOR = 32'h2;
  localparam logic [31:0] COMMAND_TRACK       = 32'h4;
  localparam logic [31:0] COMMAND_ACQUIRE     = 32'h8;

  // --------------------------------------------------------------------------
  // Case limits
  // --------------------------------------------------------------------------

  localparam int MAX_SAMPLES  = 1 << 15;
  localparam int MAX_SYMBOLS  = 1 << 14;
  localparam int MAX_WEIGHTS  = 1 << 12;
  localparam int MAX_COMMANDS = 256;
  localparam int NO_SYMBOL    = 16'hFFFF;

  // --------------------------------------------------------------------------
  // ERROR_POWER update
  // --------------------------------------------------------------------------

  // A symbol's update edge is ERROR_LATENCY edges after its last branch
  // transfer when it waits for nothing, and at most ERROR_AFTER_OFFER edges
  // after it is first offered when it waits. Held values shorter than
  // ERROR_HELD symbols need not be read.
  localparam int ERROR_LATENCY     = 16;
  localparam int ERROR_AFTER_OFFER = 2;
  localparam int ERROR_HELD        = 32;
  localparam int PILOT_PERIOD      = 64;

  // --------------------------------------------------------------------------
  // VERSION
  // --------------------------------------------------------------------------

  // VERSION_BITS holds the bits that VERSION sets in either product. A
  // partial decode that lets VERSION into another register's read shows only
  // where that register's value has these bits at 0.
  localparam logic [15:0] RELEASE_NUMBER = 16'h0103;
  localparam logic [31:0] VERSION_BITS   = 32'h0003_0103;

  // Addresses that 0x2C becomes with one of bits 5 to 2 changed, with bits
  // 1 and 0 other than 00, or with bits 7 and 6 other than 00
  localparam logic [7:0] VERSION_ALIASES [10] = '{8'h0C, 8'h3C, 8'h24, 8'h28, 8'h2D, 8'h2E, 8'h2F, 8'h6C, 8'hAC,
                                                  8'hEC};

  function automatic logic [31:0] version_value(int rotators);
    return {12'd0, 4'(rotators), RELEASE_NUMBER};
  endfunction

  // --------------------------------------------------------------------------
  // Register write model
  // --------------------------------------------------------------------------

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        merged[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return merged;
  endfunction

  function automatic logic [31:0] clamp_control(logic [31:0] value);
    logic [3:0] k;
    k = value[7:4];
    if (k < 4'd3) begin
      k = 4'd3;
    end
    if (k > 4'd10) begin
      k = 4'd10;
    end
    return {24'd0, k, 2'd0, value[1:0]};
  endfunction

  // RW registers only; every other address keeps its value
  function automatic logic [31:0] written_value(logic [7:0] address, logic [31:0] old_value,
                                                logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = merge_bytes(old_value, data, strobe);
    if (address[1:0] != 2'b00) begin
      return old_value;
    end
    if (address == ADDR_CONTROL) begin
      return strobe[0] ? clamp_control(merged) : old_value;
    end
    if (address == ADDR_DELTA || address == ADDR_FLOOR) begin
      return merged & FIELD19_MASK;
    end
    if (address >= ADDR_PILOT0 && address < ADDR_PILOT0 + 8'h10) begin
      return merged;
    end
    return old_value;
  endfunction

  function automatic bit is_rw(logic [7:0] address);
    return address == ADDR_CONTROL || address == ADDR_DELTA || address == ADDR_FLOOR
           || (address[1:0] == 2'b00 && address >= ADDR_PILOT0 && address < ADDR_PILOT0 + 8'h10);
  endfunction

  function automatic bit is_dynamic(logic [7:0] address);
    return (address >= ADDR_STATUS && address <= ADDR_ERROR_POWER)
           || (address >= ADDR_WEIGHT0_I && address < ADDR_WEIGHT0_I + 8'h20);
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_ID:      return ID_VALUE;
      ADDR_CONTROL: return CONTROL_RESET;
      ADDR_DELTA:   return DELTA_RESET;
      ADDR_FLOOR:   return FLOOR_RESET;
      default:      return 32'd0;
    endcase
  endfunction

endpackage
