// ============================================================================
// loches_irc.sv
// Loches-IRC diversity combiner top
// ============================================================================

module loches_irc
  import irc_pkg::*;
#(
  parameter int ROTATORS = ROTATORS_DEFAULT
) (
  // Clocks and resets
  input  logic                    clk,
  input  logic                    reg_clk,
  input  logic                    rst_n,
  input  logic                    reg_rst_n,

  // Pass-through
  input  logic                    pt_in_valid,
  input  logic [PT_WIDTH-1:0]     pt_in_data,
  output logic                    pt_out_valid,
  output logic [PT_WIDTH-1:0]     pt_out_data,

  // Branch 0
  input  logic                    br0_tvalid,
  output logic                    br0_tready,
  input  logic [BRANCH_WIDTH-1:0] br0_tdata,
  input  logic                    br0_tuser,

  // Branch 1
  input  logic                    br1_tvalid,
  output logic                    br1_tready,
  input  logic [BRANCH_WIDTH-1:0] br1_tdata,
  input  logic                    br1_tuser,

  // Symbol output
  output logic                    sym_tvalid,
  input  logic                    sym_tready,
  output logic [SYM_WIDTH-1:0]    sym_tdata,

  // Register access
  input  logic                    cfg_awvalid,
  output logic                    cfg_awready,
  input  logic [ADDR_WIDTH-1:0]   cfg_awaddr,
  input  logic                    cfg_wvalid,
  output logic                    cfg_wready,
  input  logic [DATA_WIDTH-1:0]   cfg_wdata,
  input  logic [STRB_WIDTH-1:0]   cfg_wstrb,
  output logic                    cfg_bvalid,
  input  logic                    cfg_bready,
  output logic [1:0]              cfg_bresp,
  input  logic                    cfg_arvalid,
  output logic                    cfg_arready,
  input  logic [ADDR_WIDTH-1:0]   cfg_araddr,
  output logic                    cfg_rvalid,
  input  logic                    cfg_rready,
  output logic [DATA_WIDTH-1:0]   cfg_rdata,
  output logic [1:0]              cfg_rresp,

  // Scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic reg_rst;

  irc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (rst)
  );

  irc_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (reg_rst)
  );

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------

  irc_passthrough u_passthrough (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // --------------------------------------------------------------------------
  // Deskew and regressor
  // --------------------------------------------------------------------------

  logic                                       pair_valid;
  logic                                       pair_ready;
  logic [BRANCH_WIDTH-1:0]                    pair_s0;
  logic [BRANCH_WIDTH-1:0]                    pair_s1;
  logic                                       pair_marker;
  logic                                       aligned;

  logic                                       sym_valid;
  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0] x;
  logic [INDEX_WIDTH-1:0]                     sym_index;
  logic                                       sym_opening;
  logic                                       sym_publish;
  logic                                       symbol_sent;

  assign symbol_sent = sym_tvalid & sym_tready;

  irc_deskew u_deskew (
    .clk         (clk),
    .rst         (rst),
    .br0_tvalid  (br0_tvalid),
    .br0_tready  (br0_tready),
    .br0_tdata   (br0_tdata),
    .br0_tuser   (br0_tuser),
    .br1_tvalid  (br1_tvalid),
    .br1_tready  (br1_tready),
    .br1_tdata   (br1_tdata),
    .br1_tuser   (br1_tuser),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready),
    .pair_s0     (pair_s0),
    .pair_s1     (pair_s1),
    .pair_marker (pair_marker),
    .aligned     (aligned)
  );

  irc_regressor u_regressor (
    .clk           (clk),
    .rst           (rst),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_s0       (pair_s0),
    .pair_s1       (pair_s1),
    .pair_marker   (pair_marker),
    .credit_return (symbol_sent),
    .sym_valid     (sym_valid),
    .x             (x),
    .sym_index     (sym_index),
    .sym_opening   (sym_opening),
    .sym_publish   (sym_publish)
  );

  // --------------------------------------------------------------------------
  // Combiner, slicer and output
  // --------------------------------------------------------------------------

  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0] weights;
  logic [QAM_WIDTH-1:0]                       active_qam;
  logic                                       tracking;
  logic [PILOT_WIDTH-1:0]                     pilot;

  logic                                       y_valid;
  logic [1:0][Y_WIDTH-1:0]                    y;
  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0] y_x;
  logic [INDEX_WIDTH-1:0]                     y_index;

  logic                                       out_valid;
  logic [SYM_WIDTH-1:0]                       out_data;

  logic                                       row_valid;
  logic [ROW_ELEMENTS-1:0][1:0][R_WIDTH-1:0]  row;
  logic [INDEX_WIDTH-1:0]                     row_index;
  logic [ROW_ELEMENTS-1:0][R_WIDTH-1:0]       row_re;
  logic [ROW_ELEMENTS-1:0][R_WIDTH-1:0]       row_im;

  irc_combiner u_combiner (
    .clk       (clk),
    .rst       (rst),
    .sym_valid (sym_valid),
    .x         (x),
    .sym_index (sym_index),
    .w         (weights),
    .y_valid   (y_valid),
    .y         (y),
    .y_x       (y_x),
    .y_index   (y_index)
  );

  irc_slicer u_slicer (
    .clk       (clk),
    .rst       (rst),
    .y_valid   (y_valid),
    .y         (y),
    .y_x       (y_x),
    .y_index   (y_index),
    .qam       (active_qam),
    .tracking  (tracking),
    .pilot     (pilot),
    .out_valid (out_valid),
    .out_data  (out_data),
    .row_valid (row_valid),
    .row       (row),
    .row_index (row_index)
  );

  irc_out_fifo u_out_fifo (
    .clk        (clk),
    .rst        (rst),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready),
    .sym_tdata  (sym_tdata)
  );

  // --------------------------------------------------------------------------
  // QR array and weight solver
  // --------------------------------------------------------------------------

  logic [K_WIDTH-1:0]     active_k;
  logic [DELTA_WIDTH-1:0] active_delta;
  logic [FLOOR_WIDTH-1:0] active_floor;
  logic                   row_restart;
  logic                   weight_clear;

  logic                   wb_valid;
  logic [3:0]             wb_entry;
  logic [R_WIDTH-1:0]     wb_re;
  logic [R_WIDTH-1:0]     wb_im;
  logic                   wb_snap;

  logic                   row_absorbed;
  logic                   row_dropped;
  logic                   solve_busy;
  logic                   solve_published;
  logic                   floor_hit_event;

  // Row parts
  for (genvar element = 0; element < ROW_ELEMENTS; element++) begin : g_row
    assign row_re[element] = row[element][0];
    assign row_im[element] = row[element][1];
  end

  irc_qr_array #(
    .ROTATORS (ROTATORS)
  ) u_qr_array (
    .clk            (clk),
    .rst            (rst),
    .row_valid      (row_valid),
    .row_re         (row_re),
    .row_im         (row_im),
    .row_index      (row_index),
    .row_k          (active_k),
    .row_restart    (row_restart),
    .delta          (active_delta),
    .wb_valid       (wb_valid),
    .wb_entry       (wb_entry),
    .wb_re          (wb_re),
    .wb_im          (wb_im),
    .wb_snap        (wb_snap),
    .absorbed_pulse (row_absorbed),
    .dropped_pulse  (row_dropped),
    .busy           ()
  );

  irc_weight_solver #(
    .ROTATORS (ROTATORS)
  ) u_weight_solver (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid),
    .wb_entry        (wb_entry),
    .wb_re           (wb_re),
    .wb_im           (wb_im),
    .wb_snap         (wb_snap),
    .floor           (active_floor),
    .opening_strobe  (sym_opening),
    .publish_strobe  (sym_publish),
    .restart         (weight_clear),
    .weights         (weights),
    .floor_hit_pulse (floor_hit_event),
    .published_pulse (solve_published),
    .busy            (solve_busy)
  );

  // --------------------------------------------------------------------------
  // Error power
  // --------------------------------------------------------------------------

  logic [ERROR_POWER_WIDTH-1:0] error_power;

  irc_error_power u_error_power (
    .clk           (clk),
    .rst           (rst),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_restart   (row_restart),
    .row_reference (row[ELEMENTS]),
    .symbol        (out_data),
    .error_power   (error_power)
  );

  // --------------------------------------------------------------------------
  // Core control and register file
  // --------------------------------------------------------------------------

  logic [QAM_WIDTH-1:0]     cfg_qam;
  logic [K_WIDTH-1:0]       cfg_k;
  logic [DELTA_WIDTH-1:0]   cfg_delta;
  logic [FLOOR_WIDTH-1:0]   cfg_floor;
  logic [CMD_BITS-1:0]      cmd_strobe;

  logic [STATUS_BITS-1:0]   status;
  logic [COUNTER_WIDTH-1:0] rows_absorbed_count;
  logic [COUNTER_WIDTH-1:0] rows_dropped_count;
  logic [COUNTER_WIDTH-1:0] solves_count;
  logic [COUNTER_WIDTH-1:0] symbols_count;

  irc_core_ctrl u_core_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_qam             (cfg_qam),
    .cfg_k               (cfg_k),
    .cfg_delta           (cfg_delta),
    .cfg_floor           (cfg_floor),
    .cmd_strobe          (cmd_strobe),
    .sym_opening         (sym_opening),
    .row_phase           (row_index[PERIOD_WIDTH-1:0]),
    .aligned             (aligned),
    .row_absorbed        (row_absorbed),
    .row_dropped         (row_dropped),
    .solve_published     (solve_published),
    .floor_hit_event     (floor_hit_event),
    .solve_busy          (solve_busy),
    .symbol_sent         (symbol_sent),
    .active_qam          (active_qam),
    .active_k            (active_k),
    .active_delta        (active_delta),
    .active_floor        (active_floor),
    .tracking            (tracking),
    .row_restart         (row_restart),
    .weight_clear        (weight_clear),
    .status              (status),
    .rows_absorbed_count (rows_absorbed_count),
    .rows_dropped_count  (rows_dropped_count),
    .solves_count        (solves_count),
    .symbols_count       (symbols_count)
  );

  irc_axil_regs #(
    .ROTATORS (ROTATORS)
  ) u_regs (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .scan_en       (scan_en),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_qam       (cfg_qam),
    .cfg_k         (cfg_k),
    .cfg_delta     (cfg_delta),
    .cfg_floor     (cfg_floor),
    .pilot         (pilot),
    .cmd_strobe    (cmd_strobe),
    .core_rst      (rst),
    .status        (status),
    .rows_absorbed (rows_absorbed_count),
    .rows_dropped  (rows_dropped_count),
    .solves        (solves_count),
    .symbols       (symbols_count),
    .error_power   (error_power),
    .weights       (weights)
  );

endmodule
