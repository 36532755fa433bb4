// ============================================================================
// loches_irc_pair.sv
// Two abutted Loches-IRC instances
// ============================================================================

module loches_irc_pair
  import irc_pkg::*;
(
  // Clocks and resets
  input  logic                      clk,
  input  logic                      reg_clk,
  input  logic                      rst_n,
  input  logic                      reg_rst_n,

  // Pass-through
  input  logic                      pt_in_valid,
  input  logic [PT_WIDTH-1:0]       pt_in_data,
  output logic                      pt_out_valid,
  output logic [PT_WIDTH-1:0]       pt_out_data,

  // Instance 0, branch 0
  input  logic                      c0_br0_tvalid,
  output logic                      c0_br0_tready,
  input  logic [BRANCH_WIDTH-1:0]   c0_br0_tdata,
  input  logic                      c0_br0_tuser,

  // Instance 0, branch 1
  input  logic                      c0_br1_tvalid,
  output logic                      c0_br1_tready,
  input  logic [BRANCH_WIDTH-1:0]   c0_br1_tdata,
  input  logic                      c0_br1_tuser,

  // Instance 0, symbol output
  output logic                      c0_sym_tvalid,
  input  logic                      c0_sym_tready,
  output logic [SYM_WIDTH-1:0]      c0_sym_tdata,

  // Instance 0, register access
  input  logic                      c0_cfg_awvalid,
  output logic                      c0_cfg_awready,
  input  logic [ADDR_WIDTH-1:0]     c0_cfg_awaddr,
  input  logic                      c0_cfg_wvalid,
  output logic                      c0_cfg_wready,
  input  logic [DATA_WIDTH-1:0]     c0_cfg_wdata,
  input  logic [STRB_WIDTH-1:0]     c0_cfg_wstrb,
  output logic                      c0_cfg_bvalid,
  input  logic                      c0_cfg_bready,
  output logic [1:0]                c0_cfg_bresp,
  input  logic                      c0_cfg_arvalid,
  output logic                      c0_cfg_arready,
  input  logic [ADDR_WIDTH-1:0]     c0_cfg_araddr,
  output logic                      c0_cfg_rvalid,
  input  logic                      c0_cfg_rready,
  output logic [DATA_WIDTH-1:0]     c0_cfg_rdata,
  output logic [1:0]                c0_cfg_rresp,

  // Instance 0, scan chains
  input  logic [7:0]                c0_scan_in,
  output logic [7:0]                c0_scan_out,

  // Instance 1, branch 0
  input  logic                      c1_br0_tvalid,
  output logic                      c1_br0_tready,
  input  logic [BRANCH_WIDTH-1:0]   c1_br0_tdata,
  input  logic                      c1_br0_tuser,

  // Instance 1, branch 1
  input  logic                      c1_br1_tvalid,
  output logic                      c1_br1_tready,
  input  logic [BRANCH_WIDTH-1:0]   c1_br1_tdata,
  input  logic                      c1_br1_tuser,

  // Instance 1, symbol output
  output logic                      c1_sym_tvalid,
  input  logic                      c1_sym_tready,
  output logic [SYM_WIDTH-1:0]      c1_sym_tdata,

  // Instance 1, register access
  input  logic                      c1_cfg_awvalid,
  output logic                      c1_cfg_awready,
  input  logic [ADDR_WIDTH-1:0]     c1_cfg_awaddr,
  input  logic                      c1_cfg_wvalid,
  output logic                      c1_cfg_wready,
  input  logic [DATA_WIDTH-1:0]     c1_cfg_wdata,
  input  logic [STRB_WIDTH-1:0]     c1_cfg_wstrb,
  output logic                      c1_cfg_bvalid,
  input  logic                      c1_cfg_bready,
  output logic [1:0]                c1_cfg_bresp,
  input  logic                      c1_cfg_arvalid,
  output logic                      c1_cfg_arready,
  input  logic [ADDR_WIDTH-1:0]     c1_cfg_araddr,
  output logic                      c1_cfg_rvalid,
  input  logic                      c1_cfg_rready,
  output logic [DATA_WIDTH-1:0]     c1_cfg_rdata,
  output logic [1:0]                c1_cfg_rresp,

  // Instance 1, scan chains
  input  logic [7:0]                c1_scan_in,
  output logic [7:0]                c1_scan_out,

  // Scan control
  input  logic                      scan_en,
  input  logic                      scan_mode
);

  // --------------------------------------------------------------------------
  // Abutment
  // --------------------------------------------------------------------------

  logic                pt_mid_valid;
  logic [PT_WIDTH-1:0] pt_mid_data;

  // --------------------------------------------------------------------------
  // West instance
  // --------------------------------------------------------------------------

  loches_irc u_irc0 (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_mid_valid),
    .pt_out_data  (pt_mid_data),
    .br0_tvalid   (c0_br0_tvalid),
    .br0_tready   (c0_br0_tready),
    .br0_tdata    (c0_br0_tdata),
    .br0_tuser    (c0_br0_tuser),
    .br1_tvalid   (c0_br1_tvalid),
    .br1_tready   (c0_br1_tready),
    .br1_tdata    (c0_br1_tdata),
    .br1_tuser    (c0_br1_tuser),
    .sym_tvalid   (c0_sym_tvalid),
    .sym_tready   (c0_sym_tready),
    .sym_tdata    (c0_sym_tdata),
    .cfg_awvalid  (c0_cfg_awvalid),
    .cfg_awready  (c0_cfg_awready),
    .cfg_awaddr   (c0_cfg_awaddr),
    .cfg_wvalid   (c0_cfg_wvalid),
    .cfg_wready   (c0_cfg_wready),
    .cfg_wdata    (c0_cfg_wdata),
    .cfg_wstrb    (c0_cfg_wstrb),
    .cfg_bvalid   (c0_cfg_bvalid),
    .cfg_bready   (c0_cfg_bready),
    .cfg_bresp    (c0_cfg_bresp),
    .cfg_arvalid  (c0_cfg_arvalid),
    .cfg_arready  (c0_cfg_arready),
    .cfg_araddr   (c0_cfg_araddr),
    .cfg_rvalid   (c0_cfg_rvalid),
    .cfg_rready   (c0_cfg_rready),
    .cfg_rdata    (c0_cfg_rdata),
    .cfg_rresp    (c0_cfg_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (c0_scan_in),
    .scan_out     (c0_scan_out)
  );

  // --------------------------------------------------------------------------
  // East instance
  // --------------------------------------------------------------------------

  loches_irc u_irc1 (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .pt_in_valid  (pt_mid_valid),
    .pt_in_data   (pt_mid_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .br0_tvalid   (c1_br0_tvalid),
    .br0_tready   (c1_br0_tready),
    .br0_tdata    (c1_br0_tdata),
    .br0_tuser    (c1_br0_tuser),
    .br1_tvalid   (c1_br1_tvalid),
    .br1_tready   (c1_br1_tready),
    .br1_tdata    (c1_br1_tdata),
    .br1_tuser    (c1_br1_tuser),
    .sym_tvalid   (c1_sym_tvalid),
    .sym_tready   (c1_sym_tready),
    .sym_tdata    (c1_sym_tdata),
    .cfg_awvalid  (c1_cfg_awvalid),
    .cfg_awready  (c1_cfg_awready),
    .cfg_awaddr   (c1_cfg_awaddr),
    .cfg_wvalid   (c1_cfg_wvalid),
    .cfg_wready   (c1_cfg_wready),
    .cfg_wdata    (c1_cfg_wdata),
    .cfg_wstrb    (c1_cfg_wstrb),
    .cfg_bvalid   (c1_cfg_bvalid),
    .cfg_bready   (c1_cfg_bready),
    .cfg_bresp    (c1_cfg_bresp),
    .cfg_arvalid  (c1_cfg_arvalid),
    .cfg_arready  (c1_cfg_arready),
    .cfg_araddr   (c1_cfg_araddr),
    .cfg_rvalid   (c1_cfg_rvalid),
    .cfg_rready   (c1_cfg_rready),
    .cfg_rdata    (c1_cfg_rdata),
    .cfg_rresp    (c1_cfg_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (c1_scan_in),
    .scan_out     (c1_scan_out)
  );

endmodule
