// ============================================================================
// irc_passthrough.sv
// Soft-decision bus stage, one register
// ============================================================================

module irc_passthrough
  import irc_pkg::*;
(
  input  logic                clk,
  input  logic                in_valid,
  input  logic [PT_WIDTH-1:0] in_data,
  output logic                out_valid,
  output logic [PT_WIDTH-1:0] out_data
);

  // No reset, so the bus keeps flowing while the core is reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data  <= in_data;
  end

endmodule
