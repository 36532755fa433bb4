// ============================================================================
// irc_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module irc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync
);

  // Both edges of the port are synchronized, so no flop of the domain sees
  // an asynchronous assertion. The port must stay low for two edges or more.
  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], ~rst_n};
  end

  // Scan bypass
  assign rst_sync = scan_mode ? ~rst_n : stages[1];

endmodule
