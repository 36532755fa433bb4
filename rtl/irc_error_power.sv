// ============================================================================
// irc_error_power.sv
// Decision error power over each pilot period
// ============================================================================

module irc_error_power
  import irc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Slicer output and restart, one edge after the decision
  input  logic                         row_valid,
  input  logic [INDEX_WIDTH-1:0]       row_index,
  input  logic                         row_restart,
  input  logic [1:0][R_WIDTH-1:0]      row_reference,
  input  logic [SYM_WIDTH-1:0]         symbol,

  // Register file
  output logic [ERROR_POWER_WIDTH-1:0] error_power
);

  localparam int HALF_WIDTH     = 8;
  localparam int HIGH_WIDTH     = ERROR_WIDTH - HALF_WIDTH;
  localparam int SQUARE_WIDTH   = 2 * HALF_WIDTH;
  localparam int HIGH_LOW_WIDTH = 2 * HIGH_WIDTH;

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(PILOT_ENTRIES - 1);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic error_valid;
  logic error_first;
  logic error_last;
  logic error_restart;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_restart;
  logic term_valid;
  logic term_first;
  logic term_last;
  logic term_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid   <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      error_valid   <= row_valid;
      product_valid <= error_valid;
      term_valid    <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_first     <= row_index == '0;
    error_last      <= row_index == LAST_INDEX;
    error_restart   <= row_restart;
    product_first   <= error_first;
    product_last    <= error_last;
    product_restart <= error_restart;
    term_first      <= product_first;
    term_last       <= product_last;
    term_restart    <= product_restart;
  end

  // --------------------------------------------------------------------------
  // Error
  // --------------------------------------------------------------------------

  // The row holds -Im(d), so the imaginary part is -Im(e), of the same square
  logic signed [ERROR_WIDTH-1:0] reference_re;
  logic signed [ERROR_WIDTH-1:0] reference_im_conj;
  logic signed [ERROR_WIDTH-1:0] y_re;
  logic signed [ERROR_WIDTH-1:0] y_im;
  logic [1:0][ERROR_WIDTH-1:0]   error;

  assign reference_re      = row_reference[0][ERROR_WIDTH-1:0];
  assign reference_im_conj = row_reference[1][ERROR_WIDTH-1:0];
  assign y_re              = {symbol[Y_WIDTH-1], symbol[Y_WIDTH-1:0]};
  assign y_im              = {symbol[SYM_WIDTH-1], symbol[SYM_WIDTH-1:Y_WIDTH]};

  always_ff @(posedge clk) begin
    error[0] <= reference_re - y_re;
    error[1] <= reference_im_conj + y_im;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each 17-bit error is split at bit 8 into a signed high part and an
  // unsigned low part. Only the low 16 bits of the high square reach the
  // 32-bit term, so the square is kept modulo 2^16.
  logic [1:0][SQUARE_WIDTH-1:0]   high_square;
  logic [1:0][HIGH_LOW_WIDTH-1:0] high_low;
  logic [1:0][SQUARE_WIDTH-1:0]   low_square;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [HIGH_WIDTH-1:0] high;
      logic signed [HALF_WIDTH:0]   low;
      logic [HALF_WIDTH-1:0]        low_bits;

      high     = error[c][ERROR_WIDTH-1:HALF_WIDTH];
      low      = {1'b0, error[c][HALF_WIDTH-1:0]};
      low_bits = error[c][HALF_WIDTH-1:0];

      high_square[c] <= high * high;
      high_low[c]    <= high * low;
      low_square[c]  <= low_bits * low_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Term
  // --------------------------------------------------------------------------

  // A high and a low square do not overlap, so they join into one operand
  // and the term adds four. The sum runs modulo 2^32, and a term is at most
  // 2 * 33792^2, below 2^32, so it comes out exact.
  logic [ERROR_POWER_WIDTH-1:0] term;

  always_ff @(posedge clk) begin
    term <= {high_square[0], low_square[0]}
          + {high_square[1], low_square[1]}
          + (ERROR_POWER_WIDTH'(signed'(high_low[0])) << (HALF_WIDTH + 1))
          + (ERROR_POWER_WIDTH'(signed'(high_low[1])) << (HALF_WIDTH + 1));
  end

  // --------------------------------------------------------------------------
  // Period sum and register
  // --------------------------------------------------------------------------

  logic [ERROR_POWER_WIDTH-1:0] period_sum;
  logic                         period_open;
  logic [ERROR_POWER_WIDTH:0]   sum_carry;
  logic [ERROR_POWER_WIDTH-1:0] sum_saturated;

  assign sum_carry     = {1'b0, period_sum} + {1'b0, term};
  assign sum_saturated = sum_carry[ERROR_POWER_WIDTH] ? '1 : sum_carry[ERROR_POWER_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (term_valid) begin
      period_sum <= term_first ? term : sum_saturated;
    end
  end

  // A restart closes the period in progress, and index 0 opens the next
  always_ff @(posedge clk) begin
    if (rst) begin
      period_open <= 1'b0;
    end else if (term_valid) begin
      if (term_first) begin
        period_open <= 1'b1;
      end else if (term_restart) begin
        period_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_power <= '0;
    end else if (term_valid) begin
      if (term_restart) begin
        error_power <= '0;
      end else if (term_last & period_open) begin
        error_power <= sum_saturated;
      end
    end
  end

endmodule
