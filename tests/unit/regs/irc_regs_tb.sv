// ============================================================================
// irc_regs_tb.sv
// Register file and core control unit test
// ============================================================================

`timescale 1ns / 1ps

module irc_regs_tb;

  import irc_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // reg_clk toggles on every rising clk edge, so its rising edges coincide
  // with every other one of clk.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #0.5;
      clk     = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                     rst_n;
  logic                     reg_rst_n;
  logic                     rst;
  logic                     reg_rst;

  logic                     cfg_awvalid;
  logic                     cfg_awready;
  logic [ADDR_WIDTH-1:0]    cfg_awaddr;
  logic                     cfg_wvalid;
  logic                     cfg_wready;
  logic [DATA_WIDTH-1:0]    cfg_wdata;
  logic [STRB_WIDTH-1:0]    cfg_wstrb;
  logic                     cfg_bvalid;
  logic                     cfg_bready;
  logic [1:0]               cfg_bresp;
  logic                     cfg_arvalid;
  logic                     cfg_arready;
  logic [ADDR_WIDTH-1:0]    cfg_araddr;
  logic                     cfg_rvalid;
  logic                     cfg_rready;
  logic [DATA_WIDTH-1:0]    cfg_rdata;
  logic [1:0]               cfg_rresp;

  logic [QAM_WIDTH-1:0]     cfg_qam;
  logic [K_WIDTH-1:0]       cfg_k;
  logic [DELTA_WIDTH-1:0]   cfg_delta;
  logic [FLOOR_WIDTH-1:0]   cfg_floor;
  logic [PILOT_WIDTH-1:0]   pilot;
  logic [CMD_BITS-1:0]      cmd_strobe;

  logic                     sym_valid;
  logic [PERIOD_WIDTH-1:0]  sym_phase;
  logic                     sym_opening;
  logic [PERIOD_WIDTH-1:0]  row_phase;
  logic                     aligned;
  logic                     row_absorbed;
  logic                     row_dropped;
  logic                     solve_published;
  logic                     floor_hit_event;
  logic                     solve_busy;
  logic                     symbol_sent;

  logic [QAM_WIDTH-1:0]     active_qam;
  logic [K_WIDTH-1:0]       active_k;
  logic [DELTA_WIDTH-1:0]   active_delta;
  logic [FLOOR_WIDTH-1:0]   active_floor;
  logic                     tracking;
  logic                     row_restart;
  logic                     weight_clear;

  logic [STATUS_BITS-1:0]   status;
  logic [COUNTER_WIDTH-1:0] rows_absorbed_count;
  logic [COUNTER_WIDTH-1:0] rows_dropped_count;
  logic [COUNTER_WIDTH-1:0] solves_count;
  logic [COUNTER_WIDTH-1:0] symbols_count;

  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0] weights;

  logic scan_en   = 1'b0;
  logic scan_mode = 1'b0;

  irc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (rst)
  );

  irc_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (reg_rst)
  );

  irc_axil_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .scan_en       (scan_en),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_qam       (cfg_qam),
    .cfg_k         (cfg_k),
    .cfg_delta     (cfg_delta),
    .cfg_floor     (cfg_floor),
    .pilot         (pilot),
    .cmd_strobe    (cmd_strobe),
    .core_rst      (rst),
    .status        (status),
    .rows_absorbed (rows_absorbed_count),
    .rows_dropped  (rows_dropped_count),
    .solves        (solves_count),
    .symbols       (symbols_count),
    .weights       (weights)
  );

  irc_core_ctrl u_core_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_qam             (cfg_qam),
    .cfg_k               (cfg_k),
    .cfg_delta           (cfg_delta),
    .cfg_floor           (cfg_floor),
    .cmd_strobe          (cmd_strobe),
    .sym_opening         (sym_opening),
    .row_phase           (row_phase),
    .aligned             (aligned),
    .row_absorbed        (row_absorbed),
    .row_dropped         (row_dropped),
    .solve_published     (solve_published),
    .floor_hit_event     (floor_hit_event),
    .solve_busy          (solve_busy),
    .symbol_sent         (symbol_sent),
    .active_qam          (active_qam),
    .active_k            (active_k),
    .active_delta        (active_delta),
    .active_floor        (active_floor),
    .tracking            (tracking),
    .row_restart         (row_restart),
    .weight_clear        (weight_clear),
    .status              (status),
    .rows_absorbed_count (rows_absorbed_count),
    .rows_dropped_count  (rows_dropped_count),
    .solves_count        (solves_count),
    .symbols_count       (symbols_count)
  );

  // The regressor marks opening symbols, and the opening row is checked
  assign sym_opening = sym_valid & (sym_phase == '0);
  assign row_phase   = '0;

  logic restart_row;

  assign restart_row = row_restart;

  // --------------------------------------------------------------------------
  // Error count and watchdog
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, what);
    end
  endtask

  initial begin
    #200000;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Stimulus changes 0.2 ns after a rising edge and monitors sample at the
  // falling edge, so no process races a clock edge.
  task automatic reg_tick();
    @(posedge reg_clk);
    #0.2;
  endtask

  task automatic clk_tick();
    @(posedge clk);
    #0.2;
  endtask

  // --------------------------------------------------------------------------
  // Response channel policy and monitors
  // --------------------------------------------------------------------------

  bit ready_random = 1'b0;
  int aw_count     = 0;
  int w_count      = 0;
  int b_count      = 0;
  int ar_count     = 0;
  int r_count      = 0;
  logic [DATA_WIDTH-1:0] last_rdata;

  initial begin
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
    forever begin
      reg_tick();
      cfg_bready = ready_random ? 1'($urandom) : 1'b1;
      cfg_rready = ready_random ? 1'($urandom) : 1'b1;
    end
  end

  // Handshakes of the coming edge
  always @(negedge reg_clk) begin
    if (cfg_awvalid && cfg_awready) aw_count++;
    if (cfg_wvalid  && cfg_wready)  w_count++;
    if (cfg_bvalid  && cfg_bready)  b_count++;
    if (cfg_arvalid && cfg_arready) ar_count++;
    if (cfg_rvalid  && cfg_rready) begin
      r_count++;
      last_rdata = cfg_rdata;
    end
  end

  // Response rules
  logic                  b_waiting = 1'b0;
  logic                  r_waiting = 1'b0;
  logic [DATA_WIDTH-1:0] r_held;

  always @(negedge reg_clk) begin
    if (!reg_rst) begin
      if (b_waiting) check(cfg_bvalid, "bvalid fell before bready");
      if (r_waiting) check(cfg_rvalid && cfg_rdata == r_held, "rvalid or rdata changed before rready");
      check(b_count <= aw_count && b_count <= w_count, "more write responses than writes");
      check(r_count <= ar_count, "more read responses than reads");
      check(!(cfg_bvalid && (cfg_awready || cfg_wready)), "write accepted while a response is pending");
      check(!(cfg_rvalid && cfg_arready), "read accepted while a response is pending");
      check(cfg_bresp == RESP_OKAY && cfg_rresp == RESP_OKAY, "response not OKAY");
    end
    b_waiting = cfg_bvalid && !cfg_bready && !reg_rst;
    r_waiting = cfg_rvalid && !cfg_rready && !reg_rst;
    r_held    = cfg_rdata;
  end

  // Nothing handshakes while its domain is in reset
  always @(negedge reg_clk) begin
    if (reg_rst) begin
      check(!cfg_awready && !cfg_wready && !cfg_arready && !cfg_bvalid && !cfg_rvalid,
            "register port active in reset");
      check(cmd_strobe == '0, "command strobe in register reset");
    end
  end

  // --------------------------------------------------------------------------
  // Core event monitors
  // --------------------------------------------------------------------------

  int weight_clears = 0;
  int openings      = 0;

  always @(negedge clk) begin
    if (weight_clear) weight_clears++;
    if (!rst && sym_valid && sym_phase == '0) openings++;
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Beats on the three request channels, each offered after its own delay
  // (negative: not offered). With abort set, a beat not yet taken is dropped
  // when the register reset is seen.
  logic [7:0]  beat_aw_addr;
  logic [31:0] beat_w_data;
  logic [3:0]  beat_w_strb;
  logic [7:0]  beat_ar_addr;

  task automatic offer(input int aw_delay, input int w_delay, input int ar_delay, input bit abort);
    int  cycle      = 0;
    bit  aw_done    = (aw_delay < 0);
    bit  w_done     = (w_delay  < 0);
    bit  ar_done    = (ar_delay < 0);
    bit  aw_taken;
    bit  w_taken;
    bit  ar_taken;
    if (!reg_clk) reg_tick();
    while (!(aw_done && w_done && ar_done)) begin
      if (!aw_done && cycle == aw_delay) begin
        cfg_awvalid = 1'b1;
        cfg_awaddr  = beat_aw_addr;
      end
      if (!w_done && cycle == w_delay) begin
        cfg_wvalid = 1'b1;
        cfg_wdata  = beat_w_data;
        cfg_wstrb  = beat_w_strb;
      end
      if (!ar_done && cycle == ar_delay) begin
        cfg_arvalid = 1'b1;
        cfg_araddr  = beat_ar_addr;
      end
      @(negedge reg_clk);
      aw_taken = cfg_awvalid && cfg_awready;
      w_taken  = cfg_wvalid  && cfg_wready;
      ar_taken = cfg_arvalid && cfg_arready;
      if (abort && reg_rst) begin
        aw_taken = 1'b1;
        w_taken  = 1'b1;
        ar_taken = 1'b1;
        aw_done  = 1'b1;
        w_done   = 1'b1;
        ar_done  = 1'b1;
      end
      reg_tick();
      if (aw_taken) begin
        cfg_awvalid = 1'b0;
        aw_done     = 1'b1;
      end
      if (w_taken) begin
        cfg_wvalid = 1'b0;
        w_done     = 1'b1;
      end
      if (ar_taken) begin
        cfg_arvalid = 1'b0;
        ar_done     = 1'b1;
      end
      cycle++;
    end
  endtask

  task automatic wait_b(input int start_count);
    int guard = 0;
    while (b_count == start_count && guard < 64) begin
      reg_tick();
      guard++;
    end
    check(b_count == start_count + 1, "write response missing");
  endtask

  task automatic wait_r(input int start_count);
    int guard = 0;
    while (r_count == start_count && guard < 64) begin
      reg_tick();
      guard++;
    end
    check(r_count == start_count + 1, "read response missing");
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF,
                           input int aw_delay = 0, input int w_delay = 0);
    int start_count;
    start_count  = b_count;
    beat_aw_addr = addr;
    beat_w_data  = data;
    beat_w_strb  = strb;
    offer(aw_delay, w_delay, -1, 1'b0);
    wait_b(start_count);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    int start_count;
    start_count  = r_count;
    beat_ar_addr = addr;
    offer(-1, -1, 0, 1'b0);
    wait_r(start_count);
    data = last_rdata;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("%s: address %02h read %08h, expected %08h", what, addr, data, value));
  endtask

  // --------------------------------------------------------------------------
  // Expected register contents
  // --------------------------------------------------------------------------

  logic [31:0] model [64];

  function automatic int index_of(input logic [7:0] addr);
    return int'(addr >> 2);
  endfunction

  function automatic logic [3:0] clamp_k(input logic [3:0] value);
    if (value < K_MIN) return K_MIN;
    if (value > K_MAX) return K_MAX;
    return value;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) result[8*lane +: 8] = data[8*lane +: 8];
    end
    return result;
  endfunction

  // Reset values of the register domain
  task automatic model_reset();
    for (int i = 0; i < 64; i++) model[i] = '0;
    model[index_of(ADDR_ID)]      = ID_VALUE;
    model[index_of(ADDR_CONTROL)] = {24'd0, K_RESET, 2'd0, QAM_RESET};
    model[index_of(ADDR_DELTA)]   = {13'd0, DELTA_RESET};
    model[index_of(ADDR_FLOOR)]   = {13'd0, FLOOR_RESET};
  endtask

  task automatic model_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    if (addr[1:0] != 2'd0) return;
    merged = merge(model[index_of(addr)], data, strb);
    case (addr)
      ADDR_CONTROL: if (strb[0]) model[index_of(addr)] = {24'd0, clamp_k(data[7:4]), 2'd0, data[1:0]};
      ADDR_DELTA:   model[index_of(addr)] = {13'd0, merged[18:0]};
      ADDR_FLOOR:   model[index_of(addr)] = {13'd0, merged[18:0]};
      default:      if (addr >= ADDR_PILOT0 && addr < ADDR_WEIGHT0_I) model[index_of(addr)] = merged;
    endcase
  endtask

  task automatic write_model(input logic [7:0] addr, input logic [31:0] data,
                             input logic [3:0] strb = 4'hF,
                             input int aw_delay = 0, input int w_delay = 0);
    write_reg(addr, data, strb, aw_delay, w_delay);
    model_write(addr, data, strb);
  endtask

  // Every register of the register domain against the model
  task automatic check_config(input string what);
    for (int i = 0; i < 64; i++) begin
      logic [7:0] addr;
      addr = 8'(4 * i);
      if (addr == ADDR_STATUS || (addr >= ADDR_ROWS_ABSORBED && addr <= ADDR_SYMBOLS)) continue;
      if (addr >= ADDR_WEIGHT0_I && addr < ADDR_WEIGHT0_I + 8'd32) continue;
      expect_reg(addr, model[i], what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Core stimulus
  // --------------------------------------------------------------------------

  bit symbols_on     = 1'b0;
  bit manual_symbols = 1'b0;

  task automatic clear_core_inputs();
    sym_valid       = 1'b0;
    sym_phase       = '0;
    aligned         = 1'b0;
    row_absorbed    = 1'b0;
    row_dropped     = 1'b0;
    solve_published = 1'b0;
    floor_hit_event = 1'b0;
    solve_busy      = 1'b0;
    symbol_sent     = 1'b0;
    weights         = '0;
  endtask

  // Symbol source, one symbol every 8 cycles
  initial begin
    int gap = 0;
    logic [PERIOD_WIDTH-1:0] phase = '0;
    forever begin
      clk_tick();
      if (manual_symbols) continue;
      if (symbols_on && gap == 0) begin
        sym_valid = 1'b1;
        sym_phase = phase;
        phase++;
        gap = SYMBOL_CYCLES - 1;
      end else begin
        sym_valid = 1'b0;
        if (gap > 0) gap--;
      end
      if (!symbols_on) phase = '0;
    end
  end

  // Returns just after the edge that takes the next opening symbol
  task automatic wait_opening();
    int start_count;
    start_count = openings;
    while (openings == start_count) @(negedge clk);
    clk_tick();
  endtask

  task automatic pulse(ref logic event_line, input int count, input int spacing);
    repeat (count) begin
      clk_tick();
      event_line = 1'b1;
      clk_tick();
      event_line = 1'b0;
      repeat (spacing) clk_tick();
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Minimum lengths of the specification: 16 clk cycles and 8 reg_clk cycles
  task automatic reset_core(input bit on_reg_edge);
    clk_tick();
    rst_n = 1'b0;
    repeat (16) clk_tick();
    if (reg_clk == on_reg_edge) clk_tick();
    rst_n = 1'b1;
    repeat (3) clk_tick();
  endtask

  task automatic reset_reg();
    reg_tick();
    reg_rst_n = 1'b0;
    repeat (8) reg_tick();
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    fork
      reset_core(1'b0);
      reset_reg();
    join
    repeat (3) reg_tick();
    model_reset();
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_reset_values();
    $display("%0t test reset values", $time);
    check_config("reset value");
    expect_reg(ADDR_STATUS, 32'd0, "reset STATUS");
    for (int i = 0; i < 4; i++) expect_reg(ADDR_ROWS_ABSORBED + 8'(4 * i), 32'd0, "reset counter");
    for (int i = 0; i < 8; i++) expect_reg(ADDR_WEIGHT0_I + 8'(4 * i), 32'd0, "reset weight");
    check(active_k == K_RESET && active_qam == QAM_RESET && active_floor == FLOOR_RESET
          && active_delta == DELTA_RESET && !tracking && !restart_row, "core reset values");
  endtask

  task automatic test_strobes();
    $display("%0t test wstrb and clamp", $time);
    write_model(ADDR_CONTROL, 32'hFFFF_FFA7, 4'b0001);
    write_model(ADDR_CONTROL, 32'h0000_0010, 4'b1110);
    check_config("CONTROL strobe");
    write_model(ADDR_CONTROL, 32'h0000_0011, 4'b0001);
    expect_reg(ADDR_CONTROL, 32'h0000_0031, "k clamped up");
    write_model(ADDR_CONTROL, 32'h0000_00F2, 4'b1111);
    expect_reg(ADDR_CONTROL, 32'h0000_00A2, "k clamped down");
    write_model(ADDR_CONTROL, 32'h0000_0073, 4'b1111);
    write_model(ADDR_DELTA, 32'hFFFF_FFFF, 4'b0010);
    write_model(ADDR_DELTA, 32'h1234_5678, 4'b0101);
    write_model(ADDR_FLOOR, 32'hABCD_EF01, 4'b1000);
    write_model(ADDR_FLOOR, 32'hABCD_EF01, 4'b0110);
    for (int word = 0; word < 4; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_model(ADDR_PILOT0 + 8'(4 * word), $urandom, 4'(1 << lane) | 4'(word));
      end
    end
    check_config("strobe writes");
    check(cfg_delta == model[index_of(ADDR_DELTA)][18:0] && cfg_floor == model[index_of(ADDR_FLOOR)][18:0],
          "configuration outputs");
    for (int word = 0; word < 4; word++) begin
      check(pilot[32*word +: 32] == model[index_of(ADDR_PILOT0) + word], "pilot output");
    end

    // Read-only, write-only and unmapped addresses
    write_model(ADDR_ID, 32'h0, 4'hF);
    write_model(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    write_model(ADDR_SOLVES, 32'hFFFF_FFFF, 4'hF);
    write_model(ADDR_WEIGHT0_I, 32'hFFFF_FFFF, 4'hF);
    write_model(8'h2C, 32'hFFFF_FFFF, 4'hF);
    write_model(8'h31, 32'hFFFF_FFFF, 4'hF);
    write_model(8'hFC, 32'hFFFF_FFFF, 4'hF);
    check_config("ignored writes");
    expect_reg(ADDR_COMMAND, 32'd0, "COMMAND reads 0");
    expect_reg(8'h31, 32'd0, "unaligned address reads 0");
    expect_reg(8'hA0, 32'd0, "unmapped address reads 0");
  endtask

  task automatic test_channel_order();
    $display("%0t test AW and W order", $time);
    for (int round = 0; round < 4; round++) begin
      write_model(ADDR_FLOOR, 32'(round + 100), 4'hF, 3, 0);
      write_model(ADDR_FLOOR, 32'(round + 200), 4'hF, 0, 3);
      write_model(ADDR_DELTA, 32'(round + 300), 4'hF, 0, 0);
      write_model(ADDR_DELTA, 32'(round + 400), 4'hF, 1, 5);
      write_model(ADDR_PILOT0, 32'(round + 500), 4'hF, 6, 1);
    end
    check_config("channel order");

    // A second address waits while the first write is open
    beat_aw_addr = ADDR_FLOOR;
    beat_w_data  = 32'h0000_0555;
    beat_w_strb  = 4'hF;
    fork
      offer(0, 4, -1, 1'b0);
      begin
        repeat (2) reg_tick();
        check(!cfg_awready, "address not taken while a write is open");
        cfg_awvalid  = 1'b1;
        cfg_awaddr   = ADDR_DELTA;
        while (!cfg_awready) reg_tick();
        @(negedge reg_clk);
        reg_tick();
        cfg_awvalid  = 1'b0;
        check(b_count == 1 + (aw_count - 2), "second address taken after the first response");
      end
    join
    beat_w_data = 32'h0000_0666;
    offer(-1, 0, -1, 1'b0);
    repeat (8) reg_tick();
    model_write(ADDR_FLOOR, 32'h0000_0555, 4'hF);
    model_write(ADDR_DELTA, 32'h0000_0666, 4'hF);
    check(b_count == aw_count && b_count == w_count, "two queued writes, two responses");
    check_config("queued address");
  endtask

  task automatic test_ready_policies();
    logic [31:0] data;
    $display("%0t test bready and rready toggled", $time);
    ready_random = 1'b1;
    for (int i = 0; i < 40; i++) begin
      logic [7:0] addr;
      addr = ADDR_PILOT0 + 8'(4 * (i % 4));
      write_model(addr, $urandom, 4'($urandom), i % 3, (i / 3) % 3);
      expect_reg(addr, model[index_of(addr)], "toggled ready");
    end
    ready_random = 1'b0;
    repeat (8) reg_tick();
    check(b_count == aw_count && b_count == w_count && r_count == ar_count, "response count");

    $display("%0t test ready held high", $time);
    for (int i = 0; i < 8; i++) begin
      read_reg(ADDR_DELTA, data);
      check(data == model[index_of(ADDR_DELTA)], "back-to-back read");
      write_model(ADDR_PILOT0 + 8'd12, 32'(i));
    end
    repeat (8) reg_tick();
    check(b_count == aw_count && r_count == ar_count, "response count, ready high");
    check_config("ready held high");
  endtask

  // A read taken in the cycle of a write's last beat returns the old value
  task automatic test_collision();
    int start_count;
    $display("%0t test read and write to one register", $time);
    write_model(ADDR_FLOOR, 32'h0000_1111);
    start_count  = b_count;
    beat_aw_addr = ADDR_FLOOR;
    beat_w_data  = 32'h0000_2222;
    beat_w_strb  = 4'hF;
    beat_ar_addr = ADDR_FLOOR;
    offer(0, 2, 2, 1'b0);
    wait_b(start_count);
    wait_r(ar_count - 1);
    check(last_rdata == 32'h0000_1111, "read in the cycle of the write returns the old value");
    model_write(ADDR_FLOOR, 32'h0000_2222, 4'hF);

    // Read taken one cycle after the last beat returns the new value
    start_count = b_count;
    beat_w_data = 32'h0000_3333;
    offer(0, 0, 1, 1'b0);
    wait_b(start_count);
    wait_r(ar_count - 1);
    check(last_rdata == 32'h0000_3333, "read one cycle after the write returns the new value");
    model_write(ADDR_FLOOR, 32'h0000_3333, 4'hF);

    // Read taken with the address beat, data beat later: old value
    start_count  = b_count;
    beat_aw_addr = ADDR_PILOT0;
    beat_ar_addr = ADDR_PILOT0;
    beat_w_data  = 32'h0000_4444;
    offer(0, 3, 0, 1'b0);
    wait_b(start_count);
    check(last_rdata == model[index_of(ADDR_PILOT0)], "read before the data beat returns the old value");
    model_write(ADDR_PILOT0, 32'h0000_4444, 4'hF);
    check_config("collision");
  endtask

  task automatic test_counters();
    logic [31:0] data;
    $display("%0t test counters and status", $time);
    fork
      pulse(row_absorbed, 5, 0);
      pulse(row_dropped, 3, 1);
      pulse(solve_published, 2, 2);
      pulse(symbol_sent, 7, 0);
    join
    repeat (2) reg_tick();
    expect_reg(ADDR_ROWS_ABSORBED, 32'd5, "ROWS_ABSORBED");
    expect_reg(ADDR_ROWS_DROPPED,  32'd3, "ROWS_DROPPED");
    expect_reg(ADDR_SOLVES,        32'd2, "SOLVES");
    expect_reg(ADDR_SYMBOLS,       32'd7, "SYMBOLS");

    aligned    = 1'b1;
    solve_busy = 1'b1;
    expect_reg(ADDR_STATUS, 32'h0000_0019, "STATUS inputs and weights valid");
    aligned    = 1'b0;
    expect_reg(ADDR_STATUS, 32'h0000_0018, "STATUS aligned low");
    solve_busy = 1'b0;

    // Weights, sign-extended
    for (int i = 0; i < 4; i++) begin
      weights[i][0] = 18'(32'h2_0000 + 32'(i));
      weights[i][1] = 18'(32'h1_FFF0 - 32'(i));
    end
    for (int i = 0; i < 4; i++) begin
      expect_reg(ADDR_WEIGHT0_I + 8'(8 * i), 32'hFFFE_0000 + 32'(i), "WEIGHT I");
      expect_reg(ADDR_WEIGHT0_I + 8'(8 * i + 4), 32'h0001_FFF0 - 32'(i), "WEIGHT Q");
    end
    read_reg(ADDR_ID, data);
  endtask

  task automatic test_commands();
    int clears;
    $display("%0t test commands", $time);
    symbols_on = 1'b1;

    // Core reset restart at the first opening
    wait_opening();
    check(restart_row && weight_clears == 1, "restart at the first opening after core reset");

    // Configuration applies at the next opening symbol
    write_model(ADDR_CONTROL, 32'h0000_0092);
    write_model(ADDR_FLOOR, 32'h0000_0040);
    check(active_k == K_RESET && active_qam == QAM_RESET, "configuration before opening");
    wait_opening();
    check(active_k == 4'd9 && active_qam == 2'd2 && active_floor == 19'h40, "configuration at opening");
    check(!restart_row, "restart row for one period");

    // Restart command acts once, at the next opening
    write_model(ADDR_DELTA, 32'h0000_0123);
    wait_opening();
    check(!restart_row && active_delta == DELTA_RESET, "delta waits for a restart");
    clears = weight_clears;
    pulse(solve_published, 1, 0);
    expect_reg(ADDR_STATUS, 32'h0000_0010, "weights valid after a publication");
    write_reg(ADDR_COMMAND, 32'h0000_0001);
    repeat (40) clk_tick();
    expect_reg(ADDR_STATUS, 32'h0000_0010, "weights valid until the restart");
    check(weight_clears == clears && !restart_row, "restart waits for the opening");
    wait_opening();
    check(restart_row && active_delta == 19'h123, "restart at opening");
    check(weight_clears == clears + 1, "one weight clear per restart");
    expect_reg(ADDR_STATUS, 32'h0000_0000, "weights valid cleared by the restart");
    wait_opening();
    check(!restart_row && weight_clears == clears + 1, "restart acts once");

    // Strobe whose first core cycle meets an opening acts there, once
    manual_symbols = 1'b1;
    clears = weight_clears;
    fork
      write_reg(ADDR_COMMAND, 32'h0000_0001);
      begin
        @(posedge cmd_strobe[CMD_RESTART]);
        #0.2;
        sym_valid = 1'b1;
        sym_phase = '0;
        clk_tick();
        sym_valid = 1'b0;
      end
    join
    check(restart_row && weight_clears == clears + 1, "restart in the strobe's first cycle");
    repeat (20) clk_tick();
    sym_valid = 1'b1;
    clk_tick();
    sym_valid = 1'b0;
    clk_tick();
    check(!restart_row && weight_clears == clears + 1, "strobe of two core cycles acts once");
    manual_symbols = 1'b0;

    // Command without byte 0 has no effect
    write_reg(ADDR_COMMAND, 32'h0000_0001, 4'b1110);
    wait_opening();
    check(!restart_row, "command without byte 0");

    // Tracking and return to acquisition
    write_reg(ADDR_COMMAND, 32'h0000_0004);
    check(!tracking, "tracking waits for the opening");
    wait_opening();
    check(tracking, "tracking at opening");
    expect_reg(ADDR_STATUS, 32'h0000_0002, "STATUS tracking");
    wait_opening();
    check(tracking, "tracking held");
    write_reg(ADDR_COMMAND, 32'h0000_000C);
    wait_opening();
    check(!tracking, "acquisition wins over tracking");
    write_reg(ADDR_COMMAND, 32'h0000_0004);
    write_reg(ADDR_COMMAND, 32'h0000_0001);
    wait_opening();
    check(!tracking && restart_row, "restart returns to acquisition");
    write_reg(ADDR_COMMAND, 32'h0000_0008);
    write_reg(ADDR_COMMAND, 32'h0000_0004);
    wait_opening();
    check(tracking, "later request wins");

    // Sticky floor flag
    pulse(floor_hit_event, 1, 0);
    expect_reg(ADDR_STATUS, 32'h0000_0006, "FLOOR_HIT set");
    pulse(floor_hit_event, 1, 0);
    repeat (40) clk_tick();
    expect_reg(ADDR_STATUS, 32'h0000_0006, "FLOOR_HIT sticky");
    write_reg(ADDR_COMMAND, 32'h0000_0002);
    expect_reg(ADDR_STATUS, 32'h0000_0002, "FLOOR_HIT cleared");

    // Set and clear in the same core cycle: the set wins
    fork
      write_reg(ADDR_COMMAND, 32'h0000_0002);
      begin
        @(posedge cmd_strobe[CMD_CLEAR_FLOOR]);
        #0.2;
        floor_hit_event = 1'b1;
        clk_tick();
        floor_hit_event = 1'b0;
      end
    join
    expect_reg(ADDR_STATUS, 32'h0000_0006, "FLOOR_HIT set wins over clear");
    write_reg(ADDR_COMMAND, 32'h0000_0002);
    expect_reg(ADDR_STATUS, 32'h0000_0002, "FLOOR_HIT cleared again");
    write_reg(ADDR_COMMAND, 32'h0000_0008);
    wait_opening();
    check(!tracking, "return to acquisition");
    symbols_on = 1'b0;
  endtask

  // Register reset alone in each cycle of a write and a read
  task automatic test_register_reset();
    logic [31:0] counter_value;
    logic [31:0] data;
    $display("%0t test register reset alone", $time);
    pulse(row_absorbed, 3, 0);
    read_reg(ADDR_ROWS_ABSORBED, counter_value);
    for (int offset = 0; offset < 10; offset++) begin
      write_model(ADDR_CONTROL, 32'h0000_0083);
      write_model(ADDR_PILOT0, 32'h5555_5555);
      beat_aw_addr = ADDR_DELTA;
      beat_w_data  = 32'h0000_0777;
      beat_w_strb  = 4'hF;
      beat_ar_addr = ADDR_DELTA;
      fork
        offer(2, 0, 1, 1'b1);
        begin
          repeat (offset) reg_tick();
          reg_rst_n = 1'b0;
          repeat (8) reg_tick();
          reg_rst_n = 1'b1;
        end
      join

      // Access in the first cycle after the reset
      @(negedge reg_rst);
      #0.1;
      check(cfg_awready && cfg_wready && cfg_arready && !cfg_bvalid && !cfg_rvalid,
            "idle and ready in the first cycle after register reset");
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      model_reset();
      cfg_arvalid = 1'b1;
      cfg_araddr  = ADDR_CONTROL;
      @(negedge reg_clk);
      check(cfg_arready, "read taken in the first cycle after register reset");
      reg_tick();
      cfg_arvalid = 1'b0;
      wait_r(0);
      check(last_rdata == model[index_of(ADDR_CONTROL)], "CONTROL after register reset");
      check(cfg_k == K_RESET && pilot == '0 && cfg_delta == DELTA_RESET,
            "configuration outputs after register reset");
      expect_reg(ADDR_ROWS_ABSORBED, counter_value, "core counter kept over register reset");
      write_model(ADDR_DELTA, 32'h0000_0999);
      expect_reg(ADDR_DELTA, 32'h0000_0999, "write after register reset");
      repeat (4) reg_tick();
      check(b_count == aw_count && r_count == ar_count, "no response left over from before the reset");
    end
    check_config("after register resets");

    // A command acts exactly when its response is delivered
    symbols_on = 1'b1;
    for (int offset = 0; offset < 3; offset++) begin
      int start_count;
      bit responded;
      wait_opening();
      reg_tick();
      start_count  = b_count;
      beat_aw_addr = ADDR_COMMAND;
      beat_w_data  = 32'h0000_0001;
      beat_w_strb  = 4'hF;
      fork
        offer(0, 0, -1, 1'b1);
        begin
          repeat (offset) reg_tick();
          reg_rst_n = 1'b0;
          repeat (8) reg_tick();
          reg_rst_n = 1'b1;
        end
      join
      repeat (4) reg_tick();
      responded = (b_count != start_count);
      wait_opening();
      check(restart_row == responded, "command acts exactly when its response is delivered");
      check(responded == (offset > 0), $sformatf("register reset %0d cycles after the beats cuts the response", offset));
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end
    symbols_on = 1'b0;
    model_reset();
  endtask

  // Core reset alone during accesses and commands, released on both parities
  task automatic test_core_reset();
    logic [31:0] data;
    int          clears;
    $display("%0t test core reset alone", $time);
    write_model(ADDR_CONTROL, 32'h0000_0051);
    write_model(ADDR_PILOT0 + 8'd4, 32'hA5A5_0F0F);
    pulse(row_absorbed, 4, 0);
    for (int parity = 0; parity < 2; parity++) begin
      fork
        reset_core(parity[0]);
        begin
          @(negedge rst_n);
          repeat (4) clk_tick();
          read_reg(ADDR_ROWS_ABSORBED, data);
          check(data == 32'd0, "counter reads 0 in core reset");
          write_reg(ADDR_COMMAND, 32'h0000_0004);
        end
      join
      check_config("register domain kept over core reset");
      check(rows_absorbed_count == 0 && !tracking, "core state cleared by core reset");

      fork
        pulse(row_absorbed, 9, 0);
        pulse(row_dropped, 4, 2);
      join
      expect_reg(ADDR_ROWS_ABSORBED, 32'd9, "ROWS_ABSORBED after core reset");
      expect_reg(ADDR_ROWS_DROPPED,  32'd4, "ROWS_DROPPED after core reset");
      clears = weight_clears;
      symbols_on = 1'b1;
      wait_opening();
      check(restart_row && weight_clears == clears + 1, "restart at first opening after core reset");
      check(active_k == 4'd5 && active_qam == 2'd1 && !tracking, "configuration taken after core reset");
      symbols_on = 1'b0;
      repeat (16) clk_tick();
    end

    // Counter read with the core reset in each cycle around it: 0 exactly
    // when the internal reset is high in the core cycle before the capture
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] previous;
      bit          masked;
      pulse(row_absorbed, 2, 0);
      read_reg(ADDR_ROWS_ABSORBED, previous);
      reg_tick();
      beat_ar_addr = ADDR_ROWS_ABSORBED;
      fork
        offer(-1, -1, 0, 1'b0);
        begin
          repeat (offset) clk_tick();
          rst_n = 1'b0;
          repeat (16) clk_tick();
          rst_n = 1'b1;
        end
        begin
          do @(negedge reg_clk); while (!(cfg_arvalid && cfg_arready));
          #2.5;
          masked = rst;
        end
      join
      wait_r(ar_count - 1);
      check(previous != 0, "counter set before the read");
      check(last_rdata == (masked ? 32'd0 : previous),
            $sformatf("read %0d clk cycles into a core reset returned %0d", offset, last_rdata));
      repeat (8) clk_tick();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    clear_core_inputs();
    reset_both();

    test_reset_values();
    test_strobes();
    test_channel_order();
    test_ready_policies();
    test_collision();
    test_counters();
    reset_both();
    test_commands();
    test_register_reset();
    test_core_reset();

    repeat (8) reg_tick();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
