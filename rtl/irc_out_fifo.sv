// ============================================================================
// irc_out_fifo.sv
// Output symbol FIFO and AXI4-Stream master register
// ============================================================================

module irc_out_fifo
  import irc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Slicer
  input  logic                 out_valid,
  input  logic [SYM_WIDTH-1:0] out_data,

  // AXI4-Stream master
  output logic                 sym_tvalid,
  input  logic                 sym_tready,
  output logic [SYM_WIDTH-1:0] sym_tdata
);

  // The output register is the last of the OUT_FIFO_DEPTH entries
  localparam int ENTRIES = OUT_FIFO_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][SYM_WIDTH-1:0] entry;
  logic [1:0]                        write_pointer;
  logic [1:0]                        read_pointer;
  logic [1:0]                        count;
  logic                              tvalid_q;
  logic                              load;
  logic                              pop;

  // sym_tready enables the output register directly
  assign load = sym_tready | ~tvalid_q;
  assign pop  = load & (count != '0);

  always_ff @(posedge clk) begin
    if (out_valid) begin
      entry[write_pointer] <= out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (out_valid) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + 2'(out_valid) - 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_q <= 1'b0;
    end else if (load) begin
      tvalid_q <= count != '0;
    end
  end

  // Head select over the three entries, with no out-of-range read
  logic [SYM_WIDTH-1:0] head;

  always_comb begin
    case (read_pointer)
      2'd1:    head = entry[1];
      2'd2:    head = entry[2];
      default: head = entry[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sym_tdata <= head;
    end
  end

  assign sym_tvalid = tvalid_q & ~rst;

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
  // Credits in the regressor keep the FIFO from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(out_valid && count == 2'(ENTRIES) && !pop));
`endif

endmodule
