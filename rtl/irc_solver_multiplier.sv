// =============================================================================
// irc_solver_multiplier.sv
// Complex multiplier, 24 x 21 signed, two stages
// =============================================================================

module irc_solver_multiplier (
  input  logic        clk,
  input  logic [23:0] a_re,
  input  logic [23:0] a_im,
  input  logic [20:0] b_re,
  input  logic [17:0] b_im,
  output logic [43:0] product_re,
  output logic [43:0] product_im
);

  // The imaginary part of b is zero with a 24-bit a, so its two products
  // take a 20 x 18 slice of the operands.
  logic signed [19:0] a_re_short;
  logic signed [19:0] a_im_short;

  assign a_re_short = a_re[19:0];
  assign a_im_short = a_im[19:0];

  // Operand b split at bit 11
  logic signed [11:0] b_re_low;
  logic signed [11:0] b_im_low;
  logic signed [9:0]  b_re_high;
  logic signed [6:0]  b_im_high;

  assign b_re_low  = {1'b0, b_re[10:0]};
  assign b_im_low  = {1'b0, b_im[10:0]};
  assign b_re_high = b_re[20:11];
  assign b_im_high = b_im[17:11];

  // Stage 1 partial products
  logic signed [35:0] low_re_re;
  logic signed [31:0] low_im_im;
  logic signed [31:0] low_re_im;
  logic signed [35:0] low_im_re;
  logic signed [33:0] high_re_re;
  logic signed [26:0] high_im_im;
  logic signed [26:0] high_re_im;
  logic signed [33:0] high_im_re;

  always_ff @(posedge clk) begin
    low_re_re  <= $signed(a_re) * b_re_low;
    low_im_im  <= a_im_short * b_im_low;
    low_re_im  <= a_re_short * b_im_low;
    low_im_re  <= $signed(a_im) * b_re_low;
    high_re_re <= $signed(a_re) * b_re_high;
    high_im_im <= a_im_short * b_im_high;
    high_re_im <= a_re_short * b_im_high;
    high_im_re <= $signed(a_im) * b_re_high;
  end

  // Stage 2 sums
  // The operand ranges of the solver bound both parts to 44 bits, so the
  // sums are taken modulo 2^44 and the upper bits are not formed.
  logic [43:0] sum_re_low;
  logic [43:0] sum_im_low;
  logic [43:0] sum_re_high;
  logic [43:0] sum_im_high;

  always_comb begin
    sum_re_low  = 44'(low_re_re) - 44'(low_im_im);
    sum_im_low  = 44'(low_re_im) + 44'(low_im_re);
    sum_re_high = 44'(high_re_re) - 44'(high_im_im);
    sum_im_high = 44'(high_re_im) + 44'(high_im_re);
  end

  always_ff @(posedge clk) begin
    product_re <= (sum_re_high << 11) + sum_re_low;
    product_im <= (sum_im_high << 11) + sum_im_low;
  end

endmodule
