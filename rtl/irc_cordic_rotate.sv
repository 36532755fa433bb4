// ============================================================================
// irc_cordic_rotate.sv
// Rotation CORDIC engine, 13 stages
// ============================================================================

module irc_cordic_rotate (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic        [16:0] direction_in,
  input  logic               scale_in,
  input  logic        [3:0]  k_in,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out
);

  // Operand select register
  logic signed [19:0] x_select;
  logic signed [19:0] y_select;
  logic        [16:0] direction_select;
  logic               scale_select;
  logic        [3:0]  k_select;

  always_ff @(posedge clk) begin
    x_select         <= x_in;
    y_select         <= y_in;
    direction_select <= direction_in;
    scale_select     <= scale_in;
    k_select         <= k_in;
  end

  // Forgetting scale or quadrant step
  logic signed [23:0] x_wide;
  logic signed [23:0] y_wide;
  logic signed [23:0] x_scaled;
  logic               quadrant;
  logic signed [23:0] x_start;
  logic signed [23:0] y_start;
  logic        [15:0] turns_start;

  assign x_wide   = {{2{x_select[19]}}, x_select, 2'b00};
  assign y_wide   = {{2{y_select[19]}}, y_select, 2'b00};
  assign quadrant = direction_select[16];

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
    y_start     <= quadrant ? -y_wide : y_wide;
    turns_start <= direction_select[15:0];
  end

  // Iterations, two a stage, each stage taking its two direction bits
  logic signed [23:0] x_stage [9];
  logic signed [23:0] y_stage [9];
  logic        [15:0] turns   [9];

  assign x_stage[0] = x_start;
  assign y_stage[0] = y_start;
  assign turns[0]   = turns_start;

  for (genvar m = 0; m < 8; m++) begin : iteration
    logic [1:0] turn;

    irc_cordic_stage #(
      .SHIFT     (2 * m),
      .VECTORING (1'b0)
    ) u_stage (
      .clk     (clk),
      .x_in    (x_stage[m]),
      .y_in    (y_stage[m]),
      .turn_in (turns[m][2 * m + 1 -: 2]),
      .turn    (turn),
      .x_out   (x_stage[m + 1]),
      .y_out   (y_stage[m + 1])
    );

    if (m < 7) begin : remaining
      logic [15:2 * m + 2] turns_q;

      always_ff @(posedge clk) begin
        turns_q <= turns[m][15:2 * m + 2];
      end

      assign turns[m + 1] = {turns_q, (2 * m + 2)'(0)};
    end else begin : last
      assign turns[m + 1] = '0;
    end
  end

  // Gain correction
  logic signed [23:0] x_gain;
  logic signed [23:0] y_gain;

  irc_cordic_gain u_gain_x (
    .clk       (clk),
    .value_in  (x_stage[8]),
    .value_out (x_gain)
  );

  irc_cordic_gain u_gain_y (
    .clk       (clk),
    .value_in  (y_stage[8]),
    .value_out (y_gain)
  );

  // Round and saturate
  irc_cordic_round u_round_x (
    .value_in  (x_gain),
    .value_out (x_out)
  );

  irc_cordic_round u_round_y (
    .value_in  (y_gain),
    .value_out (y_out)
  );

endmodule
