// ============================================================================
// irc_qr_operand_mux.sv
// One-hot AND-OR operand multiplexer
// ============================================================================

module irc_qr_operand_mux #(
  parameter int SOURCES = 2,
  parameter int WIDTH   = 20
) (
  input  logic [SOURCES-1:0]            select,
  input  logic [SOURCES-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]              value
);

  always_comb begin
    value = '0;
    for (int source = 0; source < SOURCES; source++) begin
      value = value | (data[source] & {WIDTH{select[source]}});
    end
  end

endmodule
