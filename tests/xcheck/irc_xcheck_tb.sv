// ============================================================================
// irc_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module irc_xcheck_tb;

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        br0_tready;
  logic        br1_tready;
  logic        sym_tvalid;
  logic [31:0] sym_tdata;
  logic        pt_out_valid;
  logic [95:0] pt_out_data;
  logic        cfg_awready;
  logic        cfg_wready;
  logic        cfg_bvalid;
  logic [1:0]  cfg_bresp;
  logic        cfg_arready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [7:0]  scan_out;

  int          errors = 0;

  // Clocks, reg_clk rising with every other clk edge
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    reg_clk <= ~reg_clk;
  end

  loches_irc dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .pt_in_valid  (1'b0),
    .pt_in_data   (96'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .br0_tvalid   (1'b0),
    .br0_tready   (br0_tready),
    .br0_tdata    (24'd0),
    .br0_tuser    (1'b0),
    .br1_tvalid   (1'b0),
    .br1_tready   (br1_tready),
    .br1_tdata    (24'd0),
    .br1_tuser    (1'b0),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (1'b1),
    .sym_tdata    (sym_tdata),
    .cfg_awvalid  (1'b0),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (8'd0),
    .cfg_wvalid   (1'b0),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (32'd0),
    .cfg_wstrb    (4'd0),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (1'b1),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (8'd0),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (1'b1),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Control outputs, valid and ready of every interface
  logic [11:0] control;

  assign control = {br0_tready, br1_tready, sym_tvalid, pt_out_valid,
                    cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp,
                    cfg_arready, cfg_rvalid, cfg_rresp[0]};

  task automatic check(input string phase);
    if ($isunknown(control) || $isunknown(cfg_rresp) || $isunknown(scan_out)) begin
      $error("XCHECK FAIL %s: control outputs %b at %0t", phase, control, $time);
      errors++;
    end
  endtask

  initial begin
    // The resets act within their synchronizers' two edges
    repeat (4) @(negedge clk);
    for (int cycle = 4; cycle < 32; cycle++) begin
      @(negedge clk);
      check("in reset");
    end

    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check("after reset");
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
