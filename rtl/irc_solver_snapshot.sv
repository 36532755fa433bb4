// =============================================================================
// irc_solver_snapshot.sv
// Snapshot bank of the R triangle and reference column
// =============================================================================

module irc_solver_snapshot (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [13:0]       write_enable,
  input  logic [39:0]       write_data,
  output logic [13:0][39:0] entries
);

  // One gate per entry
  for (genvar e = 0; e < 14; e++) begin : g_entry
    logic        entry_clk;
    logic [39:0] entry;

    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[e] = entry;
  end

endmodule
