// ============================================================================
// irc_cordic_scale.sv
// Forgetting scale v - ((v + 2^(k-1)) >>> k)
// ============================================================================

module irc_cordic_scale (
  input  logic signed [23:0] value_in,
  input  logic        [3:0]  k,
  output logic signed [23:0] value_out
);

  logic signed [23:0] shifted;
  logic [3:0]         round_index;
  logic               round_bit;

  // (v + 2^(k-1)) >>> k equals (v >>> k) + v[k-1]
  assign shifted   = value_in >>> k;
  assign round_index = k - 4'd1;
  assign round_bit   = value_in[{1'b0, round_index}];
  assign value_out = value_in + ~shifted + {23'd0, ~round_bit};

endmodule
