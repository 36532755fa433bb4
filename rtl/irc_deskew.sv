// ============================================================================
// irc_deskew.sv
// Branch marker search and lockstep alignment
// ============================================================================

module irc_deskew
  import irc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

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

  // Sample pairs
  output logic                    pair_valid,
  input  logic                    pair_ready,
  output logic [BRANCH_WIDTH-1:0] pair_s0,
  output logic [BRANCH_WIDTH-1:0] pair_s1,
  output logic                    pair_marker,
  output logic                    aligned
);

  // --------------------------------------------------------------------------
  // Branch FIFOs
  // --------------------------------------------------------------------------

  logic       pop0;
  logic       pop1;
  logic       flush0;
  logic       flush1;
  logic       marker0;
  logic       marker1;
  logic [4:0] count0;
  logic [4:0] count1;

  irc_stream_fifo u_fifo0 (
    .clk         (clk),
    .rst         (rst),
    .s_tvalid    (br0_tvalid),
    .s_tready    (br0_tready),
    .s_tdata     (br0_tdata),
    .s_tuser     (br0_tuser),
    .pop         (pop0),
    .flush       (flush0),
    .head_data   (pair_s0),
    .head_marker (marker0),
    .count       (count0)
  );

  irc_stream_fifo u_fifo1 (
    .clk         (clk),
    .rst         (rst),
    .s_tvalid    (br1_tvalid),
    .s_tready    (br1_tready),
    .s_tdata     (br1_tdata),
    .s_tuser     (br1_tuser),
    .pop         (pop1),
    .flush       (flush1),
    .head_data   (pair_s1),
    .head_marker (marker1),
    .count       (count1)
  );

  // --------------------------------------------------------------------------
  // Head state
  // --------------------------------------------------------------------------

  logic valid0;
  logic valid1;
  logic found0;
  logic found1;

  assign valid0 = count0 != '0;
  assign valid1 = count1 != '0;
  assign found0 = valid0 & marker0;
  assign found1 = valid1 & marker1;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  // A held marker expires once its FIFO holds the marker and SKEW_LIMIT
  // later samples while the other branch still shows no marker.
  logic expire0;
  logic expire1;
  logic lock;

  assign expire0 = ~aligned & found0 & ~found1 & (count0 > 5'(SKEW_LIMIT));
  assign expire1 = ~aligned & found1 & ~found0 & (count1 > 5'(SKEW_LIMIT));
  assign lock    = ~aligned & found0 & found1;

  // --------------------------------------------------------------------------
  // Lockstep read
  // --------------------------------------------------------------------------

  logic mismatch;
  logic take;

  assign mismatch    = aligned & valid0 & valid1 & (marker0 ^ marker1);
  assign pair_valid  = aligned & valid0 & valid1 & ~(marker0 ^ marker1);
  assign pair_marker = marker0;
  assign take        = pair_valid & pair_ready;

  // --------------------------------------------------------------------------
  // FIFO control
  // --------------------------------------------------------------------------

  // Before alignment every sample ahead of a marker is discarded
  assign pop0   = aligned ? take : (valid0 & ~marker0);
  assign pop1   = aligned ? take : (valid1 & ~marker1);
  assign flush0 = expire0 | mismatch;
  assign flush1 = expire1 | mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (lock) begin
      aligned <= 1'b1;
    end else if (mismatch) begin
      aligned <= 1'b0;
    end
  end

endmodule
