// ============================================================================
// irc_axil_regs.sv
// AXI4-Lite register file on reg_clk
// ============================================================================

module irc_axil_regs
  import irc_pkg::*;
#(
  parameter int ROTATORS = ROTATORS_DEFAULT
)
(
  input  logic                                        reg_clk,
  input  logic                                        reg_rst,
  input  logic                                        scan_en,

  // AXI4-Lite slave
  input  logic                                        cfg_awvalid,
  output logic                                        cfg_awready,
  input  logic [ADDR_WIDTH-1:0]                       cfg_awaddr,
  input  logic                                        cfg_wvalid,
  output logic                                        cfg_wready,
  input  logic [DATA_WIDTH-1:0]                       cfg_wdata,
  input  logic [STRB_WIDTH-1:0]                       cfg_wstrb,
  output logic                                        cfg_bvalid,
  input  logic                                        cfg_bready,
  output logic [1:0]                                  cfg_bresp,
  input  logic                                        cfg_arvalid,
  output logic                                        cfg_arready,
  input  logic [ADDR_WIDTH-1:0]                       cfg_araddr,
  output logic                                        cfg_rvalid,
  input  logic                                        cfg_rready,
  output logic [DATA_WIDTH-1:0]                       cfg_rdata,
  output logic [1:0]                                  cfg_rresp,

  // Configuration and commands
  output logic [QAM_WIDTH-1:0]                        cfg_qam,
  output logic [K_WIDTH-1:0]                          cfg_k,
  output logic [DELTA_WIDTH-1:0]                      cfg_delta,
  output logic [FLOOR_WIDTH-1:0]                      cfg_floor,
  output logic [PILOT_WIDTH-1:0]                      pilot,
  output logic [CMD_BITS-1:0]                         cmd_strobe,

  // Core state, read one core period after its edge
  input  logic                                        core_rst,
  input  logic [STATUS_BITS-1:0]                      status,
  input  logic [COUNTER_WIDTH-1:0]                    rows_absorbed,
  input  logic [COUNTER_WIDTH-1:0]                    rows_dropped,
  input  logic [COUNTER_WIDTH-1:0]                    solves,
  input  logic [COUNTER_WIDTH-1:0]                    symbols,
  input  logic [ERROR_POWER_WIDTH-1:0]                error_power,
  input  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0]  weights
);

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  logic                  awready_q;
  logic                  wready_q;
  logic                  bvalid_q;
  logic                  aw_held;
  logic                  w_held;
  logic [ADDR_WIDTH-1:0] aw_addr;
  logic [DATA_WIDTH-1:0] w_data;
  logic [STRB_WIDTH-1:0] w_strb;

  logic                  aw_take;
  logic                  w_take;
  logic                  write_fire;
  logic                  aw_held_next;
  logic                  w_held_next;
  logic                  bvalid_next;

  assign cfg_awready  = awready_q & ~reg_rst;
  assign cfg_wready   = wready_q  & ~reg_rst;
  assign cfg_bvalid   = bvalid_q  & ~reg_rst;
  assign cfg_bresp    = RESP_OKAY;

  assign aw_take      = cfg_awvalid & cfg_awready;
  assign w_take       = cfg_wvalid  & cfg_wready;
  assign write_fire   = aw_held & w_held;
  assign aw_held_next = aw_take | (aw_held & ~write_fire);
  assign w_held_next  = w_take  | (w_held  & ~write_fire);
  assign bvalid_next  = write_fire | (bvalid_q & ~cfg_bready);

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      bvalid_q  <= 1'b0;
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      bvalid_q  <= bvalid_next;
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next  & ~bvalid_next;
    end
  end

  // Address and data capture
  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_addr <= cfg_awaddr;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (w_take) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic                 write_control;
  logic                 write_command;
  logic [2:0]           write_delta;
  logic [2:0]           write_floor;
  logic [K_WIDTH-1:0]   k_written;

  assign write_control = write_fire & (aw_addr == ADDR_CONTROL) & w_strb[0];
  assign write_command = write_fire & (aw_addr == ADDR_COMMAND) & w_strb[0];
  assign write_delta   = {3{write_fire & (aw_addr == ADDR_DELTA)}} & w_strb[2:0];
  assign write_floor   = {3{write_fire & (aw_addr == ADDR_FLOOR)}} & w_strb[2:0];

  // k clamp
  always_comb begin
    if (w_data[7:4] < K_MIN) begin
      k_written = K_MIN;
    end else if (w_data[7:4] > K_MAX) begin
      k_written = K_MAX;
    end else begin
      k_written = w_data[7:4];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_qam <= QAM_RESET;
      cfg_k   <= K_RESET;
    end else if (write_control) begin
      cfg_qam <= w_data[1:0];
      cfg_k   <= k_written;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_delta <= DELTA_RESET;
    end else begin
      if (write_delta[0]) cfg_delta[7:0]   <= w_data[7:0];
      if (write_delta[1]) cfg_delta[15:8]  <= w_data[15:8];
      if (write_delta[2]) cfg_delta[18:16] <= w_data[18:16];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_floor <= FLOOR_RESET;
    end else begin
      if (write_floor[0]) cfg_floor[7:0]   <= w_data[7:0];
      if (write_floor[1]) cfg_floor[15:8]  <= w_data[15:8];
      if (write_floor[2]) cfg_floor[18:16] <= w_data[18:16];
    end
  end

  // Command strobes, one reg_clk cycle each
  logic [CMD_BITS-1:0] command_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      command_q <= '0;
    end else if (write_command) begin
      command_q <= w_data[CMD_BITS-1:0];
    end else begin
      command_q <= '0;
    end
  end

  // A command whose response a register reset cuts off does not act
  assign cmd_strobe = command_q & {CMD_BITS{~reg_rst}};

  // --------------------------------------------------------------------------
  // Pilot table, one clock gate a byte
  // --------------------------------------------------------------------------

  for (genvar word = 0; word < PILOT_WORDS; word++) begin : g_pilot_word
    for (genvar lane = 0; lane < STRB_WIDTH; lane++) begin : g_pilot_lane

      logic       write_lane;
      logic       gated_clk;
      logic [7:0] entries;

      assign write_lane = write_fire
                        & (aw_addr == ADDR_PILOT0 + ADDR_WIDTH'(4 * word))
                        & w_strb[lane];

      irc_clock_gate u_gate (
        .clk         (reg_clk),
        .enable      (write_lane | reg_rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (reg_rst) begin
          entries <= '0;
        end else begin
          entries <= w_data[8*lane +: 8];
        end
      end

      assign pilot[32*word+8*lane +: 8] = entries;

    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic                  arready_q;
  logic                  rvalid_q;
  logic                  ar_held;
  logic [ADDR_WIDTH-1:0] ar_addr;
  logic [DATA_WIDTH-1:0] rdata_q;

  logic                  ar_take;
  logic                  rvalid_next;
  logic [DATA_WIDTH-1:0] read_value;
  logic [DATA_WIDTH-1:0] version_value;

  assign version_value = {12'd0, 4'(ROTATORS), RELEASE_MAJOR, RELEASE_MINOR};

  assign cfg_arready = arready_q & ~reg_rst;
  assign cfg_rvalid  = rvalid_q  & ~reg_rst;
  assign cfg_rdata   = rdata_q;
  assign cfg_rresp   = RESP_OKAY;

  assign ar_take     = cfg_arvalid & cfg_arready;
  assign rvalid_next = ar_held | (rvalid_q & ~cfg_rready);

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ar_held   <= 1'b0;
      rvalid_q  <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      ar_held   <= ar_take;
      rvalid_q  <= rvalid_next;
      arready_q <= ~ar_take & ~rvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      ar_addr <= cfg_araddr;
    end
  end

  // Read multiplexer. Core state reads 0 from the cycle after the core's
  // internal reset rises, one edge before the core registers clear.
  always_comb begin
    read_value = '0;
    case (ar_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {24'd0, cfg_k, 2'd0, cfg_qam};
      ADDR_DELTA:         read_value = {13'd0, cfg_delta};
      ADDR_FLOOR:         read_value = {13'd0, cfg_floor};
      ADDR_STATUS:        read_value = core_rst ? '0 : {27'd0, status};
      ADDR_ROWS_ABSORBED: read_value = core_rst ? '0 : rows_absorbed;
      ADDR_ROWS_DROPPED:  read_value = core_rst ? '0 : rows_dropped;
      ADDR_SOLVES:        read_value = core_rst ? '0 : solves;
      ADDR_SYMBOLS:       read_value = core_rst ? '0 : symbols;
      ADDR_ERROR_POWER:   read_value = core_rst ? '0 : error_power;
      ADDR_VERSION:       read_value = version_value;
      default: begin
        if (ar_addr[7:4] == ADDR_PILOT0[7:4] && ar_addr[1:0] == 2'd0) begin
          read_value = pilot[32*ar_addr[3:2] +: 32];
        end else if (ar_addr[7:5] == ADDR_WEIGHT0_I[7:5] && ar_addr[1:0] == 2'd0 && !core_rst) begin
          read_value = 32'(signed'(weights[ar_addr[4:3]][ar_addr[2]]));
        end
      end
    endcase
  end

  // Read data, loaded once per request
  always_ff @(posedge reg_clk) begin
    if (ar_held) begin
      rdata_q <= read_value;
    end
  end

endmodule
