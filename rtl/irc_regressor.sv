// ============================================================================
// irc_regressor.sv
// Regressor assembly, symbol index and credit-checked issue
// ============================================================================

module irc_regressor
  import irc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,

  // Sample pairs
  input  logic                                       pair_valid,
  output logic                                       pair_ready,
  input  logic [BRANCH_WIDTH-1:0]                    pair_s0,
  input  logic [BRANCH_WIDTH-1:0]                    pair_s1,
  input  logic                                       pair_marker,

  // One pulse for every symbol that leaves the output FIFO
  input  logic                                       credit_return,

  // Symbols
  output logic                                       sym_valid,
  output logic [ELEMENTS-1:0][1:0][SAMPLE_WIDTH-1:0] x,
  output logic [INDEX_WIDTH-1:0]                     sym_index,
  output logic                                       sym_opening,
  output logic                                       sym_publish
);

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------

  // x and sym_index stay unchanged through the sym_valid cycle, because no
  // pair is taken while a symbol is held or issued.
  logic second_half;
  logic held;
  logic accept;
  logic first;
  logic issue;

  assign pair_ready = ~held & ~sym_valid;
  assign accept     = pair_valid & pair_ready;
  assign first      = pair_marker | ~second_half;

  // x1, x3 from the even pair and x2, x4 from the odd pair
  always_ff @(posedge clk) begin
    if (accept & first) begin
      x[0] <= pair_s0;
      x[2] <= pair_s1;
    end
    if (accept & ~first) begin
      x[1] <= pair_s0;
      x[3] <= pair_s1;
    end
  end

  // A marker always opens symbol 0, and drops a half-built symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      held        <= 1'b0;
      sym_index   <= '0;
    end else begin
      if (accept) begin
        second_half <= first;
      end
      if (accept & first) begin
        sym_index <= pair_marker ? '0 : sym_index + 1'b1;
      end
      if (accept & ~first) begin
        held <= 1'b1;
      end else if (issue) begin
        held <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  localparam int SPACING = SYMBOL_CYCLES - 1;

  logic [2:0] spacing;
  logic [2:0] credits;

  assign issue = held & (spacing == '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= '0;
    end else if (issue) begin
      spacing <= 3'(SPACING);
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end
  end

  // Credits count free output FIFO entries less the symbols in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(OUT_FIFO_DEPTH);
    end else begin
      credits <= credits - 3'(issue) + 3'(credit_return);
    end
  end

  // --------------------------------------------------------------------------
  // Symbol strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid   <= 1'b0;
      sym_opening <= 1'b0;
      sym_publish <= 1'b0;
    end else begin
      sym_valid   <= issue;
      sym_opening <= issue & (sym_index[PERIOD_WIDTH-1:0] == '0);
      sym_publish <= issue & (sym_index[PERIOD_WIDTH-1:0] == PERIOD_WIDTH'(PUBLISH_INDEX));
    end
  end

`ifndef SYNTHESIS
  // The checks start once the reset has acted, since the state before it is undefined
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end
  // Credits
  credit_bound : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    credits <= 3'(OUT_FIFO_DEPTH));
`endif

endmodule
