// ============================================================================
// tb_deskew.sv
// Deskew bench, skew, reset and marker cases
// ============================================================================

module tb_deskew;
  import irc_pkg::*;

  localparam int FRAME = 128;
  localparam int LEAD  = 20;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    br0_tvalid;
  logic                    br0_tready;
  logic [BRANCH_WIDTH-1:0] br0_tdata;
  logic                    br0_tuser;
  logic                    br1_tvalid;
  logic                    br1_tready;
  logic [BRANCH_WIDTH-1:0] br1_tdata;
  logic                    br1_tuser;
  logic                    pair_valid;
  logic                    pair_ready;
  logic [BRANCH_WIDTH-1:0] pair_s0;
  logic [BRANCH_WIDTH-1:0] pair_s1;
  logic                    pair_marker;
  logic                    aligned;

  always #1 clk = ~clk;

  irc_deskew u_dut (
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

  // --------------------------------------------------------------------------
  // Case settings
  // --------------------------------------------------------------------------

  int skew;
  int frames;
  int reset_start;
  int reset_length;
  int drop_marker;
  int log_file;
  string log_name;

  initial begin
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    if (!$value$plusargs("frames=%d", frames)) frames = 4;
    if (!$value$plusargs("reset_start=%d", reset_start)) reset_start = -1;
    if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 16;
    if (!$value$plusargs("drop_marker=%d", drop_marker)) drop_marker = -1;
    if (!$value$plusargs("log=%s", log_name)) log_name = "deskew.log";
    log_file = $fopen(log_name, "w");
  end

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  // Both branches carry {frame, position}, so a correct pair holds equal
  // samples. A sample whose slot finds tready low is dropped, as a real-time
  // front end would.
  function automatic logic [BRANCH_WIDTH:0] sample(int position, int branch);
    int frame;
    int offset;
    frame  = position / FRAME;
    offset = position % FRAME;
    sample = {1'b0, 12'(frame), 12'(offset)};
    sample[BRANCH_WIDTH] = (offset == 0) && !(branch == 1 && frame == drop_marker);
  endfunction

  int cycle;
  int slot;

  initial begin
    br0_tvalid = 1'b0;
    br1_tvalid = 1'b0;
    br0_tdata  = '0;
    br1_tdata  = '0;
    br0_tuser  = 1'b0;
    br1_tuser  = 1'b0;
    pair_ready = 1'b1;
    cycle      = 0;
    slot       = 0;
    repeat (20) @(negedge clk);
    rst = 1'b0;
    while (slot < frames * FRAME) begin
      @(negedge clk);
      if (cycle % 4 == 0) begin
        logic [BRANCH_WIDTH:0] s0;
        logic [BRANCH_WIDTH:0] s1;
        int position0;
        int position1;
        position0  = slot + FRAME - LEAD + (skew < 0 ? skew : 0);
        position1  = slot + FRAME - LEAD - (skew > 0 ? skew : 0);
        s0         = sample(position0, 0);
        s1         = sample(position1, 1);
        br0_tvalid = br0_tready;
        br1_tvalid = br1_tready;
        {br0_tuser, br0_tdata} = s0;
        {br1_tuser, br1_tdata} = s1;
        slot++;
      end else begin
        br0_tvalid = 1'b0;
        br1_tvalid = 1'b0;
      end
    end
    @(negedge clk);
    br0_tvalid = 1'b0;
    br1_tvalid = 1'b0;
    repeat (40) @(posedge clk);
    $fdisplay(log_file, "E %0d", aligned);
    $fclose(log_file);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Reset in mid-traffic and log
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((br0_tvalid && br0_tready) || (br1_tvalid && br1_tready)) begin
      $fdisplay(log_file, "A %0d %s %s", cycle,
                (br0_tvalid && br0_tready) ? $sformatf("%07x", {br0_tuser, br0_tdata}) : "-",
                (br1_tvalid && br1_tready) ? $sformatf("%07x", {br1_tuser, br1_tdata}) : "-");
    end
    if (pair_valid && pair_ready) begin
      $fdisplay(log_file, "P %0d %06x %06x %0d", cycle, pair_s0, pair_s1, pair_marker);
    end
    if (rst && (br0_tready || br1_tready || pair_valid)) begin
      $fdisplay(log_file, "X %0d handshake during reset", cycle);
    end
    if (reset_start >= 0 && cycle == reset_start) begin
      rst <= 1'b1;
      $fdisplay(log_file, "R %0d", cycle);
    end
    if (reset_start >= 0 && cycle == reset_start + reset_length) begin
      rst <= 1'b0;
    end
  end

endmodule
