// ============================================================================
// irc_combiner.sv
// Combining filter y = w^H x, exact sum, rounded
// ============================================================================

module irc_combiner
  import irc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // Symbols
  input  logic                                       sym_valid,
  input  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0] x,
  input  logic [INDEX_WIDTH-1:0]                     sym_index,

  // Active weights, read in the second to fifth cycles after sym_valid
  input  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0] w,

  // Combined symbol, with x and the index held for the slicer
  output logic                                       y_valid,
  output logic [1:0][Y_WIDTH-1:0]                    y,
  output logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0] y_x,
  output logic [INDEX_WIDTH-1:0]                     y_index
);

  localparam int HALF_WIDTH  = SAMPLE_WIDTH / 2;
  localparam int PART_WIDTH  = WEIGHT_WIDTH + HALF_WIDTH;
  localparam int SUM_WIDTH   = WEIGHT_WIDTH + SAMPLE_WIDTH + 3;
  localparam int ROUND_WIDTH = SUM_WIDTH - WEIGHT_FRACTION;

  // --------------------------------------------------------------------------
  // Symbol hold and sequence
  // --------------------------------------------------------------------------

  // Symbols are at least SYMBOL_CYCLES apart, so x and the index are held
  // here for the whole symbol, and one multiplier set serves the four
  // elements in turn.
  always_ff @(posedge clk) begin
    if (sym_valid) begin
      y_x     <= x;
      y_index <= sym_index;
    end
  end

  // Phase 0 waits for the weights, phases 1 to 4 multiply elements 0 to 3,
  // phases 2 to 5 accumulate them and phase 6 rounds.
  logic [6:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase   <= '0;
      y_valid <= 1'b0;
    end else begin
      phase   <= {phase[5:0], sym_valid};
      y_valid <= phase[6];
    end
  end

  logic [1:0] element;
  logic [1:0] element_next;
  logic       clear;
  logic       accumulate;

  assign element_next = {phase[2] | phase[3], phase[1] | phase[3]};
  assign element      = {phase[3] | phase[4], phase[2] | phase[4]};
  assign clear        = phase[1];
  assign accumulate   = |phase[5:2];

  // x is selected a cycle ahead, so only the weight select stands in front of
  // the multipliers, beside the recoding of x.
  logic [1:0][SAMPLE_WIDTH-1:0] x_operand;

  always_ff @(posedge clk) begin
    x_operand <= y_x[element_next];
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each 18 x 12 product is split at bit 6 of x into two 18 x 6 products,
  // and the accumulation stage sums the eight of an element.
  logic signed [PART_WIDTH-1:0] re_re_low;
  logic signed [PART_WIDTH-1:0] im_im_low;
  logic signed [PART_WIDTH-1:0] re_im_low;
  logic signed [PART_WIDTH-1:0] im_re_low;
  logic signed [PART_WIDTH-1:0] re_re_high;
  logic signed [PART_WIDTH-1:0] im_im_high;
  logic signed [PART_WIDTH-1:0] re_im_high;
  logic signed [PART_WIDTH-1:0] im_re_high;

  always_ff @(posedge clk) begin
    logic signed [WEIGHT_WIDTH-1:0] w_re;
    logic signed [WEIGHT_WIDTH-1:0] w_im;
    logic signed [HALF_WIDTH:0]     x_re_low;
    logic signed [HALF_WIDTH:0]     x_im_low;
    logic signed [HALF_WIDTH-1:0]   x_re_high;
    logic signed [HALF_WIDTH-1:0]   x_im_high;

    w_re      = w[element][0];
    w_im      = w[element][1];
    x_re_low  = {1'b0, x_operand[0][HALF_WIDTH-1:0]};
    x_im_low  = {1'b0, x_operand[1][HALF_WIDTH-1:0]};
    x_re_high = x_operand[0][SAMPLE_WIDTH-1:HALF_WIDTH];
    x_im_high = x_operand[1][SAMPLE_WIDTH-1:HALF_WIDTH];

    re_re_low  <= w_re * x_re_low;
    im_im_low  <= w_im * x_im_low;
    re_im_low  <= w_re * x_im_low;
    im_re_low  <= w_im * x_re_low;
    re_re_high <= w_re * x_re_high;
    im_im_high <= w_im * x_im_high;
    re_im_high <= w_re * x_im_high;
    im_re_high <= w_im * x_re_high;
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] re_sum;
  logic signed [SUM_WIDTH-1:0] im_sum;

  // The sums clear while element 0 is multiplied, which keeps the clear off
  // the adder inputs. conj(w) x = (wr xr + wi xi) + j (wr xi - wi xr).
  always_ff @(posedge clk) begin
    if (clear) begin
      re_sum <= '0;
      im_sum <= '0;
    end else if (accumulate) begin
      re_sum <= re_sum
              + SUM_WIDTH'(re_re_low) + SUM_WIDTH'(im_im_low)
              + (SUM_WIDTH'(re_re_high) <<< HALF_WIDTH) + (SUM_WIDTH'(im_im_high) <<< HALF_WIDTH);
      im_sum <= im_sum
              + SUM_WIDTH'(re_im_low) - SUM_WIDTH'(im_re_low)
              + (SUM_WIDTH'(re_im_high) <<< HALF_WIDTH) - (SUM_WIDTH'(im_re_high) <<< HALF_WIDTH);
    end
  end

  // --------------------------------------------------------------------------
  // Round half to even and saturate
  // --------------------------------------------------------------------------

  logic [1:0][SUM_WIDTH-1:0] sum;
  logic [1:0][Y_WIDTH-1:0]   y_d;

  assign sum[0] = re_sum;
  assign sum[1] = im_sum;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [ROUND_WIDTH-1:0]     truncated;
      logic [WEIGHT_FRACTION-1:0] fraction;
      logic                       round_up;
      logic [ROUND_WIDTH-1:0]     rounded;
      logic                       negative;
      logic                       overflow;

      truncated = sum[c][SUM_WIDTH-1:WEIGHT_FRACTION];
      fraction  = sum[c][WEIGHT_FRACTION-1:0];
      round_up  = fraction[WEIGHT_FRACTION-1] & ((|fraction[WEIGHT_FRACTION-2:0]) | truncated[0]);
      rounded   = truncated + ROUND_WIDTH'(round_up);

      // Saturate when the bits above the output sign disagree with it
      negative  = rounded[ROUND_WIDTH-1];
      overflow  = rounded[ROUND_WIDTH-1:Y_WIDTH-1] != {(ROUND_WIDTH - Y_WIDTH + 1){negative}};

      if (overflow) begin
        y_d[c] = {negative, {(Y_WIDTH - 1){~negative}}};
      end else begin
        y_d[c] = rounded[Y_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[6]) begin
      y <= y_d;
    end
  end

`ifndef SYNTHESIS
  // The checks start once the reset has acted, since the state before it is undefined
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end
  // The held x and index rely on the symbol spacing
  for (genvar d = 1; d < SYMBOL_CYCLES; d++) begin : g_spacing
    symbol_spacing : assert property (@(posedge clk) disable iff (rst || !reset_seen)
      sym_valid |-> !$past(sym_valid, d));
  end
`endif

endmodule
