// ============================================================================
// irc_cordic_gain.sv
// CORDIC gain correction by 39797 / 2^16
// ============================================================================

module irc_cordic_gain (
  input  logic               clk,
  input  logic signed [23:0] value_in,
  output logic signed [23:0] value_out
);

  // 39797 = 2^15 + 2^13 + 2^2 + 2^0 - 2^10 - 2^7 - 2^4
  localparam logic signed [39:0] HALF = 40'sd32768;

  logic signed [39:0] wide;
  logic signed [39:0] positive;
  logic signed [39:0] negative;
  logic signed [39:0] positive_q;
  logic signed [39:0] negative_q;
  logic signed [39:0] product;

  assign wide = 40'(value_in);

  // Partial sums
  assign positive = ((wide <<< 15) + (wide <<< 13)) + ((wide <<< 2) + wide);
  assign negative = ((wide <<< 10) + (wide <<< 7)) + ((wide <<< 4) - HALF);

  always_ff @(posedge clk) begin
    positive_q <= positive;
    negative_q <= negative;
  end

  // Final sum, round half up
  assign product = positive_q - negative_q;

  always_ff @(posedge clk) begin
    value_out <= product[39:16];
  end

endmodule
