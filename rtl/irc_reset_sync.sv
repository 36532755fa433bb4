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

  // In scan mode the port also resets the domain directly, so that a tester
  // controls it from the pin. An OR keeps the port's path cut by scan_mode
  // alone, where a multiplexer let synthesis build a cell that still passed
  // it in functional mode.
  assign rst_sync = stages[1] | (scan_mode & ~rst_n);

endmodule
