// =============================================================================
// irc_solver_saturate.sv
// Signed saturation to a narrower width
// =============================================================================

module irc_solver_saturate #(
  parameter int IN  = 45,
  parameter int OUT = 24
) (
  input  logic [IN-1:0]  value,
  output logic [OUT-1:0] result
);

  logic fits;

  assign fits   = (&value[IN-1:OUT-1]) | ~(|value[IN-1:OUT-1]);
  assign result = fits ? value[OUT-1:0] : {value[IN-1], {(OUT-1){~value[IN-1]}}};

endmodule
