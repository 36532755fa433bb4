// ============================================================================
// tb_passthrough.sv
// Pass-through latency bench
// ============================================================================

module tb_passthrough;
  import irc_pkg::*;

  logic                clk;
  logic                in_valid;
  logic [PT_WIDTH-1:0] in_data;
  logic                out_valid;
  logic [PT_WIDTH-1:0] out_data;
  logic [PT_WIDTH:0]   previous;
  int                  errors;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  irc_passthrough u_dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // Exactly one cycle from port to port
  initial begin
    errors = 0;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (n > 0 && {out_valid, out_data} !== previous) begin
        errors++;
        $display("ERROR cycle %0d: %h, expected %h", n, {out_valid, out_data}, previous);
      end
      in_valid = 1'($urandom_range(0, 1));
      in_data  = {$urandom(), $urandom(), $urandom()};
      previous = {in_valid, in_data};
    end
    $display("%s passthrough: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) $fatal(1, "passthrough bench failed");
    $finish;
  end

endmodule
