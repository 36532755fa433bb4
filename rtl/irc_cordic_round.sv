// ============================================================================
// irc_cordic_round.sv
// Round half to even and saturate to 20 bits
// ============================================================================

module irc_cordic_round (
  input  logic signed [23:0] value_in,
  output logic signed [19:0] value_out
);

  logic               round_up;
  logic signed [21:0] rounded;
  logic               overflow;

  // Two fraction bits, ties to even
  assign round_up = value_in[1] & (value_in[0] | value_in[2]);
  assign rounded  = value_in[23:2] + 22'(round_up);

  // Saturate
  assign overflow = (rounded[21:19] != {3{rounded[21]}});

  always_comb begin
    if (!overflow) begin
      value_out = rounded[19:0];
    end else if (rounded[21]) begin
      value_out = 20'sh80000;
    end else begin
      value_out = 20'sh7ffff;
    end
  end

endmodule
