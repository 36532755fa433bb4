// ============================================================================
// irc_stream_fifo.sv
// Branch sample FIFO with registered input
// ============================================================================

module irc_stream_fifo
  import irc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // AXI4-Stream slave
  input  logic                    s_tvalid,
  output logic                    s_tready,
  input  logic [BRANCH_WIDTH-1:0] s_tdata,
  input  logic                    s_tuser,

  // Head and control
  input  logic                    pop,
  input  logic                    flush,
  output logic [BRANCH_WIDTH-1:0] head_data,
  output logic                    head_marker,
  output logic [4:0]              count
);

  localparam int DEPTH = BRANCH_FIFO_DEPTH;
  localparam int WIDTH = BRANCH_WIDTH + 1;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic             room;
  logic             staged_valid;
  logic [WIDTH-1:0] staged;

  assign s_tready = room & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= s_tvalid & s_tready;
    end
  end

  always_ff @(posedge clk) begin
    staged <= {s_tuser, s_tdata};
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [3:0]                  write_pointer;
  logic [3:0]                  read_pointer;
  logic [4:0]                  count_next;

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      entry[write_pointer] <= staged;
    end
  end

  // A flush keeps the sample written in the same cycle
  always_comb begin
    if (flush) begin
      count_next = 5'(staged_valid);
    end else begin
      count_next = count + 5'(staged_valid) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(staged_valid);
      count         <= count_next;
      if (flush) begin
        read_pointer <= write_pointer;
      end else begin
        read_pointer <= read_pointer + 4'(pop);
      end
    end
  end

  // Ready leaves room for the sample held in the input register
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= count_next < 5'(DEPTH - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_data   = entry[read_pointer][BRANCH_WIDTH-1:0];
  assign head_marker = entry[read_pointer][BRANCH_WIDTH];

endmodule
