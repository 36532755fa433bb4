// ============================================================================
// irc_cordic_vector.sv
// Vectoring CORDIC engine, 13 stages
// ============================================================================

module irc_cordic_vector (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic               scale_in,
  input  logic        [3:0]  k_in,
  output logic        [16:0] direction,
  output logic signed [19:0] x_out
);

  // Operand select register
  logic signed [19:0] x_select;
  logic signed [19:0] y_select;
  logic               scale_select;
  logic        [3:0]  k_select;

  always_ff @(posedge clk) begin
    x_select     <= x_in;
    y_select     <= y_in;
    scale_select <= scale_in;
    k_select     <= k_in;
  end

  // Forgetting scale or quadrant step
  logic signed [23:0] x_wide;
  logic signed [23:0] y_wide;
  logic signed [23:0] x_scaled;
  logic               quadrant;
  logic signed [23:0] x_start;
  logic signed [23:0] y_start;
  logic               quadrant_q;

  assign x_wide   = {{2{x_select[19]}}, x_select, 2'b00};
  assign y_wide   = {{2{y_select[19]}}, y_select, 2'b00};
  assign quadrant = ~scale_select & x_wide[23];

  irc_cordic_scale u_scale (
    .value_in  (x_wide),
    .k         (k_select),
    .value_out (x_scaled)
  );

  always_ff @(posedge clk) begin
    if (scale_select) begin
      x_start <= x_scaled;
    end else if (quadrant) begin
      x_start <= -x_wide;
    end else begin
      x_start <= x_wide;
    end
    y_start    <= quadrant ? -y_wide : y_wide;
    quadrant_q <= quadrant;
  end

  // Iterations, two a stage
  logic signed [23:0] x_stage [9];
  logic signed [23:0] y_stage [9];
  logic        [1:0]  turn    [8];

  assign x_stage[0] = x_start;
  assign y_stage[0] = y_start;

  for (genvar m = 0; m < 8; m++) begin : iteration
    irc_cordic_stage #(
      .SHIFT     (2 * m),
      .VECTORING (1'b1)
    ) u_stage (
      .clk     (clk),
      .x_in    (x_stage[m]),
      .y_in    (y_stage[m]),
      .turn_in (2'b00),
      .turn    (turn[m]),
      .x_out   (x_stage[m + 1]),
      .y_out   (y_stage[m + 1])
    );
  end

  // Direction bits gathered along the iterations
  logic [1:0]  gathered_1;
  logic [3:0]  gathered_2;
  logic [5:0]  gathered_3;
  logic [7:0]  gathered_4;
  logic [9:0]  gathered_5;
  logic [11:0] gathered_6;
  logic [13:0] gathered_7;
  logic [7:1]  quadrant_stage;

  always_ff @(posedge clk) begin
    gathered_1     <= turn[0];
    gathered_2     <= {turn[1], gathered_1};
    gathered_3     <= {turn[2], gathered_2};
    gathered_4     <= {turn[3], gathered_3};
    gathered_5     <= {turn[4], gathered_4};
    gathered_6     <= {turn[5], gathered_5};
    gathered_7     <= {turn[6], gathered_6};
    quadrant_stage <= {quadrant_stage[6:1], quadrant_q};
  end

  // {q, s15 .. s0}, written to a direction register at the end of this stage
  assign direction = {quadrant_stage[7], turn[7], gathered_7};

  // Gain correction
  logic signed [23:0] x_gain;

  irc_cordic_gain u_gain (
    .clk       (clk),
    .value_in  (x_stage[8]),
    .value_out (x_gain)
  );

  // Round and saturate
  irc_cordic_round u_round (
    .value_in  (x_gain),
    .value_out (x_out)
  );

endmodule
