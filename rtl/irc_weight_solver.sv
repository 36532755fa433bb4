// =============================================================================
// irc_weight_solver.sv
// Weight solver by back-substitution on the R snapshot
// =============================================================================

module irc_weight_solver
  import irc_qr_schedule_pkg::*;
#(
  parameter int ROTATORS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  wb_valid,
  input  logic [3:0]            wb_entry,
  input  logic [19:0]           wb_re,
  input  logic [19:0]           wb_im,
  input  logic                  wb_snap,
  input  logic [18:0]           floor,

  input  logic                  opening_strobe,
  input  logic                  publish_strobe,
  input  logic                  restart,

  output logic [3:0][1:0][17:0] weights,
  output logic                  floor_hit_pulse,
  output logic                  published_pulse,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Write-back bus register
  // ---------------------------------------------------------------------------

  logic        capture_valid;
  logic [3:0]  capture_entry;
  logic [39:0] capture_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= wb_valid & wb_snap;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid & wb_snap) begin
      capture_entry <= wb_entry;
      capture_data  <= {wb_im, wb_re};
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot capture
  // ---------------------------------------------------------------------------

  logic [13:0]       bank_enable;
  logic [13:0][39:0] bank;
  logic [13:0]       captured;
  logic [13:0]       in_order;
  logic              snapshot_complete;
  logic              snapshot_first;
  logic [18:0]       floor_latched;
  logic              solve_start;

  localparam int FIRST = int'(QR_WB_FIRST[ROTATORS-1]);

  // A capture starts only with the first entry of a row, while the bank is
  // free, and takes each later entry only right after the one written before
  // it in the schedule. Entries of a second opening row, or of a row whose
  // first entry found the bank in use, are so never written to the bank.
  always_comb begin
    for (int e = 0; e < 14; e++) begin
      if (e == FIRST) begin
        in_order[e] = ~|captured & ~busy;
      end else begin
        in_order[e] = ~captured[e] & captured[4'(QR_WB_PREVIOUS[ROTATORS-1][e])];
      end
      bank_enable[e] = capture_valid & (capture_entry == 4'(e)) & in_order[e];
    end
  end

  assign snapshot_complete = &captured;
  assign snapshot_first    = bank_enable[FIRST];

  irc_solver_snapshot u_snapshot (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (bank_enable),
    .write_data   (capture_data),
    .entries      (bank)
  );

  always_ff @(posedge clk) begin
    if (rst | restart | solve_start) begin
      captured <= '0;
    end else begin
      captured <= captured | bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_first) begin
      floor_latched <= floor;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  logic       pending_valid;
  logic [2:0] period;
  logic [3:0] phase;
  logic       solve_done;

  assign solve_start = snapshot_complete & ~pending_valid & ~busy;
  assign solve_done  = busy & (period == 3'd4) & (phase == 4'd3);

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      busy <= 1'b0;
    end else if (solve_start) begin
      busy <= 1'b1;
    end else if (solve_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~busy) begin
      period <= 3'd0;
      phase  <= 4'd0;
    end else if (phase == 4'd10) begin
      period <= period + 3'd1;
      phase  <= 4'd0;
    end else begin
      phase  <= phase + 4'd1;
    end
  end

  // Step decode
  logic       setup_cycle;
  logic       iterate_cycle;
  logic       final_cycle;
  logic       round_cycle;
  logic       mac_cycle;
  logic       subtract_cycle;
  logic [1:0] round_row;

  assign setup_cycle    = busy & ~period[2] & (phase == 4'd0);
  assign iterate_cycle  = busy & ~period[2] & (phase != 4'd0);
  assign final_cycle    = busy & (period != 3'd0) & (phase == 4'd0);
  assign round_cycle    = busy & (period != 3'd0) & (phase == 4'd3);
  assign round_row      = 2'd0 - period[1:0];

  // Products r_ij * w_j, the one on w_(i+1) last
  logic [39:0] mac_entry;
  logic [1:0]  mac_column;

  always_comb begin
    mac_cycle      = 1'b0;
    subtract_cycle = 1'b0;
    mac_entry      = bank[10];
    mac_column     = 2'd3;

    case ({period, phase})
      {3'd1, 4'd4}: begin
        mac_cycle  = busy;
        mac_entry  = bank[10];
        mac_column = 2'd3;
      end
      {3'd2, 4'd1}: begin
        mac_cycle  = busy;
        mac_entry  = bank[7];
        mac_column = 2'd3;
      end
      {3'd2, 4'd4}: begin
        mac_cycle  = busy;
        mac_entry  = bank[6];
        mac_column = 2'd2;
      end
      {3'd3, 4'd1}: begin
        mac_cycle  = busy;
        mac_entry  = bank[3];
        mac_column = 2'd3;
      end
      {3'd3, 4'd2}: begin
        mac_cycle  = busy;
        mac_entry  = bank[2];
        mac_column = 2'd2;
      end
      {3'd3, 4'd4}: begin
        mac_cycle  = busy;
        mac_entry  = bank[1];
        mac_column = 2'd1;
      end
      default: begin
      end
    endcase

    case ({period, phase})
      {3'd1, 4'd7},
      {3'd2, 4'd4},
      {3'd2, 4'd7},
      {3'd3, 4'd4},
      {3'd3, 4'd5},
      {3'd3, 4'd7}: subtract_cycle = busy;
      default: begin
      end
    endcase
  end

  // Diagonal and reference column
  logic [19:0] diagonal;
  logic [39:0] reference;

  always_comb begin
    case (period[1:0])
      2'd0:    diagonal = bank[12][19:0];
      2'd1:    diagonal = bank[9][19:0];
      2'd2:    diagonal = bank[5][19:0];
      default: diagonal = bank[0][19:0];
    endcase

    case (period[1:0])
      2'd0:    reference = bank[13];
      2'd1:    reference = bank[11];
      2'd2:    reference = bank[8];
      default: reference = bank[4];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Reciprocal and floor
  // ---------------------------------------------------------------------------

  logic [19:0] reciprocal;
  logic [4:0]  shift;
  logic        floored_setup;
  logic        floored_final;
  logic        below_floor;

  assign below_floor = diagonal[19] | (diagonal[18:0] == 19'd0) | (diagonal[18:0] < floor_latched);

  irc_solver_reciprocal u_reciprocal (
    .clk      (clk),
    .load     (setup_cycle),
    .iterate  (iterate_cycle),
    .value    (diagonal[18:0]),
    .quotient (reciprocal),
    .shift    (shift)
  );

  always_ff @(posedge clk) begin
    if (setup_cycle) begin
      floored_setup <= below_floor;
    end
    if (final_cycle) begin
      floored_final <= floored_setup;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  // 40 bits hold z << 12 less three products of 20 x 18 bits exactly
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic        [43:0] product_re;
  logic        [43:0] product_im;

  always_ff @(posedge clk) begin
    if (setup_cycle) begin
      accumulator_re <= {{8{reference[19]}}, reference[19:0], 12'd0};
      accumulator_im <= {{8{reference[39]}}, reference[39:20], 12'd0};
    end else if (subtract_cycle) begin
      accumulator_re <= accumulator_re - $signed(product_re[39:0]);
      accumulator_im <= accumulator_im - $signed(product_im[39:0]);
    end
  end

  // Normalize to 24 bits, shift by e - 6 written as << 5 then >>> (e - 1)
  logic signed [44:0] shifted_re;
  logic signed [44:0] shifted_im;
  logic        [23:0] scaled_re;
  logic        [23:0] scaled_im;

  assign shifted_re = $signed({accumulator_re, 5'd0}) >>> shift;
  assign shifted_im = $signed({accumulator_im, 5'd0}) >>> shift;

  irc_solver_saturate #(
    .IN  (45),
    .OUT (24)
  ) u_saturate_scaled_re (
    .value  (shifted_re),
    .result (scaled_re)
  );

  irc_solver_saturate #(
    .IN  (45),
    .OUT (24)
  ) u_saturate_scaled_im (
    .value  (shifted_im),
    .result (scaled_im)
  );

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  logic [23:0] operand_a_re;
  logic [23:0] operand_a_im;
  logic [20:0] operand_b_re;
  logic [17:0] operand_b_im;
  logic [1:0][17:0] mac_weight;
  logic [3:0][1:0][17:0] pending;

  assign mac_weight = pending[mac_column];

  always_ff @(posedge clk) begin
    if (final_cycle) begin
      operand_a_re <= scaled_re;
      operand_a_im <= scaled_im;
      operand_b_re <= {1'b0, reciprocal};
      operand_b_im <= 18'd0;
    end else if (mac_cycle) begin
      operand_a_re <= {{4{mac_entry[19]}}, mac_entry[19:0]};
      operand_a_im <= {{4{mac_entry[39]}}, mac_entry[39:20]};
      operand_b_re <= {{3{mac_weight[0][17]}}, mac_weight[0]};
      operand_b_im <= mac_weight[1];
    end
  end

  irc_solver_multiplier u_multiplier (
    .clk        (clk),
    .a_re       (operand_a_re),
    .a_im       (operand_a_im),
    .b_re       (operand_b_re),
    .b_im       (operand_b_im),
    .product_re (product_re),
    .product_im (product_im)
  );

  // ---------------------------------------------------------------------------
  // Rounding and weight sets
  // ---------------------------------------------------------------------------

  // (p + 2^24) >>> 25 taken as (p >>> 25) + p[24]
  logic [19:0]      rounded_re;
  logic [19:0]      rounded_im;
  logic [17:0]      weight_re;
  logic [17:0]      weight_im;
  logic [1:0][17:0] weight_value;
  logic [3:0]       weight_write;
  logic             publish_take;

  assign rounded_re = {product_re[43], product_re[43:25]} + 20'(product_re[24]);
  assign rounded_im = {product_im[43], product_im[43:25]} + 20'(product_im[24]);

  irc_solver_saturate #(
    .IN  (20),
    .OUT (18)
  ) u_saturate_weight_re (
    .value  (rounded_re),
    .result (weight_re)
  );

  irc_solver_saturate #(
    .IN  (20),
    .OUT (18)
  ) u_saturate_weight_im (
    .value  (rounded_im),
    .result (weight_im)
  );

  assign weight_value[0] = floored_final ? 18'd0 : weight_re;
  assign weight_value[1] = floored_final ? 18'd0 : weight_im;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weight_write[i] = round_cycle & (round_row == 2'(i));
    end
  end

  // A result is published at the second publication strobe after its
  // opening symbol, so that the first solve after a restart is not taken
  // early when symbols come slowly. The flag of the snapshot being captured
  // passes to the solve at its start, because with one rotation engine the
  // next opening can come before the solve ends.
  logic job_aged;
  logic solve_aged;
  logic pending_aged;

  assign publish_take = publish_strobe & pending_valid & pending_aged;

  always_ff @(posedge clk) begin
    if (rst | restart | opening_strobe) begin
      job_aged <= 1'b0;
    end else if (publish_strobe) begin
      job_aged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      solve_aged <= job_aged | publish_strobe;
    end else if (publish_strobe) begin
      solve_aged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      pending_valid <= 1'b0;
      pending_aged  <= 1'b0;
    end else if (solve_done) begin
      pending_valid <= 1'b1;
      pending_aged  <= solve_aged | publish_strobe;
    end else if (publish_take) begin
      pending_valid <= 1'b0;
    end else if (publish_strobe) begin
      pending_aged  <= 1'b1;
    end
  end

  irc_solver_weights u_weights (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (weight_write),
    .write_value  (weight_value),
    .publish      (publish_take),
    .clear        (rst | restart),
    .pending      (pending),
    .active       (weights)
  );

  // ---------------------------------------------------------------------------
  // Status pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      floor_hit_pulse <= 1'b0;
      published_pulse <= 1'b0;
    end else begin
      floor_hit_pulse <= round_cycle & floored_final;
      published_pulse <= publish_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks start once the reset has acted, since the state before it is undefined
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end
  // No bank write while a solve reads it or while a complete snapshot waits
  snapshot_overlap : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(|bank_enable && (busy || solve_start || snapshot_complete)));
`endif

endmodule
