// ============================================================================
// tb_datapath.sv
// Combiner and slicer bench, bit-exact against vectors
// ============================================================================

module tb_datapath;
  import irc_pkg::*;

  localparam int VECTORS  = 4096;
  localparam int IN_BITS  = 249;
  localparam int OUT_BITS = 232;

  logic clk;
  logic rst;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic                                         sym_valid;
  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0]   x;
  logic [INDEX_WIDTH-1:0]                       sym_index;
  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0]   w;
  logic [QAM_WIDTH-1:0]                         qam;
  logic                                         tracking;
  logic [PILOT_WIDTH-1:0]                       pilot;

  logic                                         y_valid;
  logic [1:0][Y_WIDTH-1:0]                      y;
  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0]   y_x;
  logic [INDEX_WIDTH-1:0]                       y_index;
  logic                                         out_valid;
  logic [SYM_WIDTH-1:0]                         out_data;
  logic                                         row_valid;
  logic [ROW_ELEMENTS-1:0][1:0][R_WIDTH-1:0]    row;
  logic [INDEX_WIDTH-1:0]                       row_index;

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
    .tracking  (tracking),
    .pilot     (pilot),
    .out_valid (out_valid),
    .out_data  (out_data),
    .row_valid (row_valid),
    .row       (row),
    .row_index (row_index)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [IN_BITS-1:0]  stimulus [VECTORS];
  logic [OUT_BITS-1:0] expected [VECTORS];
  logic [127:0]        meta     [2];
  int                  count;
  int                  checked;
  int                  errors;
  int                  index_queue [$];

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    $readmemh({directory, "/dp_in.mem"}, stimulus);
    $readmemh({directory, "/dp_out.mem"}, expected);
    $readmemh({directory, "/dp_meta.mem"}, meta);
    count = int'(meta[0]);
    pilot = meta[1];
  end

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  // Weights, QAM order and mode change after the edge that takes sym_valid
  // or after the next one, the two points the interface allows.
  initial begin
    rst       = 1'b1;
    sym_valid = 1'b0;
    x         = '0;
    sym_index = '0;
    w         = '0;
    qam       = '0;
    tracking  = 1'b0;
    errors    = 0;
    checked   = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int n = 0; n < count; n++) begin
      logic late;
      late = 1'(n % 3 == 1);
      @(negedge clk);
      sym_valid = 1'b1;
      x         = stimulus[n][95:0];
      sym_index = stimulus[n][245:240];
      index_queue.push_back(int'(stimulus[n][245:240]));
      @(negedge clk);
      sym_valid = 1'b0;
      x         = 'x;
      sym_index = 'x;
      if (!late) begin
        w        = stimulus[n][239:96];
        qam      = stimulus[n][247:246];
        tracking = stimulus[n][248];
      end
      @(negedge clk);
      if (late) begin
        w        = stimulus[n][239:96];
        qam      = stimulus[n][247:246];
        tracking = stimulus[n][248];
      end
      repeat (SYMBOL_CYCLES - 3 + (n % 4)) @(negedge clk);
    end
    repeat (20) @(posedge clk);
    if (checked != count) begin
      $display("ERROR %0d results for %0d symbols", checked, count);
      errors++;
    end
    $display("%s datapath: %0d symbols, %0d errors", errors == 0 ? "PASS" : "FAIL", checked, errors);
    if (errors != 0) $fatal(1, "datapath bench failed");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      logic [OUT_BITS-1:0] result;
      int                  index;
      result = {row, out_data};
      index  = index_queue.pop_front();
      if (result !== expected[checked] || int'(row_index) != index || !row_valid) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR symbol %0d: got %h index %0d, expected %h index %0d",
                   checked, result, row_index, expected[checked], index);
        end
      end
      checked++;
    end
  end

endmodule
