// ============================================================================
// tb_qr_array.sv
// QR array unit testbench, stimulus and trace by file
// ============================================================================

module tb_qr_array #(
  parameter int ROTATORS = 2
);

  localparam int ROWS = 4096;

  // Stimulus line: {gap[15:0], restart, k[3:0], index[5:0], delta[18:0], im[4..0], re[4..0]}
  logic [447:0]     stimulus [ROWS];
  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             row_valid = 1'b0;
  logic [4:0][19:0] row_re = '0;
  logic [4:0][19:0] row_im = '0;
  logic [5:0]       row_index = '0;
  logic [3:0]       row_k = '0;
  logic             row_restart = 1'b0;
  logic [18:0]      delta = '0;
  logic             wb_valid;
  logic [3:0]       wb_entry;
  logic [19:0]      wb_re;
  logic [19:0]      wb_im;
  logic             wb_snap;
  logic             absorbed_pulse;
  logic             dropped_pulse;
  logic             busy;
  int               trace;
  int               cycle = 0;
  int               rows;
  string            stimulus_file;
  string            trace_file;

  irc_qr_array #(
    .ROTATORS (ROTATORS)
  ) u_dut (
    .clk            (clk),
    .rst            (rst),
    .row_valid      (row_valid),
    .row_re         (row_re),
    .row_im         (row_im),
    .row_index      (row_index),
    .row_k          (row_k),
    .row_restart    (row_restart),
    .delta          (delta),
    .wb_valid       (wb_valid),
    .wb_entry       (wb_entry),
    .wb_re          (wb_re),
    .wb_im          (wb_im),
    .wb_snap        (wb_snap),
    .absorbed_pulse (absorbed_pulse),
    .dropped_pulse  (dropped_pulse),
    .busy           (busy)
  );

  always #1 clk = ~clk;

  // Trace of every output event, cycle counted from the release of reset
  always @(posedge clk) begin
    if (!rst) begin
      if (wb_valid) begin
        $fwrite(trace, "W %0d %0d %0d %0d %0d\n", cycle, wb_entry,
                $signed(wb_re), $signed(wb_im), wb_snap);
      end
      if (absorbed_pulse) begin
        $fwrite(trace, "A %0d\n", cycle);
      end
      if (dropped_pulse) begin
        $fwrite(trace, "D %0d\n", cycle);
      end
      cycle <= cycle + 1;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no stimulus");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "no trace file");
    end
    if (!$value$plusargs("rows=%d", rows)) begin
      $fatal(1, "no row count");
    end
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");

    // Inputs change on the falling edge, away from the sampling edge
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int row = 0; row < rows; row++) begin
      for (int idle = 0; idle < int'(stimulus[row][447:432]); idle++) begin
        @(negedge clk);
      end
      row_valid   = 1'b1;
      row_restart = stimulus[row][431];
      row_k       = stimulus[row][430:427];
      row_index   = stimulus[row][426:421];
      delta       = stimulus[row][420:402];
      for (int element = 0; element < 5; element++) begin
        row_re[element] = stimulus[row][20 * element +: 20];
        row_im[element] = stimulus[row][100 + 20 * element +: 20];
      end
      @(negedge clk);
      row_valid = 1'b0;
    end

    // drain
    while (busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $fwrite(trace, "E %0d\n", cycle);
    $fclose(trace);
    $finish;
  end

endmodule
