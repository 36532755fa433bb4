// =============================================================================
// irc_solver_weights.sv
// Pending and active weight sets
// =============================================================================

module irc_solver_weights (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [3:0]            write_enable,
  input  logic [1:0][17:0]      write_value,
  input  logic                  publish,
  input  logic                  clear,
  output logic [3:0][1:0][17:0] pending,
  output logic [3:0][1:0][17:0] active
);

  // Pending set, one gate per weight
  for (genvar i = 0; i < 4; i++) begin : g_pending
    logic             pending_clk;
    logic [1:0][17:0] weight;

    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      weight <= write_value;
    end

    assign pending[i] = weight;
  end

  // Active set
  logic active_enable;
  logic active_clk;

  assign active_enable = publish | clear;

  irc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (clear) begin
      active <= '0;
    end else begin
      active <= pending;
    end
  end

endmodule
