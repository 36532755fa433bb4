// ============================================================================
// tb_stream.sv
// Stream chain bench, output order under back-pressure
// ============================================================================

module tb_stream;
  import irc_pkg::*;

  localparam int SAMPLES = 1024;
  localparam int SYMBOLS = 512;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic                                         br0_tvalid;
  logic                                         br0_tready;
  logic [BRANCH_WIDTH-1:0]                      br0_tdata;
  logic                                         br0_tuser;
  logic                                         br1_tvalid;
  logic                                         br1_tready;
  logic [BRANCH_WIDTH-1:0]                      br1_tdata;
  logic                                         br1_tuser;
  logic                                         pair_valid;
  logic                                         pair_ready;
  logic [BRANCH_WIDTH-1:0]                      pair_s0;
  logic [BRANCH_WIDTH-1:0]                      pair_s1;
  logic                                         pair_marker;
  logic                                         aligned;
  logic                                         sym_valid;
  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0]   x;
  logic [INDEX_WIDTH-1:0]                       sym_index;
  logic                                         sym_opening;
  logic                                         sym_publish;
  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0]   w;
  logic                                         y_valid;
  logic [1:0][Y_WIDTH-1:0]                      y;
  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0]   y_x;
  logic [INDEX_WIDTH-1:0]                       y_index;
  logic [QAM_WIDTH-1:0]                         qam;
  logic [PILOT_WIDTH-1:0]                       pilot;
  logic                                         out_valid;
  logic [SYM_WIDTH-1:0]                         out_data;
  logic                                         row_valid;
  logic [ROW_ELEMENTS-1:0][1:0][R_WIDTH-1:0]    row;
  logic [INDEX_WIDTH-1:0]                       row_index;
  logic                                         sym_tvalid;
  logic                                         sym_tready;
  logic [SYM_WIDTH-1:0]                         sym_tdata;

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
    .credit_return (sym_tvalid & sym_tready),
    .sym_valid     (sym_valid),
    .x             (x),
    .sym_index     (sym_index),
    .sym_opening   (sym_opening),
    .sym_publish   (sym_publish)
  );

  irc_combiner u_combiner (
    .clk       (clk),
    .rst       (rst),
    .sym_valid (sym_valid),
    .x         (x),
    .sym_index (sym_index),
    .w         (w),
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
    .qam       (qam),
    .tracking  (1'b0),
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
  // Vectors
  // --------------------------------------------------------------------------

  logic [BRANCH_WIDTH:0]    branch0  [SAMPLES];
  logic [BRANCH_WIDTH:0]    branch1  [SAMPLES];
  logic [SYM_WIDTH+5:0]     expected [SYMBOLS];
  logic [143:0]             meta     [5];
  int                       samples;
  int                       symbols;
  int                       ready_mode;

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 1;
    $readmemh({directory, "/st_br0.mem"}, branch0);
    $readmemh({directory, "/st_br1.mem"}, branch1);
    $readmemh({directory, "/st_sym.mem"}, expected);
    $readmemh({directory, "/st_meta.mem"}, meta);
    samples = int'(meta[0]);
    symbols = int'(meta[1]);
    qam     = meta[2][QAM_WIDTH-1:0];
    pilot   = meta[3][PILOT_WIDTH-1:0];
    w       = meta[4];
  end

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  // Each source offers a sample every 4 cycles at most and holds it until it
  // is taken, so no sample is lost under back-pressure.
  int sent0;
  int sent1;
  int wait0;
  int wait1;

  always @(posedge clk) begin
    if (rst) begin
      sent0      <= 0;
      sent1      <= 0;
      wait0      <= 0;
      wait1      <= 0;
      br0_tvalid <= 1'b0;
      br1_tvalid <= 1'b0;
    end else begin
      if (wait0 != 0) begin
        wait0 <= wait0 - 1;
      end
      if (br0_tvalid && br0_tready) begin
        sent0      <= sent0 + 1;
        br0_tvalid <= 1'b0;
      end else if (!br0_tvalid && wait0 == 0 && sent0 < samples) begin
        {br0_tuser, br0_tdata} <= branch0[sent0];
        br0_tvalid             <= 1'b1;
        wait0                  <= 3;
      end
      if (wait1 != 0) begin
        wait1 <= wait1 - 1;
      end
      if (br1_tvalid && br1_tready) begin
        sent1      <= sent1 + 1;
        br1_tvalid <= 1'b0;
      end else if (!br1_tvalid && wait1 == 0 && sent1 < samples) begin
        {br1_tuser, br1_tdata} <= branch1[sent1];
        br1_tvalid             <= 1'b1;
        wait1                  <= 3;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sink
  // --------------------------------------------------------------------------

  int stall;

  always @(posedge clk) begin
    case (ready_mode)
      1:       sym_tready <= 1'b1;
      2: begin
        if (stall > 0) begin
          stall      <= stall - 1;
          sym_tready <= 1'b0;
        end else begin
          stall      <= ($urandom_range(0, 15) == 0) ? int'($urandom_range(10, 120)) : 0;
          sym_tready <= 1'b1;
        end
      end
      default: sym_tready <= 1'($urandom_range(0, 1));
    endcase
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int received;
  int issued;
  int rows;
  int errors;
  int first_cycle;
  int last_cycle;
  int cycle;
  int last_issue;
  int source_stalls;
  int credit_stalls;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (br0_tready || br1_tready || sym_tvalid) begin
        errors++;
        $display("ERROR handshake asserted during reset");
      end
    end else begin
      if (!br0_tready || !br1_tready) source_stalls++;
      if (u_regressor.credits == '0) credit_stalls++;
      if (sym_valid) begin
        if (issued < symbols && int'(sym_index) != int'(expected[issued][SYM_WIDTH+5:SYM_WIDTH])) begin
          errors++;
          $display("ERROR symbol %0d index %0d, expected %0d", issued, sym_index,
                   expected[issued][SYM_WIDTH+5:SYM_WIDTH]);
        end
        if (sym_opening != (sym_index[4:0] == 5'd0) || sym_publish != (sym_index[4:0] == 5'd16)) begin
          errors++;
          $display("ERROR strobes at index %0d", sym_index);
        end
        if (issued > 0 && cycle - last_issue < SYMBOL_CYCLES) begin
          errors++;
          $display("ERROR symbols %0d cycles apart", cycle - last_issue);
        end
        last_issue <= cycle;
        issued++;
      end else if (sym_opening || sym_publish) begin
        errors++;
        $display("ERROR strobe without a symbol");
      end
      if (row_valid) begin
        if (rows < symbols && int'(row_index) != int'(expected[rows][SYM_WIDTH+5:SYM_WIDTH])) begin
          errors++;
          $display("ERROR row %0d index %0d", rows, row_index);
        end
        rows++;
      end
      if (sym_tvalid && sym_tready) begin
        if (received >= symbols) begin
          errors++;
          $display("ERROR extra symbol %h", sym_tdata);
        end else if (sym_tdata !== expected[received][SYM_WIDTH-1:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR symbol %0d: %h, expected %h", received, sym_tdata,
                     expected[received][SYM_WIDTH-1:0]);
          end
        end
        if (received == 0) first_cycle = cycle;
        last_cycle = cycle;
        received++;
      end
    end
  end

  initial begin
    rst      = 1'b1;
    errors   = 0;
    received = 0;
    issued   = 0;
    rows     = 0;
    cycle    = 0;
    stall    = 0;
    source_stalls = 0;
    credit_stalls = 0;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    wait (sent0 == samples && sent1 == samples);
    repeat (2000) @(posedge clk);
    if (received != symbols || issued != symbols || rows != symbols) begin
      errors++;
      $display("ERROR %0d issued, %0d rows, %0d received, %0d expected", issued, rows, received, symbols);
    end
    if (ready_mode == 1) begin
      $display("FIGURE symbol_cycles %0.3f", real'(last_cycle - first_cycle) / real'(received - 1));
    end
    $display("%s stream ready=%0d: %0d symbols, %0d errors, %0d cycles without credit, %0d with a branch not ready",
             errors == 0 ? "PASS" : "FAIL", ready_mode, received, errors, credit_stalls, source_stalls);
    if (errors != 0) $fatal(1, "stream bench failed");
    $finish;
  end

endmodule
