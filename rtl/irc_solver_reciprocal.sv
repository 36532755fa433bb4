// =============================================================================
// irc_solver_reciprocal.sv
// Sequential restoring reciprocal of the diagonal
// =============================================================================

module irc_solver_reciprocal (
  input  logic        clk,
  input  logic        load,
  input  logic        iterate,
  input  logic [18:0] value,
  output logic [19:0] quotient,
  output logic [4:0]  shift
);

  logic [18:0] divisor;
  logic [18:0] remainder;

  // Normalize to [2^18, 2^19)
  logic [18:0] stage16;
  logic [18:0] stage8;
  logic [18:0] stage4;
  logic [18:0] stage2;
  logic [18:0] normalized;
  logic [4:0]  leading_zeros;

  always_comb begin
    leading_zeros    = 5'd0;

    stage16          = value;
    if (value[18:3] == 16'd0) begin
      stage16        = value << 16;
      leading_zeros  = leading_zeros + 5'd16;
    end

    stage8           = stage16;
    if (stage16[18:11] == 8'd0) begin
      stage8         = stage16 << 8;
      leading_zeros  = leading_zeros + 5'd8;
    end

    stage4           = stage8;
    if (stage8[18:15] == 4'd0) begin
      stage4         = stage8 << 4;
      leading_zeros  = leading_zeros + 5'd4;
    end

    stage2           = stage4;
    if (stage4[18:17] == 2'd0) begin
      stage2         = stage4 << 2;
      leading_zeros  = leading_zeros + 5'd2;
    end

    normalized       = stage2;
    if (!stage2[18]) begin
      normalized     = stage2 << 1;
      leading_zeros  = leading_zeros + 5'd1;
    end
  end

  // Two restoring steps a cycle
  // A trial below the divisor leaves a difference in [-2^19, -1], so bit 19
  // of the 20-bit difference is its sign.
  logic [19:0] trial_first;
  logic [19:0] difference_first;
  logic        bit_first;
  logic [18:0] remainder_first;
  logic [19:0] trial_second;
  logic [19:0] difference_second;
  logic        bit_second;
  logic [18:0] remainder_second;

  always_comb begin
    trial_first       = {remainder, 1'b1};
    difference_first  = trial_first - {1'b0, divisor};
    bit_first         = !difference_first[19];
    remainder_first   = bit_first ? difference_first[18:0] : trial_first[18:0];

    trial_second      = {remainder_first, 1'b1};
    difference_second = trial_second - {1'b0, divisor};
    bit_second        = !difference_second[19];
    remainder_second  = bit_second ? difference_second[18:0] : trial_second[18:0];
  end

  // The dividend 2^38 - 1 has 18 leading ones below every divisor, so the
  // remainder starts from them and 20 quotient bits remain.
  always_ff @(posedge clk) begin
    if (load) begin
      divisor   <= normalized;
      remainder <= 19'h3ffff;
      shift     <= 5'd18 - leading_zeros;
    end else if (iterate) begin
      remainder <= remainder_second;
      quotient  <= {quotient[17:0], bit_first, bit_second};
    end
  end

endmodule
