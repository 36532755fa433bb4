// ============================================================================
// irc_scan_tb.sv
// Shift simulation through every scan chain
// ============================================================================

`timescale 1ns/1ps

module irc_scan_tb;

  localparam int CHAINS    = 8;
  localparam int MAX_CHAIN = 2048;
  localparam int SHIFTS    = MAX_CHAIN + 512;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift clock, both domains from one waveform as in the shift mode
  always #5 clk = ~clk;

  loches_irc dut (
    .clk          (clk),
    .reg_clk      (clk),
    .rst_n        (1'b1),
    .reg_rst_n    (1'b1),
    .pt_in_valid  (1'b0),
    .pt_in_data   (96'd0),
    .pt_out_valid (),
    .pt_out_data  (),
    .br0_tvalid   (1'b0),
    .br0_tready   (),
    .br0_tdata    (24'd0),
    .br0_tuser    (1'b0),
    .br1_tvalid   (1'b0),
    .br1_tready   (),
    .br1_tdata    (24'd0),
    .br1_tuser    (1'b0),
    .sym_tvalid   (),
    .sym_tready   (1'b1),
    .sym_tdata    (),
    .cfg_awvalid  (1'b0),
    .cfg_awready  (),
    .cfg_awaddr   (8'd0),
    .cfg_wvalid   (1'b0),
    .cfg_wready   (),
    .cfg_wdata    (32'd0),
    .cfg_wstrb    (4'd0),
    .cfg_bvalid   (),
    .cfg_bready   (1'b1),
    .cfg_bresp    (),
    .cfg_arvalid  (1'b0),
    .cfg_arready  (),
    .cfg_araddr   (8'd0),
    .cfg_rvalid   (),
    .cfg_rready   (1'b1),
    .cfg_rdata    (),
    .cfg_rresp    (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Stimulus and response of every shift
  logic [CHAINS-1:0] sent     [SHIFTS];
  logic [CHAINS-1:0] received [SHIFTS];

  initial begin
    int errors;
    int flops;
    int counted;
    errors  = 0;
    counted = 0;

    // Scan flops of the netlist, counted outside the simulation
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SCAN FAIL: no +flops=N given");
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      scan_in = CHAINS'($urandom);
      sent[shift] = scan_in;
      @(posedge clk);
      #1;
      received[shift] = scan_out;
    end

    // Each chain must return its input after a fixed number of shifts, as
    // itself or inverted, once its unknown start has been flushed.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      length = -1;
      for (int candidate = 1; candidate <= MAX_CHAIN && length < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int shift = candidate; shift < SHIFTS && match; shift++) begin
            if (received[shift - 1][chain] !== (sent[shift - candidate][chain] ^ 1'(polarity))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            length   = candidate;
            inverted = polarity;
          end
        end
      end
      if (length < 0) begin
        $error("SCAN FAIL chain %0d: output does not follow its input", chain);
        errors++;
      end else begin
        $display("chain %0d: %0d flops%s", chain, length, inverted ? ", inverted" : "");
        counted += length;
      end
    end

    // A chain that passes a flop by would still follow its input
    if (counted != flops) begin
      $error("SCAN FAIL: the chains hold %0d flops, the netlist %0d", counted, flops);
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
