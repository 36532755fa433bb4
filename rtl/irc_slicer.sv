// ============================================================================
// irc_slicer.sv
// QAM decision, pilot reference and conjugated row
// ============================================================================

module irc_slicer
  import irc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,

  // Combined symbol
  input  logic                                         y_valid,
  input  logic [1:0][Y_WIDTH-1:0]                      y,
  input  logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0]   y_x,
  input  logic [INDEX_WIDTH-1:0]                       y_index,

  // Configuration in force
  input  logic [QAM_WIDTH-1:0]                         qam,
  input  logic                                         tracking,
  input  logic [PILOT_WIDTH-1:0]                       pilot,

  // Output FIFO
  output logic                                         out_valid,
  output logic [SYM_WIDTH-1:0]                         out_data,

  // QR array
  output logic                                         row_valid,
  output logic [ROW_ELEMENTS-1:0][1:0][R_WIDTH-1:0]    row,
  output logic [INDEX_WIDTH-1:0]                       row_index
);

  localparam int LEVEL_WIDTH = SAMPLE_WIDTH;
  localparam int EXTEND      = R_WIDTH - LEVEL_WIDTH;

  localparam logic [LEVEL_WIDTH-1:0] PILOT_PLUS  = LEVEL_WIDTH'(1024);
  localparam logic [LEVEL_WIDTH-1:0] PILOT_MINUS = -LEVEL_WIDTH'(1024);

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // With S = 2048 / L the clamped level index is the top log2(L) bits of y
  // saturated to 12 bits, and the decision sets the next bit. Decision bits
  // from the inverted value give the negated decision.
  logic [1:0][LEVEL_WIDTH-1:0] clipped;
  logic [LEVEL_WIDTH-1:0]      decision_re;
  logic [LEVEL_WIDTH-1:0]      decision_im_conj;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic negative;

      negative = y[c][Y_WIDTH-1];
      if (y[c][Y_WIDTH-1:LEVEL_WIDTH-1] != {(Y_WIDTH - LEVEL_WIDTH + 1){negative}}) begin
        clipped[c] = {negative, {(LEVEL_WIDTH - 1){~negative}}};
      end else begin
        clipped[c] = y[c][LEVEL_WIDTH-1:0];
      end
    end
  end

  function automatic logic [LEVEL_WIDTH-1:0] decide(logic [3:0]           level,
                                                    logic [QAM_WIDTH-1:0] order);
    case (order)
      2'd0:    decide = {level[3],   1'b1, 10'b0};
      2'd1:    decide = {level[3:2], 1'b1,  9'b0};
      2'd2:    decide = {level[3:1], 1'b1,  8'b0};
      default: decide = {level[3:0], 1'b1,  7'b0};
    endcase
  endfunction

  assign decision_re      = decide(clipped[0][LEVEL_WIDTH-1 -: 4], qam);
  assign decision_im_conj = decide(~clipped[1][LEVEL_WIDTH-1 -: 4], qam);

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  logic [1:0]             pilot_entry;
  logic [LEVEL_WIDTH-1:0] reference_re;
  logic [LEVEL_WIDTH-1:0] reference_im_conj;

  assign pilot_entry = pilot[2 * y_index +: 2];

  always_comb begin
    if (tracking) begin
      reference_re      = decision_re;
      reference_im_conj = decision_im_conj;
    end else begin
      reference_re      = pilot_entry[0] ? PILOT_MINUS : PILOT_PLUS;
      reference_im_conj = pilot_entry[1] ? PILOT_PLUS  : PILOT_MINUS;
    end
  end

  // --------------------------------------------------------------------------
  // Conjugated row
  // --------------------------------------------------------------------------

  logic [ROW_ELEMENTS-1:0][1:0][R_WIDTH-1:0] row_d;

  always_comb begin
    for (int i = 0; i < ELEMENTS; i++) begin
      row_d[i][0] = {{(R_WIDTH - SAMPLE_WIDTH){y_x[i][0][SAMPLE_WIDTH-1]}}, y_x[i][0]};
      row_d[i][1] = -{{(R_WIDTH - SAMPLE_WIDTH){y_x[i][1][SAMPLE_WIDTH-1]}}, y_x[i][1]};
    end
    row_d[ELEMENTS][0] = {{EXTEND{reference_re[LEVEL_WIDTH-1]}}, reference_re};
    row_d[ELEMENTS][1] = {{EXTEND{reference_im_conj[LEVEL_WIDTH-1]}}, reference_im_conj};
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic decided;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
    end else begin
      decided <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data  <= y;
    row       <= row_d;
    row_index <= y_index;
  end

  assign out_valid = decided;
  assign row_valid = decided;

endmodule
