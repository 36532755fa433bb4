// ============================================================================
// irc_cordic_stage.sv
// Two CORDIC iterations and their pipeline register
// ============================================================================

module irc_cordic_stage #(
  parameter int SHIFT     = 0,
  parameter bit VECTORING = 1'b0
) (
  input  logic               clk,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  input  logic        [1:0]  turn_in,
  output logic        [1:0]  turn,
  output logic signed [23:0] x_out,
  output logic signed [23:0] y_out
);

  logic               turn_first;
  logic               turn_second;
  logic signed [23:0] x_first;
  logic signed [23:0] y_first;
  logic signed [23:0] x_second;
  logic signed [23:0] y_second;

  // Directions
  if (VECTORING) begin : vectoring
    assign turn_first  = y_in[23];
    assign turn_second = y_first[23];
  end else begin : rotation
    assign turn_first  = turn_in[0];
    assign turn_second = turn_in[1];
  end

  assign turn = {turn_second, turn_first};

  // Iteration SHIFT
  always_comb begin
    if (turn_first) begin
      x_first = x_in - (y_in >>> SHIFT);
      y_first = y_in + (x_in >>> SHIFT);
    end else begin
      x_first = x_in + (y_in >>> SHIFT);
      y_first = y_in - (x_in >>> SHIFT);
    end
  end

  // Iteration SHIFT + 1
  always_comb begin
    if (turn_second) begin
      x_second = x_first - (y_first >>> (SHIFT + 1));
      y_second = y_first + (x_first >>> (SHIFT + 1));
    end else begin
      x_second = x_first + (y_first >>> (SHIFT + 1));
      y_second = y_first - (x_first >>> (SHIFT + 1));
    end
  end

  always_ff @(posedge clk) begin
    x_out <= x_second;
    y_out <= y_second;
  end

endmodule
