// ============================================================================
// irc_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module irc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

`ifdef IRC_ASAP7

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

`elsif IRC_IHP

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

`else

  // Enable latch, open while the clock is low
  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & latched;

`endif

endmodule
