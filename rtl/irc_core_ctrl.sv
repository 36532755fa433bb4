// ============================================================================
// irc_core_ctrl.sv
// Core-domain commands, configuration sampling and counters
// ============================================================================

module irc_core_ctrl
  import irc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Register domain
  input  logic [QAM_WIDTH-1:0]     cfg_qam,
  input  logic [K_WIDTH-1:0]       cfg_k,
  input  logic [DELTA_WIDTH-1:0]   cfg_delta,
  input  logic [FLOOR_WIDTH-1:0]   cfg_floor,
  input  logic [CMD_BITS-1:0]      cmd_strobe,

  // Core events
  input  logic                     sym_opening,
  input  logic [PERIOD_WIDTH-1:0]  row_phase,
  input  logic                     aligned,
  input  logic                     row_absorbed,
  input  logic                     row_dropped,
  input  logic                     solve_published,
  input  logic                     floor_hit_event,
  input  logic                     solve_busy,
  input  logic                     symbol_sent,

  // Configuration in force
  output logic [QAM_WIDTH-1:0]     active_qam,
  output logic [K_WIDTH-1:0]       active_k,
  output logic [DELTA_WIDTH-1:0]   active_delta,
  output logic [FLOOR_WIDTH-1:0]   active_floor,
  output logic                     tracking,
  output logic                     row_restart,
  output logic                     weight_clear,

  // Status and counters
  output logic [STATUS_BITS-1:0]   status,
  output logic [COUNTER_WIDTH-1:0] rows_absorbed_count,
  output logic [COUNTER_WIDTH-1:0] rows_dropped_count,
  output logic [COUNTER_WIDTH-1:0] solves_count,
  output logic [COUNTER_WIDTH-1:0] symbols_count
);

  // --------------------------------------------------------------------------
  // Command edge detect
  // --------------------------------------------------------------------------

  // A strobe lasts two core cycles, so only its first acts
  logic [CMD_BITS-1:0] strobe_delayed;
  logic [CMD_BITS-1:0] command;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_delayed <= '0;
    end else begin
      strobe_delayed <= cmd_strobe;
    end
  end

  assign command = cmd_strobe & ~strobe_delayed;

  // --------------------------------------------------------------------------
  // Pending requests
  // --------------------------------------------------------------------------

  logic restart_pending;
  logic request_pending;
  logic request_track;
  logic restart_now;
  logic request_now;
  logic track_now;

  assign restart_now = restart_pending | command[CMD_RESTART];
  assign request_now = request_pending | command[CMD_TRACK] | command[CMD_ACQUIRE];

  // Return to acquisition wins over a tracking request in the same write
  always_comb begin
    if (command[CMD_ACQUIRE]) begin
      track_now = 1'b0;
    end else if (command[CMD_TRACK]) begin
      track_now = 1'b1;
    end else begin
      track_now = request_track;
    end
  end

  // A core reset restarts at the first symbol after alignment
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b1;
      request_pending <= 1'b0;
      request_track   <= 1'b0;
    end else if (sym_opening) begin
      restart_pending <= 1'b0;
      request_pending <= 1'b0;
      request_track   <= 1'b0;
    end else begin
      restart_pending <= restart_now;
      request_pending <= request_now;
      request_track   <= track_now;
    end
  end

  // --------------------------------------------------------------------------
  // Mode and restart
  // --------------------------------------------------------------------------

  logic restart_period;

  // The weight clear comes with the opening symbol, as a publication comes
  // with its own symbol, so both reach the combiner alike.
  assign weight_clear = sym_opening & restart_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking       <= 1'b0;
      restart_period <= 1'b0;
    end else if (sym_opening) begin
      tracking       <= ~restart_now & (request_now ? track_now : tracking);
      restart_period <= restart_now;
    end
  end

  // Only the opening symbol's row of a restart period takes R_init
  assign row_restart = restart_period & (row_phase == '0);

  // --------------------------------------------------------------------------
  // Configuration sampled at opening symbols
  // --------------------------------------------------------------------------

  logic opening_clk;
  logic restart_clk;

  irc_clock_gate u_opening_gate (
    .clk         (clk),
    .enable      (sym_opening | rst),
    .test_enable (scan_en),
    .gated_clk   (opening_clk)
  );

  always_ff @(posedge opening_clk) begin
    if (rst) begin
      active_qam   <= QAM_RESET;
      active_k     <= K_RESET;
      active_floor <= FLOOR_RESET;
    end else begin
      active_qam   <= cfg_qam;
      active_k     <= cfg_k;
      active_floor <= cfg_floor;
    end
  end

  irc_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (weight_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (restart_clk)
  );

  always_ff @(posedge restart_clk) begin
    if (rst) begin
      active_delta <= DELTA_RESET;
    end else begin
      active_delta <= cfg_delta;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky flag and status
  // --------------------------------------------------------------------------

  logic floor_hit;
  logic weights_valid;

  // A new floor hit wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      floor_hit <= 1'b0;
    end else begin
      floor_hit <= floor_hit_event | (floor_hit & ~command[CMD_CLEAR_FLOOR]);
    end
  end

  // Weights in force come from a solve
  always_ff @(posedge clk) begin
    if (rst | weight_clear) begin
      weights_valid <= 1'b0;
    end else if (solve_published) begin
      weights_valid <= 1'b1;
    end
  end

  always_comb begin
    status                    = '0;
    status[STATUS_ALIGNED]    = aligned;
    status[STATUS_TRACKING]   = tracking;
    status[STATUS_FLOOR_HIT]  = floor_hit;
    status[STATUS_SOLVE_BUSY] = solve_busy;
    status[STATUS_WEIGHTS]    = weights_valid;
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // The symbol strobe comes from sym_tready at the port, so it is registered
  // before the 32-bit increment. SYMBOLS so counts a transfer one cycle later.
  logic symbol_sent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_sent_q <= 1'b0;
    end else begin
      symbol_sent_q <= symbol_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_absorbed_count <= '0;
      rows_dropped_count  <= '0;
      solves_count        <= '0;
      symbols_count       <= '0;
    end else begin
      rows_absorbed_count <= rows_absorbed_count + COUNTER_WIDTH'(row_absorbed);
      rows_dropped_count  <= rows_dropped_count  + COUNTER_WIDTH'(row_dropped);
      solves_count        <= solves_count        + COUNTER_WIDTH'(solve_published);
      symbols_count       <= symbols_count       + COUNTER_WIDTH'(symbol_sent_q);
    end
  end

endmodule
