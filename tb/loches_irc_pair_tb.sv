// ============================================================================
// loches_irc_pair_tb.sv
// Self-checking testbench of two abutted instances
// ============================================================================

module loches_irc_pair_tb;

  import irc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs are driven and outputs read at the falling edge of clk, as in the
  // block testbench. A reg_clk rising edge is a clk rising edge with an even
  // number.
  logic clk;
  logic reg_clk;
  real  period_ns;
  int   edge_count;

  initial begin
    clk        = 1'b0;
    reg_clk    = 1'b0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      edge_count = edge_count + 1;
      clk        = 1'b1;
      reg_clk    = (edge_count % 2 == 0);
      #(period_ns * 0.5 * 1ns);
      clk        = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic        pt_in_valid;
  logic [95:0] pt_in_data;
  logic        pt_out_valid;
  logic [95:0] pt_out_data;

  // per instance, per branch
  logic        br_tvalid   [2][2];
  logic        br_tready   [2][2];
  logic [23:0] br_tdata    [2][2];
  logic        br_tuser    [2][2];
  logic        sym_tvalid  [2];
  logic        sym_tready  [2];
  logic [31:0] sym_tdata   [2];
  logic        cfg_awvalid [2];
  logic        cfg_awready [2];
  logic [7:0]  cfg_awaddr  [2];
  logic        cfg_wvalid  [2];
  logic        cfg_wready  [2];
  logic [31:0] cfg_wdata   [2];
  logic [3:0]  cfg_wstrb   [2];
  logic        cfg_bvalid  [2];
  logic        cfg_bready  [2];
  logic [1:0]  cfg_bresp   [2];
  logic        cfg_arvalid [2];
  logic        cfg_arready [2];
  logic [7:0]  cfg_araddr  [2];
  logic        cfg_rvalid  [2];
  logic        cfg_rready  [2];
  logic [31:0] cfg_rdata   [2];
  logic [1:0]  cfg_rresp   [2];
  logic [7:0]  scan_in     [2];
  logic [7:0]  scan_out    [2];

  loches_irc_pair dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .c0_br0_tvalid  (br_tvalid[0][0]),
    .c0_br0_tready  (br_tready[0][0]),
    .c0_br0_tdata   (br_tdata[0][0]),
    .c0_br0_tuser   (br_tuser[0][0]),
    .c0_br1_tvalid  (br_tvalid[0][1]),
    .c0_br1_tready  (br_tready[0][1]),
    .c0_br1_tdata   (br_tdata[0][1]),
    .c0_br1_tuser   (br_tuser[0][1]),
    .c0_sym_tvalid  (sym_tvalid[0]),
    .c0_sym_tready  (sym_tready[0]),
    .c0_sym_tdata   (sym_tdata[0]),
    .c0_cfg_awvalid (cfg_awvalid[0]),
    .c0_cfg_awready (cfg_awready[0]),
    .c0_cfg_awaddr  (cfg_awaddr[0]),
    .c0_cfg_wvalid  (cfg_wvalid[0]),
    .c0_cfg_wready  (cfg_wready[0]),
    .c0_cfg_wdata   (cfg_wdata[0]),
    .c0_cfg_wstrb   (cfg_wstrb[0]),
    .c0_cfg_bvalid  (cfg_bvalid[0]),
    .c0_cfg_bready  (cfg_bready[0]),
    .c0_cfg_bresp   (cfg_bresp[0]),
    .c0_cfg_arvalid (cfg_arvalid[0]),
    .c0_cfg_arready (cfg_arready[0]),
    .c0_cfg_araddr  (cfg_araddr[0]),
    .c0_cfg_rvalid  (cfg_rvalid[0]),
    .c0_cfg_rready  (cfg_rready[0]),
    .c0_cfg_rdata   (cfg_rdata[0]),
    .c0_cfg_rresp   (cfg_rresp[0]),
    .c0_scan_in     (scan_in[0]),
    .c0_scan_out    (scan_out[0]),
    .c1_br0_tvalid  (br_tvalid[1][0]),
    .c1_br0_tready  (br_tready[1][0]),
    .c1_br0_tdata   (br_tdata[1][0]),
    .c1_br0_tuser   (br_tuser[1][0]),
    .c1_br1_tvalid  (br_tvalid[1][1]),
    .c1_br1_tready  (br_tready[1][1]),
    .c1_br1_tdata   (br_tdata[1][1]),
    .c1_br1_tuser   (br_tuser[1][1]),
    .c1_sym_tvalid  (sym_tvalid[1]),
    .c1_sym_tready  (sym_tready[1]),
    .c1_sym_tdata   (sym_tdata[1]),
    .c1_cfg_awvalid (cfg_awvalid[1]),
    .c1_cfg_awready (cfg_awready[1]),
    .c1_cfg_awaddr  (cfg_awaddr[1]),
    .c1_cfg_wvalid  (cfg_wvalid[1]),
    .c1_cfg_wready  (cfg_wready[1]),
    .c1_cfg_wdata   (cfg_wdata[1]),
    .c1_cfg_wstrb   (cfg_wstrb[1]),
    .c1_cfg_bvalid  (cfg_bvalid[1]),
    .c1_cfg_bready  (cfg_bready[1]),
    .c1_cfg_bresp   (cfg_bresp[1]),
    .c1_cfg_arvalid (cfg_arvalid[1]),
    .c1_cfg_arready (cfg_arready[1]),
    .c1_cfg_araddr  (cfg_araddr[1]),
    .c1_cfg_rvalid  (cfg_rvalid[1]),
    .c1_cfg_rready  (cfg_rready[1]),
    .c1_cfg_rdata   (cfg_rdata[1]),
    .c1_cfg_rresp   (cfg_rresp[1]),
    .c1_scan_in     (scan_in[1]),
    .c1_scan_out    (scan_out[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  // ==========================================================================
  // Failure and waiting
  // ==========================================================================

  string test_name;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (clk edge %0d)", test_name, message, edge_count);
    $finish;
  endtask

  task automatic ticks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_tick();
    do begin
      @(negedge clk);
    end while (edge_count % 2 == 0);
  endtask

  task automatic reg_align();
    if (edge_count % 2 == 0) begin
      reg_tick();
    end
  endtask

  // ==========================================================================
  // Case files, one table slice per instance
  // ==========================================================================

  string       case_root;
  string       case_name         [2];
  logic [24:0] case_br0          [2 * MAX_SAMPLES];
  logic [24:0] case_br1          [2 * MAX_SAMPLES];
  logic [31:0] case_sym          [2 * MAX_SYMBOLS];
  logic [31:0] case_error        [2 * MAX_SYMBOLS];
  logic [31:0] case_weight       [2 * MAX_WEIGHTS];
  logic [55:0] case_cmd          [2 * MAX_COMMANDS];
  logic [31:0] case_meta         [16];
  int          case_samples      [2];
  int          case_symbols      [2];
  int          case_publications [2];
  int          case_rows         [2];
  int          case_floor_hit    [2];
  int          cmd_count         [2];
  int          cmd_first_timed   [2];

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s is missing", path));
    end
    $fclose(descriptor);
  endtask

  // Lines other than comments and blank lines
  function automatic int count_words(input string path);
    int    descriptor;
    int    count;
    string line;
    count      = 0;
    descriptor = $fopen(path, "r");
    while (descriptor != 0 && $fgets(line, descriptor) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    if (descriptor != 0) begin
      $fclose(descriptor);
    end
    return count;
  endfunction

  task automatic load_case(input int instance_index, input string name);
    string folder;
    int    base;
    folder                    = {case_root, "/", name};
    case_name[instance_index] = name;
    require_file({folder, "/br0.mem"});
    require_file({folder, "/br1.mem"});
    require_file({folder, "/sym.mem"});
    require_file({folder, "/weights.mem"});
    require_file({folder, "/cmd.mem"});
    require_file({folder, "/meta.mem"});
    require_file({folder, "/error.mem"});
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      case_cmd[instance_index * MAX_COMMANDS + index] = {56{1'b1}};
    end
    for (int index = 0; index < 8; index++) begin
      case_meta[8 * instance_index + index] = 32'hxxxx_xxxx;
    end
    $readmemh({folder, "/meta.mem"}, case_meta, 8 * instance_index);
    if ($isunknown({case_meta[8 * instance_index], case_meta[8 * instance_index + 4]})) begin
      fail($sformatf("%s/meta.mem holds fewer than five words", folder));
    end
    case_samples[instance_index]      = case_meta[8 * instance_index];
    case_symbols[instance_index]      = case_meta[8 * instance_index + 1];
    case_publications[instance_index] = case_meta[8 * instance_index + 2];
    case_rows[instance_index]         = case_meta[8 * instance_index + 3];
    case_floor_hit[instance_index]    = case_meta[8 * instance_index + 4];
    if (case_samples[instance_index] > MAX_SAMPLES || case_symbols[instance_index] > MAX_SYMBOLS
        || 8 * case_publications[instance_index] > MAX_WEIGHTS) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
    end
    $readmemh({folder, "/br0.mem"}, case_br0, instance_index * MAX_SAMPLES);
    $readmemh({folder, "/br1.mem"}, case_br1, instance_index * MAX_SAMPLES);
    $readmemh({folder, "/sym.mem"}, case_sym, instance_index * MAX_SYMBOLS);
    $readmemh({folder, "/error.mem"}, case_error, instance_index * MAX_SYMBOLS);
    if (count_words({folder, "/error.mem"}) != case_symbols[instance_index]) begin
      fail($sformatf("case %s: error.mem holds %0d words for %0d symbols", name, count_words({folder, "/error.mem"}),
                     case_symbols[instance_index]));
    end
    if (case_publications[instance_index] > 0) begin
      $readmemh({folder, "/weights.mem"}, case_weight, instance_index * MAX_WEIGHTS);
    end
    $readmemh({folder, "/cmd.mem"}, case_cmd, instance_index * MAX_COMMANDS);
    base                            = instance_index * MAX_COMMANDS;
    cmd_count[instance_index]       = 0;
    cmd_first_timed[instance_index] = 0;
    while (cmd_count[instance_index] < MAX_COMMANDS && case_cmd[base + cmd_count[instance_index]] !== {56{1'b1}}) begin
      if (case_cmd[base + cmd_count[instance_index]][55:40] == NO_SYMBOL[15:0]) begin
        cmd_first_timed[instance_index] = cmd_count[instance_index] + 1;
      end
      cmd_count[instance_index]++;
    end
    base = instance_index * MAX_SAMPLES;
    if ($isunknown(case_br0[base + case_samples[instance_index] - 1])
        || $isunknown(case_sym[instance_index * MAX_SYMBOLS + case_symbols[instance_index] - 1])) begin
      fail($sformatf("case %s has fewer lines than its meta.mem states", name));
    end
    $display("instance %0d, case %s: %0d symbols, %0d publications", instance_index, name,
             case_symbols[instance_index], case_publications[instance_index]);
  endtask

  // ==========================================================================
  // Pass-through across both instances
  // ==========================================================================

  // The input changes at random every cycle, so only a latency of exactly
  // two cycles matches.
  initial begin : passthrough
    logic        sent_valid [2];
    logic [95:0] sent_data  [2];
    int          sent;
    sent        = 0;
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    forever begin
      @(negedge clk);
      if (sent >= 2) begin
        if (pt_out_valid !== sent_valid[1] || pt_out_data !== sent_data[1]) begin
          fail($sformatf("pass-through across the pair: expected valid %b data %h, got valid %b data %h",
                         sent_valid[1], sent_data[1], pt_out_valid, pt_out_data));
        end
      end
      pt_in_valid   = 1'($urandom_range(0, 1));
      pt_in_data    = {$urandom, $urandom, $urandom};
      sent_valid[1] = sent_valid[0];
      sent_data[1]  = sent_data[0];
      sent_valid[0] = pt_in_valid;
      sent_data[0]  = pt_in_data;
      sent++;
    end
  end

  // ==========================================================================
  // Branch streams and symbol checks
  // ==========================================================================

  bit stream_on     [2];
  int stream_lag    [2];
  int stream_pos    [2][2];
  int stream_sent   [2][2];
  int slot_count    [2];
  int slot_timer    [2];
  int sym_count     [2];
  int sym_first     [2];
  int sym_last      [2];
  int ready_random  [2];
  bit branch_fire   [2][2];
  int sample_edge   [2][2][MAX_SAMPLES];

  // Instance i sends branch b's sample k in slot k, and lag[i] extra fillers
  // ahead of branch 1, so its marker is that many samples late.
  initial begin : branch_driver
    int   position;
    int   pre;
    logic [24:0] word;
    for (int unit = 0; unit < 2; unit++) begin
      stream_on[unit] = 1'b0;
      for (int branch = 0; branch < 2; branch++) begin
        br_tvalid[unit][branch]   = 1'b0;
        br_tuser[unit][branch]    = 1'b0;
        br_tdata[unit][branch]    = '0;
        branch_fire[unit][branch] = 1'b0;
        stream_pos[unit][branch]  = 0;
        stream_sent[unit][branch] = 0;
      end
      slot_count[unit] = 0;
      slot_timer[unit] = 0;
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < MAX_SAMPLES; index++) begin
          sample_edge[unit][branch][index] = -1;
        end
      end
    end
    forever begin
      @(negedge clk);
      for (int unit = 0; unit < 2; unit++) begin
        if (stream_on[unit]) begin
          slot_timer[unit]++;
          if (slot_timer[unit] == 4) begin
            slot_timer[unit] = 0;
            slot_count[unit]++;
          end
        end
        for (int branch = 0; branch < 2; branch++) begin
          pre = (branch == 1) ? stream_lag[unit] : 0;
          if (branch_fire[unit][branch]) begin
            if (stream_pos[unit][branch] >= pre) begin
              sample_edge[unit][branch][stream_pos[unit][branch] - pre] = edge_count;
              stream_sent[unit][branch]++;
            end
            stream_pos[unit][branch]++;
          end
          position = stream_pos[unit][branch];
          if (stream_on[unit] && position < slot_count[unit] && position < pre + case_samples[unit]) begin
            if (position < pre) begin
              word = {1'b0, 24'($urandom)};
            end else begin
              word = (branch == 0) ? case_br0[unit * MAX_SAMPLES + position - pre]
                                   : case_br1[unit * MAX_SAMPLES + position - pre];
            end
            if (!br_tvalid[unit][branch] || branch_fire[unit][branch]) begin
              br_tuser[unit][branch] = word[24];
              br_tdata[unit][branch] = word[23:0];
            end
            br_tvalid[unit][branch] = 1'b1;
          end else begin
            br_tvalid[unit][branch] = 1'b0;
            br_tuser[unit][branch]  = 1'($urandom);
            br_tdata[unit][branch]  = 24'($urandom);
          end
          branch_fire[unit][branch] = br_tvalid[unit][branch] && (br_tready[unit][branch] === 1'b1);
        end
      end
    end
  end

  // A symbol that may have waited for the spacing or for room in the output
  // FIFO is skipped. It cannot have waited when the symbol before it was taken
  // at most 7 edges after its last sample, the fourth before it at most 2, and
  // both branches delivered its first sample at least 2 edges before its last.
  localparam int SYM_LATENCY = 14;
  localparam int ENDLESS     = 1 << 30;

  int take_edge       [2][4];
  int latency_checked [2];
  int offer_edge      [2][MAX_SYMBOLS];

  function automatic int later_edge(int unit, int sample);
    if (sample_edge[unit][0][sample] > sample_edge[unit][1][sample]) begin
      return sample_edge[unit][0][sample];
    end
    return sample_edge[unit][1][sample];
  endfunction

  task automatic check_latency(input int unit, input int symbol);
    int first;
    int last;
    if (sample_edge[unit][0][2 * symbol + 1] < 0 || sample_edge[unit][1][2 * symbol + 1] < 0) begin
      fail($sformatf("instance %0d, case %s: symbol %0d offered before its samples were taken", unit,
                     case_name[unit], symbol));
    end

    first = later_edge(unit, 2 * symbol);
    last  = later_edge(unit, 2 * symbol + 1);
    if (take_edge[unit][0] > last + 7 || take_edge[unit][3] > last + 2 || last < first + 2) begin
      return;
    end

    if (edge_count - last != SYM_LATENCY) begin
      fail($sformatf("instance %0d, case %s: symbol %0d offered %0d cycles after its last sample at edge %0d, expected %0d",
                     unit, case_name[unit], symbol, edge_count - last, last, SYM_LATENCY));
    end
    latency_checked[unit]++;
  endtask

  initial begin : symbol_monitor
    bit          fire [2];
    bit          held [2];
    logic [31:0] seen [2];
    for (int unit = 0; unit < 2; unit++) begin
      fire[unit]            = 1'b0;
      held[unit]            = 1'b0;
      sym_count[unit]       = 0;
      sym_tready[unit]      = 1'b1;
      latency_checked[unit] = 0;
      for (int index = 0; index < 4; index++) begin
        take_edge[unit][index] = -ENDLESS;
      end
      for (int index = 0; index < MAX_SYMBOLS; index++) begin
        offer_edge[unit][index] = -1;
      end
    end
    forever begin
      @(negedge clk);
      for (int unit = 0; unit < 2; unit++) begin
        // transfer at the last edge
        if (fire[unit]) begin
          if (sym_count[unit] >= case_symbols[unit]) begin
            fail($sformatf("instance %0d: extra symbol %h", unit, seen[unit]));
          end
          if (seen[unit] !== case_sym[unit * MAX_SYMBOLS + sym_count[unit]]) begin
            fail($sformatf("instance %0d, case %s: symbol %0d expected %h, got %h", unit, case_name[unit],
                           sym_count[unit], case_sym[unit * MAX_SYMBOLS + sym_count[unit]], seen[unit]));
          end
          if (sym_count[unit] == 0) begin
            sym_first[unit] = edge_count;
          end
          sym_last[unit] = edge_count;
          sym_count[unit]++;
          for (int index = 3; index > 0; index--) begin
            take_edge[unit][index] = take_edge[unit][index - 1];
          end
          take_edge[unit][0] = edge_count;
        end

        // issue latency of a newly offered symbol
        if (sym_tvalid[unit] === 1'b1 && !held[unit] && sym_count[unit] < case_symbols[unit]) begin
          offer_edge[unit][sym_count[unit]] = edge_count;
          check_latency(unit, sym_count[unit]);
        end

        // ready
        sym_tready[unit] = (ready_random[unit] == 0) ? 1'b1 : ($urandom_range(0, 99) < ready_random[unit]);
        fire[unit]       = (sym_tvalid[unit] === 1'b1) && sym_tready[unit];
        held[unit]       = (sym_tvalid[unit] === 1'b1) && !sym_tready[unit];
        seen[unit]       = sym_tdata[unit];
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite masters
  // ==========================================================================

  task automatic master_idle(input int unit);
    cfg_awvalid[unit] = 1'b0;
    cfg_wvalid[unit]  = 1'b0;
    cfg_arvalid[unit] = 1'b0;
    cfg_bready[unit]  = 1'b1;
    cfg_rready[unit]  = 1'b1;
    cfg_awaddr[unit]  = 8'($urandom);
    cfg_araddr[unit]  = 8'($urandom);
    cfg_wdata[unit]   = $urandom;
    cfg_wstrb[unit]   = 4'($urandom);
  endtask

  task automatic reg_write(input int unit, input logic [7:0] address, input logic [31:0] data);
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    reg_align();
    cfg_awvalid[unit] = 1'b1;
    cfg_awaddr[unit]  = address;
    cfg_wvalid[unit]  = 1'b1;
    cfg_wdata[unit]   = data;
    cfg_wstrb[unit]   = 4'hF;
    while (!(address_done && data_done)) begin
      address_fire = cfg_awvalid[unit] && (cfg_awready[unit] === 1'b1);
      data_fire    = cfg_wvalid[unit] && (cfg_wready[unit] === 1'b1);
      reg_tick();
      if (address_fire) begin
        address_done      = 1'b1;
        cfg_awvalid[unit] = 1'b0;
      end
      if (data_fire) begin
        data_done        = 1'b1;
        cfg_wvalid[unit] = 1'b0;
      end
      if (++waited > 40) begin
        fail($sformatf("instance %0d: write to %h not taken", unit, address));
      end
    end
    waited = 0;
    do begin
      response_fire = (cfg_bvalid[unit] === 1'b1);
      if (response_fire && cfg_bresp[unit] !== 2'b00) begin
        fail($sformatf("instance %0d: write to %h answered %b", unit, address, cfg_bresp[unit]));
      end
      reg_tick();
      if (++waited > 40) begin
        fail($sformatf("instance %0d: no write response for %h", unit, address));
      end
    end while (!response_fire);
    master_idle(unit);
  endtask

  int          read_accept_edge [2];
  logic [31:0] version_expected;

  task automatic reg_read(input int unit, input logic [7:0] address, output logic [31:0] data);
    bit address_fire;
    bit response_fire;
    int waited;
    waited = 0;
    reg_align();
    cfg_arvalid[unit] = 1'b1;
    cfg_araddr[unit]  = address;
    do begin
      address_fire = (cfg_arready[unit] === 1'b1);
      reg_tick();
      if (++waited > 40) begin
        fail($sformatf("instance %0d: read of %h not taken", unit, address));
      end
    end while (!address_fire);
    read_accept_edge[unit] = edge_count - 1;
    cfg_arvalid[unit]      = 1'b0;
    waited                 = 0;
    do begin
      response_fire = (cfg_rvalid[unit] === 1'b1);
      data          = cfg_rdata[unit];
      if (response_fire && cfg_rresp[unit] !== 2'b00) begin
        fail($sformatf("instance %0d: read of %h answered %b", unit, address, cfg_rresp[unit]));
      end
      reg_tick();
      if (++waited > 40) begin
        fail($sformatf("instance %0d: no read response for %h", unit, address));
      end
    end while (!response_fire);
    master_idle(unit);
  endtask

  task automatic reg_check(input int unit, input logic [7:0] address, input logic [31:0] expected,
                           input string what);
    logic [31:0] value;
    reg_read(unit, address, value);
    if (value !== expected) begin
      fail($sformatf("instance %0d, case %s: %s, register %h expected %h, got %h", unit, case_name[unit], what, address,
                     expected, value));
    end
  endtask

  // ==========================================================================
  // Error power
  // ==========================================================================

  // Line n of error.mem is the value from symbol n's update edge on, which
  // lies between ERROR_LATENCY edges after its last sample and
  // ERROR_AFTER_OFFER edges after it is first offered. A read whose data
  // register loads at edge L returns the value of the last symbol updated
  // before L, or where the update edge is L itself, the value before or after.
  int error_known    [2];
  int error_possible [2];
  int error_reads    [2];
  int error_held     [2];
  bit error_seen     [2][MAX_SYMBOLS];

  function automatic logic [31:0] error_after(int unit, int symbol);
    return (symbol < 0) ? 32'd0 : case_error[unit * MAX_SYMBOLS + symbol];
  endfunction

  function automatic int next_change(int unit, int symbol);
    int next;
    next = symbol + 1;
    while (next < case_symbols[unit] && error_after(unit, next) === error_after(unit, next - 1)) begin
      next++;
    end
    return next;
  endfunction

  function automatic bit last_sample_taken(int unit, int symbol);
    return sample_edge[unit][0][2 * symbol + 1] >= 0 && sample_edge[unit][1][2 * symbol + 1] >= 0;
  endfunction

  task automatic error_read(input int unit, input string what);
    logic [31:0] value;
    int          load_edge;
    int          first;
    int          last;
    bit          matched;
    reg_read(unit, ADDR_ERROR_POWER, value);
    load_edge = read_accept_edge[unit] + 2;
    while (error_known[unit] + 1 < case_symbols[unit] && offer_edge[unit][error_known[unit] + 1] >= 0
           && offer_edge[unit][error_known[unit] + 1] + ERROR_AFTER_OFFER < load_edge) begin
      error_known[unit]++;
    end
    while (error_possible[unit] + 1 < case_symbols[unit] && last_sample_taken(unit, error_possible[unit] + 1)
           && later_edge(unit, 2 * error_possible[unit] + 3) + ERROR_LATENCY <= load_edge) begin
      error_possible[unit]++;
    end
    first   = (error_known[unit] < error_possible[unit]) ? error_known[unit] : error_possible[unit];
    last    = (error_known[unit] < error_possible[unit]) ? error_possible[unit] : error_known[unit];
    matched = 1'b0;
    for (int symbol = first; symbol <= last; symbol++) begin
      if (value === error_after(unit, symbol)) begin
        matched = 1'b1;
        if (symbol >= 0) begin
          error_seen[unit][symbol] = 1'b1;
        end
      end
    end
    error_reads[unit]++;
    if (!matched) begin
      fail($sformatf("instance %0d, case %s, %s: ERROR_POWER %h with the data register loaded at edge %0d, expected %h, the value after symbol %0d%s",
                     unit, case_name[unit], what, value, load_edge, error_after(unit, first), first,
                     (error_after(unit, last) === error_after(unit, first)) ? ""
                         : $sformatf(", or %h after symbol %0d", error_after(unit, last), last)));
    end
  endtask

  // Every value held for ERROR_HELD symbols or more, and the last, was read
  task automatic error_coverage(input int unit);
    int start;
    int next;
    bit seen;
    start = 0;
    while (start < case_symbols[unit]) begin
      next = next_change(unit, start);
      if (next - start >= ERROR_HELD || next >= case_symbols[unit]) begin
        seen = 1'b0;
        for (int symbol = start; symbol < next; symbol++) begin
          seen |= error_seen[unit][symbol];
        end
        if (!seen) begin
          fail($sformatf("instance %0d, case %s: no read returned ERROR_POWER %h, held from symbol %0d to %0d", unit,
                         case_name[unit], error_after(unit, start), start, next - 1));
        end
        error_held[unit]++;
      end
      start = next;
    end
  endtask

  // ==========================================================================
  // One instance's case
  // ==========================================================================

  task automatic run_instance(input int unit);
    int          cmd_base;
    int          cmd_next;
    int          solves_seen;
    int          progress_edge;
    int          progress_count;
    bit          error_turn;
    logic [31:0] solves;
    logic [31:0] value;

    // registers to their reset values and the writes before the stream
    cmd_base = unit * MAX_COMMANDS;
    reg_check(unit, ADDR_ID, ID_VALUE, "ID");
    reg_check(unit, ADDR_VERSION, version_expected, "VERSION");
    reg_check(unit, ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after reset");
    error_known[unit]    = -1;
    error_possible[unit] = -1;
    error_reads[unit]    = 0;
    error_held[unit]     = 0;
    error_turn           = 1'b0;
    for (int index = 0; index < MAX_SYMBOLS; index++) begin
      error_seen[unit][index] = 1'b0;
    end
    for (int index = 0; index < cmd_first_timed[unit]; index++) begin
      reg_write(unit, case_cmd[cmd_base + index][39:32], case_cmd[cmd_base + index][31:0]);
    end
    stream_on[unit] = 1'b1;

    // timed writes and publications
    cmd_next       = cmd_first_timed[unit];
    solves_seen    = 0;
    progress_edge  = edge_count;
    progress_count = 0;
    while (sym_count[unit] < case_symbols[unit]) begin
      if (cmd_next < cmd_count[unit]
          && stream_sent[unit][0] >= 2 * case_cmd[cmd_base + cmd_next][55:40] + 1) begin
        reg_write(unit, case_cmd[cmd_base + cmd_next][39:32], case_cmd[cmd_base + cmd_next][31:0]);
        cmd_next++;
      end else if (error_turn) begin
        error_turn = 1'b0;
        error_read(unit, "during the case");
      end else begin
        error_turn = 1'b1;
        reg_read(unit, ADDR_SOLVES, solves);
        if (solves != solves_seen) begin
          if (solves != solves_seen + 1 || solves_seen >= case_publications[unit]) begin
            fail($sformatf("instance %0d: SOLVES %0d after %0d publications", unit, solves, solves_seen));
          end
          for (int index = 0; index < 8; index++) begin
            reg_check(unit, 8'(ADDR_WEIGHT0_I + 4 * index), case_weight[unit * MAX_WEIGHTS + 8 * solves_seen + index],
                      $sformatf("publication %0d, weight register %0d", solves_seen, index));
          end
          solves_seen++;
        end
      end
      if (sym_count[unit] != progress_count) begin
        progress_count = sym_count[unit];
        progress_edge  = edge_count;
      end else if (edge_count - progress_edge > 3000) begin
        fail($sformatf("instance %0d: output stopped after %0d symbols", unit, sym_count[unit]));
      end
    end

    // end of the case
    ticks(400);
    reg_read(unit, ADDR_SOLVES, solves);
    if (solves != case_publications[unit] || solves_seen + 1 < solves) begin
      fail($sformatf("instance %0d: SOLVES %0d, bench saw %0d, expected %0d", unit, solves, solves_seen,
                     case_publications[unit]));
    end
    reg_check(unit, ADDR_ROWS_ABSORBED, case_rows[unit], "ROWS_ABSORBED");
    reg_check(unit, ADDR_ROWS_DROPPED, 32'd0, "ROWS_DROPPED");
    reg_check(unit, ADDR_SYMBOLS, case_symbols[unit], "SYMBOLS");
    reg_check(unit, ADDR_VERSION, version_expected, "VERSION at the end of the case");
    error_read(unit, "end of the case");
    error_coverage(unit);
    reg_read(unit, ADDR_STATUS, value);
    if (value[STATUS_FLOOR_HIT] != case_floor_hit[unit][0]) begin
      fail($sformatf("instance %0d: FLOOR_HIT %b, expected %b", unit, value[STATUS_FLOOR_HIT],
                     case_floor_hit[unit][0]));
    end
    if (latency_checked[unit] == 0) begin
      fail($sformatf("instance %0d, case %s: no symbol met the conditions of the latency check", unit,
                     case_name[unit]));
    end
    $display("instance %0d, case %s: %0d symbols and %0d weight sets matched, %0d symbol latencies checked", unit,
             case_name[unit], sym_count[unit], solves_seen, latency_checked[unit]);
    $display("instance %0d, case %s: ERROR_POWER %0d reads, %0d held values read", unit, case_name[unit],
             error_reads[unit], error_held[unit]);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int max_cycles;

  initial begin : watchdog
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 200000;
    end
    wait (edge_count >= max_cycles);
    fail($sformatf("watchdog after %0d cycles", max_cycles));
  end

  // One process per instance, started together
  event units_start;
  bit   units_done [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    initial begin
      units_done[unit] = 1'b0;
      @(units_start);
      run_instance(unit);
      units_done[unit] = 1'b1;
    end
  end

  initial begin : main
    string suffix;
    string name;
    int    rotators;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    for (int unit = 0; unit < 2; unit++) begin
      scan_in[unit] = 8'd0;
      master_idle(unit);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
`ifdef IRC_ROTATORS
    rotators = `IRC_ROTATORS;
`else
    rotators = 2;
`endif
    void'($value$plusargs("rotators=%d", rotators));
    version_expected = version_value(rotators);
    suffix           = (rotators == 1) ? "_r1" : "";
    if (!$value$plusargs("case0=%s", name)) begin
      name = "workload";
    end
    load_case(0, {name, suffix});
    if (!$value$plusargs("case1=%s", name)) begin
      name = "restart";
    end
    load_case(1, {name, suffix});

    // instance 1 runs with branch 1 five samples late and random sym_tready
    stream_lag[0]   = 0;
    stream_lag[1]   = 5;
    ready_random[0] = 0;
    ready_random[1] = 60;

    ticks(16);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    ticks(4);
    -> units_start;
    wait (units_done[0] && units_done[1]);
    $display("FIGURE symbol_cycles %0.3f", real'(sym_last[0] - sym_first[0]) / real'(sym_count[0] - 1));
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
