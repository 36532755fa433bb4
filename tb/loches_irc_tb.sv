// ============================================================================
// loches_irc_tb.sv
// Self-checking top-level testbench of loches_irc
// ============================================================================

module loches_irc_tb;

  import irc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every bench process drives its inputs at the falling edge of clk and reads
  // the outputs there, because all outputs of the block change on rising edges
  // only. A rising edge of reg_clk is a rising edge of clk with an even number.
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
  logic        pt_in_valid;
  logic [95:0] pt_in_data;
  logic        pt_out_valid;
  logic [95:0] pt_out_data;
  logic        br0_tvalid;
  logic        br0_tready;
  logic [23:0] br0_tdata;
  logic        br0_tuser;
  logic        br1_tvalid;
  logic        br1_tready;
  logic [23:0] br1_tdata;
  logic        br1_tuser;
  logic        sym_tvalid;
  logic        sym_tready;
  logic [31:0] sym_tdata;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [7:0]  cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [7:0]  cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  loches_irc dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .br0_tvalid   (br0_tvalid),
    .br0_tready   (br0_tready),
    .br0_tdata    (br0_tdata),
    .br0_tuser    (br0_tuser),
    .br1_tvalid   (br1_tvalid),
    .br1_tready   (br1_tready),
    .br1_tdata    (br1_tdata),
    .br1_tuser    (br1_tuser),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (sym_tready),
    .sym_tdata    (sym_tdata),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (cfg_awready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (cfg_wready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (cfg_bready),
    .cfg_bresp    (cfg_bresp),
    .cfg_arvalid  (cfg_arvalid),
    .cfg_arready  (cfg_arready),
    .cfg_araddr   (cfg_araddr),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (cfg_rready),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failure and waiting
  // ==========================================================================

  string test_name;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (clk edge %0d)", test_name, message, edge_count);
    $finish;
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic ticks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at a falling edge whose next rising edge is a reg_clk edge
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
  // Case files
  // ==========================================================================

  string       case_root;
  string       case_name;
  logic [24:0] case_br0     [MAX_SAMPLES];
  logic [24:0] case_br1     [MAX_SAMPLES];
  logic [31:0] case_sym     [MAX_SYMBOLS];
  logic [31:0] case_error   [MAX_SYMBOLS];
  logic [31:0] case_weight  [MAX_WEIGHTS];
  logic [55:0] case_cmd     [MAX_COMMANDS];
  logic [31:0] case_meta    [8];
  int          case_samples;
  int          case_symbols;
  int          case_publications;
  int          case_rows;
  int          case_floor_hit;
  int          cmd_count;
  int          cmd_first_timed;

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

  task automatic load_case(input string name);
    string folder;
    folder    = {case_root, "/", name};
    case_name = name;
    require_file({folder, "/br0.mem"});
    require_file({folder, "/br1.mem"});
    require_file({folder, "/sym.mem"});
    require_file({folder, "/weights.mem"});
    require_file({folder, "/cmd.mem"});
    require_file({folder, "/meta.mem"});
    require_file({folder, "/error.mem"});
    for (int index = 0; index < 8; index++) begin
      case_meta[index] = 32'hxxxx_xxxx;
    end
    for (int index = 0; index < MAX_COMMANDS; index++) begin
      case_cmd[index] = {56{1'b1}};
    end
    $readmemh({folder, "/meta.mem"}, case_meta);
    case_samples      = case_meta[0];
    case_symbols      = case_meta[1];
    case_publications = case_meta[2];
    case_rows         = case_meta[3];
    case_floor_hit    = case_meta[4];
    if ($isunknown({case_meta[0], case_meta[1], case_meta[2], case_meta[3], case_meta[4]})) begin
      fail($sformatf("%s/meta.mem holds fewer than five words", folder));
    end
    if (case_samples > MAX_SAMPLES || case_symbols > MAX_SYMBOLS || 8 * case_publications > MAX_WEIGHTS) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
    end
    if (case_samples < 2 * case_symbols) begin
      fail($sformatf("case %s has %0d samples for %0d symbols", name, case_samples, case_symbols));
    end
    $readmemh({folder, "/br0.mem"}, case_br0);
    $readmemh({folder, "/br1.mem"}, case_br1);
    $readmemh({folder, "/sym.mem"}, case_sym);
    $readmemh({folder, "/error.mem"}, case_error);
    if (case_publications > 0) begin
      $readmemh({folder, "/weights.mem"}, case_weight);
    end
    $readmemh({folder, "/cmd.mem"}, case_cmd);
    cmd_count       = 0;
    cmd_first_timed = 0;
    while (cmd_count < MAX_COMMANDS && case_cmd[cmd_count] !== {56{1'b1}}) begin
      if (case_cmd[cmd_count][55:40] == NO_SYMBOL[15:0]) begin
        cmd_first_timed = cmd_count + 1;
      end
      cmd_count++;
    end
    if (case_br0[0][24] !== 1'b1 || case_br1[0][24] !== 1'b1) begin
      fail($sformatf("case %s does not start with a frame marker on both branches", name));
    end
    if ($isunknown(case_br0[case_samples - 1]) || $isunknown(case_br1[case_samples - 1])
        || $isunknown(case_sym[case_symbols - 1])) begin
      fail($sformatf("case %s has fewer lines than its meta.mem states", name));
    end
    if (count_words({folder, "/error.mem"}) != case_symbols) begin
      fail($sformatf("case %s: error.mem holds %0d words for %0d symbols", name, count_words({folder, "/error.mem"}),
                     case_symbols));
    end
    $display("case %s: %0d samples, %0d symbols, %0d publications, %0d rows, FLOOR_HIT %0d, %0d writes",
             name, case_samples, case_symbols, case_publications, case_rows, case_floor_hit, cmd_count);
  endtask

  // ==========================================================================
  // Reset state as the block sees it
  // ==========================================================================

  // The synchronized reset is high after the second rising edge that sees its
  // port low, and low again after the second edge that sees it high. The
  // handshake outputs must be low in between.
  bit armed;
  int core_low_run;
  int core_high_run;
  int core_last_low_run;
  int reg_low_run;
  int reg_high_run;
  int reg_last_low_run;
  int core_release_edge;
  int reg_release_edge;
  int core_assert_edge;
  int reg_assert_edge;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (core_high_run == 0) begin
        core_last_low_run = core_low_run;
        core_release_edge = edge_count;
      end
      core_high_run = core_high_run + 1;
      core_low_run  = 0;
    end else begin
      if (core_low_run == 0) begin
        core_assert_edge = edge_count;
      end
      core_low_run  = core_low_run + 1;
      core_high_run = 0;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      if (reg_high_run == 0) begin
        reg_last_low_run = reg_low_run;
        reg_release_edge = edge_count;
      end
      reg_high_run = reg_high_run + 1;
      reg_low_run  = 0;
    end else begin
      if (reg_low_run == 0) begin
        reg_assert_edge = edge_count;
      end
      reg_low_run  = reg_low_run + 1;
      reg_high_run = 0;
    end
  end

  function automatic bit core_in_reset();
    return core_low_run >= 2 || (core_high_run == 1 && core_last_low_run >= 2);
  endfunction

  function automatic bit reg_in_reset();
    return reg_low_run >= 2 || (reg_high_run == 1 && reg_last_low_run >= 2);
  endfunction

  // ==========================================================================
  // Output observation
  // ==========================================================================

  logic obs_awready;
  logic obs_wready;
  logic obs_arready;
  logic obs_bvalid;
  logic [1:0] obs_bresp;
  logic obs_rvalid;
  logic [31:0] obs_rdata;
  logic [1:0] obs_rresp;
  bit   outputs_known;

  initial begin : observe
    outputs_known = 1'b0;
    forever begin
      @(negedge clk);
      obs_awready = cfg_awready;
      obs_wready  = cfg_wready;
      obs_arready = cfg_arready;
      obs_bvalid  = cfg_bvalid;
      obs_bresp   = cfg_bresp;
      obs_rvalid  = cfg_rvalid;
      obs_rdata   = cfg_rdata;
      obs_rresp   = cfg_rresp;
      if (core_low_run >= 2 && reg_low_run >= 2) begin
        outputs_known = 1'b1;
      end
      if (armed && outputs_known) begin
        if ($isunknown({br0_tready, br1_tready, sym_tvalid, cfg_awready, cfg_wready, cfg_arready,
                        cfg_bvalid, cfg_rvalid, pt_out_valid})) begin
          fail("a handshake output is unknown after reset");
        end
      end
      if (armed && core_in_reset()) begin
        if (br0_tready !== 1'b0 || br1_tready !== 1'b0 || sym_tvalid !== 1'b0) begin
          fail($sformatf("core port ready while the core is in reset: br0_tready %b br1_tready %b sym_tvalid %b",
                         br0_tready, br1_tready, sym_tvalid));
        end
      end
      if (armed && reg_in_reset()) begin
        if ({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b0) begin
          fail($sformatf("register port active while it is in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
        end
      end
    end
  end

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  // Any latency other than one cycle fails at once, because the input changes
  // at random every cycle. In a netlist with scan the register takes the
  // chain while scan_en is high, so only edges that saw scan_en low are checked.
  bit scan_at_edge;

  always @(posedge clk) begin
    scan_at_edge = (scan_en !== 1'b0);
  end

  initial begin : passthrough
    logic        sent_valid;
    logic [95:0] sent_data;
    bit          sent;
    sent        = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data  = '0;
    forever begin
      @(negedge clk);
      if (sent && !scan_at_edge) begin
        if (pt_out_valid !== sent_valid || pt_out_data !== sent_data) begin
          fail($sformatf("pass-through latency: expected valid %b data %h, got valid %b data %h",
                         sent_valid, sent_data, pt_out_valid, pt_out_data));
        end
      end
      pt_in_valid = 1'($urandom_range(0, 1));
      pt_in_data  = {$urandom, $urandom, $urandom};
      sent_valid  = pt_in_valid;
      sent_data   = pt_in_data;
      sent        = 1'b1;
    end
  end

  // ==========================================================================
  // Branch streams
  // ==========================================================================

  localparam int ENDLESS = 1 << 30;

  bit          stream_request;
  int          request_pre       [2];
  int          request_stray     [2];
  int          request_samples;
  bit          request_loop;
  bit          stream_on;
  bit          stream_chaos;
  int          stream_pos        [2];
  int          stream_pre        [2];
  int          stream_stray      [2];
  int          stream_samples;
  bit          stream_loop;
  int          stream_sent       [2];
  int          stream_accepted   [2];
  int          stream_first_edge [2];
  int          stream_phase      [2];
  int          gap_mode;
  int          slot_count;
  int          slot_timer;
  int          slot_gap;
  int          slot_history      [8];
  bit          branch_fire       [2];
  logic [23:0] filler_data       [2];
  int          filler_pos        [2];
  int          sample_edge       [2][MAX_SAMPLES];

  // frame markers in place of the case's own
  bit          frame_plan_on;
  bit          frame_start       [MAX_SAMPLES];

  // stalls of one branch
  localparam int MAX_STALLS = 4;

  int          stall_count;
  int          stall_branch      [MAX_STALLS];
  int          stall_sample      [MAX_STALLS];
  int          stall_left        [MAX_STALLS];
  int          stall_lead        [MAX_STALLS];
  int          stall_full        [MAX_STALLS];

  function automatic int next_gap();
    case (gap_mode)
      0:       return 4;
      1:       return $urandom_range(1, 7);
      3:       return $urandom_range(4, 7);
      default: return 12;
    endcase
  endfunction

  task automatic drive_branch(input int branch, input logic valid, input logic user, input logic [23:0] data);
    if (branch == 0) begin
      br0_tvalid = valid;
      br0_tuser  = user;
      br0_tdata  = data;
    end else begin
      br1_tvalid = valid;
      br1_tuser  = user;
      br1_tdata  = data;
    end
  endtask

  initial begin : branch_driver
    logic [24:0] word;
    int          allowed;
    int          position;
    logic        ready;
    bit          held;
    stall_count    = 0;
    frame_plan_on  = 1'b0;
    stream_on      = 1'b0;
    stream_request = 1'b0;
    stream_chaos   = 1'b0;
    for (int branch = 0; branch < 2; branch++) begin
      drive_branch(branch, 1'b0, 1'b0, 24'd0);
      branch_fire[branch]     = 1'b0;
      stream_phase[branch]    = 0;
      stream_accepted[branch] = 0;
    end
    forever begin
      @(negedge clk);

      // transfers at the last edge
      for (int branch = 0; branch < 2; branch++) begin
        if (branch_fire[branch]) begin
          if (stream_pos[branch] >= stream_pre[branch]) begin
            sample_edge[branch][stream_pos[branch] - stream_pre[branch]] = edge_count;
            stream_sent[branch]++;
          end
          if (stream_first_edge[branch] < 0) begin
            stream_first_edge[branch] = edge_count;
          end
          stream_accepted[branch]++;
          stream_pos[branch]++;
          if (stream_loop && stream_pos[branch] >= stream_pre[branch] + stream_samples) begin
            stream_pos[branch] = stream_pre[branch];
          end
        end
      end

      // new stream
      if (stream_request) begin
        for (int branch = 0; branch < 2; branch++) begin
          stream_pre[branch]        = request_pre[branch];
          stream_stray[branch]      = request_stray[branch];
          stream_pos[branch]        = 0;
          stream_sent[branch]       = 0;
          stream_first_edge[branch] = -1;
          filler_pos[branch]        = -1;
          for (int index = 0; index < request_samples; index++) begin
            sample_edge[branch][index] = -1;
          end
        end
        stream_samples = request_samples;
        stream_loop    = request_loop;
        stream_on      = 1'b1;
        slot_count     = 1;
        slot_timer     = 0;
        slot_gap       = next_gap();
        for (int index = 0; index < 8; index++) begin
          slot_history[index] = 0;
        end
        stream_request = 1'b0;
      end

      // sample slots
      if (stream_on) begin
        slot_timer++;
        if (slot_timer >= slot_gap) begin
          slot_count++;
          slot_timer = 0;
          slot_gap   = next_gap();
        end
      end
      for (int index = 7; index > 0; index--) begin
        slot_history[index] = slot_history[index - 1];
      end
      slot_history[0] = slot_count;

      // drive
      for (int branch = 0; branch < 2; branch++) begin
        allowed  = slot_history[stream_phase[branch]];
        position = stream_pos[branch];
        ready    = (branch == 0) ? br0_tready : br1_tready;

        // A stalled branch holds tvalid low before its stall sample, which
        // it has not yet offered, while the slots run on.
        held = 1'b0;
        for (int index = 0; index < stall_count; index++) begin
          if (stream_on && !stream_loop && stall_branch[index] == branch && stall_left[index] > 0
              && position == stream_pre[branch] + stall_sample[index]) begin
            held = 1'b1;
            stall_left[index]--;
            stall_lead[index] = stream_sent[1 - branch] - stream_sent[branch];
            if (((branch == 0) ? br1_tready : br0_tready) !== 1'b1) begin
              stall_full[index]++;
            end
          end
        end

        if (stream_chaos) begin
          drive_branch(branch, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 24'($urandom));
        end else if (!held && stream_on && position < stream_pre[branch] + stream_samples && position < allowed) begin
          if (position < stream_pre[branch]) begin
            if (filler_pos[branch] != position) begin
              filler_data[branch] = 24'($urandom);
              filler_pos[branch]  = position;
            end
            drive_branch(branch, 1'b1, position == stream_stray[branch], filler_data[branch]);
          end else begin
            word = (branch == 0) ? case_br0[position - stream_pre[branch]] : case_br1[position - stream_pre[branch]];
            if (frame_plan_on) begin
              word[24] = frame_start[position - stream_pre[branch]];
            end
            drive_branch(branch, 1'b1, word[24], word[23:0]);
          end
        end else begin
          drive_branch(branch, 1'b0, 1'($urandom_range(0, 1)), 24'($urandom));
        end
        branch_fire[branch] = ((branch == 0) ? br0_tvalid : br1_tvalid) && (ready === 1'b1);
      end
    end
  end

  // Starts a stream at the next falling edge: pre[b] fillers on branch b, a
  // marker among them at stray[b], then samples case samples
  task automatic stream_begin(input int pre0, input int pre1, input int stray0, input int stray1,
                              input int samples, input bit loop);
    request_pre[0]   = pre0;
    request_pre[1]   = pre1;
    request_stray[0] = stray0;
    request_stray[1] = stray1;
    request_samples  = samples;
    request_loop     = loop;
    stream_request   = 1'b1;
    while (stream_request) begin
      tick();
    end
  endtask

  task automatic stream_stop();
    stream_begin(0, 0, -1, -1, 0, 1'b0);
  endtask

  function automatic bit stream_done();
    return !stream_request && !stream_loop
           && stream_pos[0] >= stream_pre[0] + stream_samples
           && stream_pos[1] >= stream_pre[1] + stream_samples;
  endfunction

  // ==========================================================================
  // Symbol output
  // ==========================================================================

  localparam int SYM_NONE    = 0;
  localparam int SYM_DRAIN   = 1;
  localparam int SYM_COMPARE = 2;

  int          sym_mode;
  int          sym_expected;
  int          sym_exact;
  int          sym_count;
  int          sym_first_edge;
  int          sym_last_edge;
  bit          sym_request;
  int          request_sym_mode;
  int          request_sym_expected;
  int          ready_mode;
  int          ready_percent;
  int          ready_low_left;
  int          ready_period_left;
  int          take_edge         [4];
  int          offer_edge        [MAX_SYMBOLS];
  int          taken_edge        [MAX_SYMBOLS];
  int          latency_checked;
  int          latency_gaps      [2];

  // A symbol is offered 14 edges after the branch transfer that completes it
  // unless it has to wait. It cannot wait when the symbol before it was taken
  // at most 7 edges after that transfer, the fourth before it at most 2, and
  // its first samples came at least 2 edges before.
  localparam int SYM_LATENCY = 14;

  function automatic int later_edge(int sample);
    return (sample_edge[0][sample] > sample_edge[1][sample]) ? sample_edge[0][sample] : sample_edge[1][sample];
  endfunction

  task automatic check_latency(input int symbol);
    int first;
    int last;
    int previous;
    if (sample_edge[0][2 * symbol + 1] < 0 || sample_edge[1][2 * symbol + 1] < 0) begin
      fail($sformatf("case %s: symbol %0d offered before its samples were taken", case_name, symbol));
    end

    first = later_edge(2 * symbol);
    last  = later_edge(2 * symbol + 1);
    if (take_edge[0] > last + 7 || take_edge[3] > last + 2 || last < first + 2) begin
      return;
    end

    if (edge_count - last != SYM_LATENCY) begin
      fail($sformatf("case %s: symbol %0d offered %0d cycles after its last sample at edge %0d, expected %0d",
                     case_name, symbol, edge_count - last, last, SYM_LATENCY));
    end
    latency_checked++;
    if (symbol > 0) begin
      previous = later_edge(2 * symbol - 1);
      latency_gaps[(last - previous) % 2]++;
    end
  endtask

  task automatic symbols_expect(input int mode, input int expected);
    request_sym_mode     = mode;
    request_sym_expected = expected;
    latency_checked      = 0;
    latency_gaps[0]      = 0;
    latency_gaps[1]      = 0;
    sym_request          = 1'b1;
    while (sym_request) begin
      tick();
    end
  endtask

  initial begin : symbol_monitor
    bit          fire;
    bit          held;
    logic [31:0] seen;
    fire              = 1'b0;
    held              = 1'b0;
    sym_mode          = SYM_DRAIN;
    sym_count         = 0;
    sym_request       = 1'b0;
    ready_mode        = 0;
    ready_percent     = 50;
    ready_low_left    = 0;
    ready_period_left = 0;
    sym_tready        = 1'b1;
    for (int index = 0; index < 4; index++) begin
      take_edge[index] = -ENDLESS;
    end
    forever begin
      @(negedge clk);

      // transfer at the last edge
      if (fire && armed) begin
        if (sym_mode == SYM_NONE) begin
          fail($sformatf("symbol %h delivered where no symbol may come", seen));
        end
        if (sym_mode == SYM_COMPARE) begin
          if (sym_count >= sym_expected) begin
            fail($sformatf("case %s: extra symbol %h after %0d symbols", case_name, seen, sym_expected));
          end
          if (sym_count < sym_exact && seen !== case_sym[sym_count]) begin
            fail($sformatf("case %s: symbol %0d expected %h, got %h", case_name, sym_count,
                           case_sym[sym_count], seen));
          end
          if (sym_count == 0) begin
            sym_first_edge = edge_count;
          end
          sym_last_edge         = edge_count;
          taken_edge[sym_count] = edge_count;
        end
        sym_count++;
      end

      // last four symbols taken, forgotten in a core reset
      if (core_in_reset()) begin
        for (int index = 0; index < 4; index++) begin
          take_edge[index] = -ENDLESS;
        end
      end else if (fire) begin
        for (int index = 3; index > 0; index--) begin
          take_edge[index] = take_edge[index - 1];
        end
        take_edge[0] = edge_count;
      end

      if (sym_request) begin
        sym_mode     = request_sym_mode;
        sym_expected = request_sym_expected;
        sym_count    = 0;
        sym_request  = 1'b0;
        for (int index = 0; index < sym_expected; index++) begin
          offer_edge[index] = -1;
          taken_edge[index] = -1;
        end
      end

      // a symbol offered must stay until it is taken
      if (held && armed && rst_n === 1'b1 && core_low_run == 0) begin
        if (sym_tvalid !== 1'b1 || sym_tdata !== seen) begin
          fail($sformatf("symbol %h withdrawn or changed before sym_tready: now valid %b data %h",
                         seen, sym_tvalid, sym_tdata));
        end
      end

      // issue latency of a newly offered symbol
      if (armed && sym_tvalid === 1'b1 && !held && sym_mode == SYM_COMPARE && sym_count < sym_expected) begin
        offer_edge[sym_count] = edge_count;
        check_latency(sym_count);
      end

      // ready
      if (ready_mode == 0) begin
        sym_tready = 1'b1;
      end else begin
        if (ready_period_left == 0) begin
          ready_percent     = $urandom_range(15, 95);
          ready_period_left = 400;
        end
        ready_period_left--;
        if (ready_low_left > 0) begin
          ready_low_left--;
          sym_tready = 1'b0;
        end else if ($urandom_range(0, 999) < 2) begin
          ready_low_left = $urandom_range(40, 260);
          sym_tready     = 1'b0;
        end else begin
          sym_tready = ($urandom_range(0, 99) < ready_percent);
        end
      end
      if (armed && sym_tvalid === 1'b1 && $isunknown(sym_tdata)) begin
        fail($sformatf("sym_tdata unknown while sym_tvalid: %h", sym_tdata));
      end
      fire = (sym_tvalid === 1'b1) && sym_tready;
      held = (sym_tvalid === 1'b1) && !sym_tready;
      seen = sym_tdata;
    end
  end

  // ==========================================================================
  // AXI4-Lite protocol monitor
  // ==========================================================================

  bit   write_address_pending;
  bit   write_data_pending;
  bit   read_pending;
  bit   b_held;
  bit   r_held;
  logic [31:0] r_held_data;
  int   responses_b;
  int   responses_r;
  int   version_reads;

  always @(posedge reg_clk) begin
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    if (armed && outputs_known && !reg_in_reset() && reg_rst_n === 1'b1 && reg_low_run == 0) begin
      aw_taken = cfg_awvalid && obs_awready;
      w_taken  = cfg_wvalid && obs_wready;
      ar_taken = cfg_arvalid && obs_arready;
      b_taken  = obs_bvalid && cfg_bready;
      r_taken  = obs_rvalid && cfg_rready;
      if (b_held && obs_bvalid !== 1'b1) begin
        fail("bvalid withdrawn before bready");
      end
      if (r_held && (obs_rvalid !== 1'b1 || obs_rdata !== r_held_data)) begin
        fail($sformatf("rvalid or rdata changed before rready: %b %h, was %h", obs_rvalid, obs_rdata, r_held_data));
      end
      if (obs_bvalid && (obs_awready || obs_wready)) begin
        fail("awready or wready high while bvalid is high");
      end
      if (obs_rvalid && obs_arready) begin
        fail("arready high while rvalid is high");
      end
      if (obs_bvalid && !(write_address_pending && write_data_pending)) begin
        fail("bvalid without a complete write");
      end
      if (obs_rvalid && !read_pending) begin
        fail("rvalid without a read");
      end
      if (b_taken) begin
        if (obs_bresp !== 2'b00) begin
          fail($sformatf("bresp %b", obs_bresp));
        end
        write_address_pending = 1'b0;
        write_data_pending    = 1'b0;
        responses_b++;
      end
      if (r_taken) begin
        if (obs_rresp !== 2'b00) begin
          fail($sformatf("rresp %b", obs_rresp));
        end
        read_pending = 1'b0;
        responses_r++;
      end
      if (aw_taken) begin
        if (write_address_pending) begin
          fail("second write address taken during one write");
        end
        write_address_pending = 1'b1;
      end
      if (w_taken) begin
        if (write_data_pending) begin
          fail("second write data taken during one write");
        end
        write_data_pending = 1'b1;
      end
      if (ar_taken) begin
        if (read_pending) begin
          fail("second read address taken during one read");
        end
        read_pending = 1'b1;
        version_reads += (cfg_araddr == ADDR_VERSION);
      end
      b_held      = obs_bvalid && !cfg_bready;
      r_held      = obs_rvalid && !cfg_rready;
      r_held_data = obs_rdata;
    end else begin
      write_address_pending = 1'b0;
      write_data_pending    = 1'b0;
      read_pending          = 1'b0;
      b_held                = 1'b0;
      r_held                = 1'b0;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  int  bready_mode;
  int  rready_mode;
  bit  write_accepted;
  int  write_complete_edge;
  int  read_accept_edge;

  task automatic drive_response_ready();
    cfg_bready = (bready_mode == 0) ? 1'b1 : 1'($urandom_range(0, 1));
    cfg_rready = (rready_mode == 0) ? 1'b1 : 1'($urandom_range(0, 1));
  endtask

  task automatic master_idle();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_awaddr  = 8'($urandom);
    cfg_araddr  = 8'($urandom);
    cfg_wdata   = $urandom;
    cfg_wstrb   = 4'($urandom);
  endtask

  // ok is 0 when the register reset cut the write short
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, output bit ok);
    bit         address_done;
    bit         data_done;
    bit         address_fire;
    bit         data_fire;
    bit         response_fire;
    logic [1:0] response;
    int         waited;
    ok             = 1'b0;
    address_done   = 1'b0;
    data_done      = 1'b0;
    waited         = 0;
    write_accepted = 1'b0;
    reg_align();
    if (reg_rst_n !== 1'b1) begin
      return;
    end
    if (order != ORDER_W_FIRST) begin
      cfg_awvalid = 1'b1;
      cfg_awaddr  = address;
    end
    if (order != ORDER_AW_FIRST) begin
      cfg_wvalid = 1'b1;
      cfg_wdata  = data;
      cfg_wstrb  = strobe;
    end
    drive_response_ready();
    address_fire = cfg_awvalid && (cfg_awready === 1'b1);
    data_fire    = cfg_wvalid && (cfg_wready === 1'b1);
    forever begin
      reg_tick();
      if (address_fire) begin
        address_done = 1'b1;
        cfg_awvalid  = 1'b0;
        cfg_awaddr   = 8'($urandom);
        waited       = 0;
      end
      if (data_fire) begin
        data_done  = 1'b1;
        cfg_wvalid = 1'b0;
        cfg_wdata  = $urandom;
        cfg_wstrb  = 4'($urandom);
        waited     = 0;
      end
      if (address_done && data_done) begin
        break;
      end
      if (reg_rst_n !== 1'b1) begin
        master_idle();
        return;
      end
      waited++;
      if (order == ORDER_AW_FIRST && address_done && !cfg_wvalid && waited >= gap) begin
        cfg_wvalid = 1'b1;
        cfg_wdata  = data;
        cfg_wstrb  = strobe;
      end
      if (order == ORDER_W_FIRST && data_done && !cfg_awvalid && waited >= gap) begin
        cfg_awvalid = 1'b1;
        cfg_awaddr  = address;
      end
      if (waited > 40 + gap) begin
        fail($sformatf("write to %h not taken: awvalid %b awready %b wvalid %b wready %b",
                       address, cfg_awvalid, cfg_awready, cfg_wvalid, cfg_wready));
      end
      drive_response_ready();
      address_fire = cfg_awvalid && (cfg_awready === 1'b1);
      data_fire    = cfg_wvalid && (cfg_wready === 1'b1);
    end
    write_accepted      = 1'b1;
    write_complete_edge = edge_count - 1;
    waited              = 0;
    forever begin
      if (reg_rst_n !== 1'b1) begin
        return;
      end
      drive_response_ready();
      response_fire = (cfg_bvalid === 1'b1) && cfg_bready;
      response      = cfg_bresp;
      reg_tick();
      if (response_fire) begin
        if (response !== 2'b00) begin
          fail($sformatf("write to %h answered %b", address, response));
        end
        ok = 1'b1;
        return;
      end
      waited++;
      if (waited > 40) begin
        fail($sformatf("no write response for %h", address));
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output bit ok);
    bit         address_fire;
    bit         response_fire;
    logic [1:0] response;
    int         waited;
    ok     = 1'b0;
    data   = 'x;
    waited = 0;
    reg_align();
    if (reg_rst_n !== 1'b1) begin
      return;
    end
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    drive_response_ready();
    forever begin
      address_fire = (cfg_arready === 1'b1);
      reg_tick();
      if (address_fire) begin
        break;
      end
      if (reg_rst_n !== 1'b1) begin
        master_idle();
        return;
      end
      waited++;
      if (waited > 40) begin
        fail($sformatf("read of %h not taken", address));
      end
      drive_response_ready();
    end
    read_accept_edge = edge_count - 1;
    cfg_arvalid      = 1'b0;
    cfg_araddr       = 8'($urandom);
    waited           = 0;
    forever begin
      if (reg_rst_n !== 1'b1) begin
        return;
      end
      drive_response_ready();
      response_fire = (cfg_rvalid === 1'b1) && cfg_rready;
      response      = cfg_rresp;
      data          = cfg_rdata;
      reg_tick();
      if (response_fire) begin
        if (response !== 2'b00) begin
          fail($sformatf("read of %h answered %b", address, response));
        end
        ok = 1'b1;
        return;
      end
      waited++;
      if (waited > 40) begin
        fail($sformatf("no read response for %h", address));
      end
    end
  endtask

  // AW, W and AR offered in one cycle. Gives the read data and the edges at
  // which the read address and the last write channel were taken.
  task automatic axi_write_read(input logic [7:0] write_address, input logic [31:0] data,
                                input logic [7:0] read_address, output logic [31:0] read_data,
                                output int read_edge, output int write_edge);
    bit         address_done;
    bit         data_done;
    bit         read_done;
    bit         write_response_done;
    bit         read_response_done;
    bit         address_fire;
    bit         data_fire;
    bit         read_fire;
    bit         write_response_fire;
    bit         read_response_fire;
    logic [31:0] data_seen;
    int         waited;
    address_done        = 1'b0;
    data_done           = 1'b0;
    read_done           = 1'b0;
    write_response_done = 1'b0;
    read_response_done  = 1'b0;
    waited              = 0;
    read_edge           = -1;
    write_edge          = -1;
    reg_align();
    cfg_awvalid = 1'b1;
    cfg_awaddr  = write_address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_arvalid = 1'b1;
    cfg_araddr  = read_address;
    while (!(write_response_done && read_response_done)) begin
      drive_response_ready();
      address_fire        = cfg_awvalid && (cfg_awready === 1'b1);
      data_fire           = cfg_wvalid && (cfg_wready === 1'b1);
      read_fire           = cfg_arvalid && (cfg_arready === 1'b1);
      write_response_fire = address_done && data_done && (cfg_bvalid === 1'b1) && cfg_bready;
      read_response_fire  = read_done && (cfg_rvalid === 1'b1) && cfg_rready;
      data_seen           = cfg_rdata;
      reg_tick();
      if (address_fire) begin
        address_done = 1'b1;
        cfg_awvalid  = 1'b0;
      end
      if (data_fire) begin
        data_done  = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if ((address_fire || data_fire) && address_done && data_done) begin
        write_edge = edge_count - 1;
      end
      if (read_fire) begin
        read_done   = 1'b1;
        cfg_arvalid = 1'b0;
        read_edge   = edge_count - 1;
      end
      if (write_response_fire) begin
        write_response_done = 1'b1;
      end
      if (read_response_fire) begin
        read_data          = data_seen;
        read_response_done = 1'b1;
      end
      waited++;
      if (waited > 80) begin
        fail($sformatf("colliding write to %h and read of %h did not finish", write_address, read_address));
      end
    end
    master_idle();
  endtask

  // Three reads with cfg_arvalid held high from the first address to the
  // last and cfg_rready high, so each address is offered in the cycle after
  // the handshake before it
  task automatic axi_read_chain(input logic [7:0] address [3], output logic [31:0] data [3],
                                output int accept_edge [3]);
    bit          address_fire;
    bit          response_fire;
    logic [1:0]  response;
    logic [31:0] data_seen;
    int          issued;
    int          returned;
    int          waited;
    issued   = 0;
    returned = 0;
    waited   = 0;
    reg_align();
    cfg_arvalid = 1'b1;
    cfg_araddr  = address[0];
    cfg_rready  = 1'b1;
    while (returned < 3) begin
      address_fire  = cfg_arvalid && (cfg_arready === 1'b1);
      response_fire = (cfg_rvalid === 1'b1);
      response      = cfg_rresp;
      data_seen     = cfg_rdata;
      reg_tick();
      if (address_fire) begin
        accept_edge[issued] = edge_count - 1;
        issued++;
        if (issued < 3) begin
          cfg_araddr = address[issued];
        end else begin
          cfg_arvalid = 1'b0;
          cfg_araddr  = 8'($urandom);
        end
      end
      if (response_fire) begin
        if (response !== 2'b00) begin
          fail($sformatf("read of %h answered %b", address[returned], response));
        end
        data[returned] = data_seen;
        returned++;
      end
      waited++;
      if (waited > 60) begin
        fail($sformatf("reads of %h, %h and %h did not finish", address[0], address[1], address[2]));
      end
    end
    drive_response_ready();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] shadow [64];
  logic [31:0] version_expected;

  task automatic shadow_reset();
    for (int index = 0; index < 64; index++) begin
      shadow[index] = reset_value(8'(4 * index));
    end
  endtask

  task automatic shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    shadow[address[7:2]] = written_value(address, shadow[address[7:2]], data, strobe);
  endtask

  task automatic reg_write_full(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int order, input int gap);
    bit ok;
    axi_write(address, data, strobe, order, gap, ok);
    if (!ok) begin
      fail($sformatf("write to %h cut short", address));
    end
    shadow_write(address, data, strobe);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_write_full(address, data, 4'hF, ORDER_TOGETHER, 0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok) begin
      fail($sformatf("read of %h cut short", address));
    end
  endtask

  function automatic logic [31:0] expected_register(logic [7:0] address);
    if (is_rw(address)) begin
      return shadow[address[7:2]];
    end
    if (address == ADDR_VERSION) begin
      return version_expected;
    end
    return reset_value(address);
  endfunction

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h expected %h, got %h", what, address, expected, value));
    end
  endtask

  task automatic reg_check_static(input string what);
    for (int index = 0; index < 64; index++) begin
      if (!is_dynamic(8'(4 * index))) begin
        reg_check(8'(4 * index), expected_register(8'(4 * index)), what);
      end
    end
  endtask

  task automatic status_bit(input int position, output bit value);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    value = status[position];
  endtask

  task automatic wait_status(input int position, input bit value, input int limit_cycles, input string what);
    bit seen;
    int start;
    start = edge_count;
    forever begin
      status_bit(position, seen);
      if (seen == value) begin
        return;
      end
      if (edge_count - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d stayed %b for %0d cycles", what, position, !value, limit_cycles));
      end
      ticks(16);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Waits until the next rising edge has the given parity, so that a pulse of
  // 16 edges is released on it too (0 is a reg_clk edge)
  task automatic parity_align(input int parity);
    while ((edge_count + 1) % 2 != parity) begin
      tick();
    end
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    ticks(16);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_n = 1'b0;
    ticks(16);
    reg_rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic both_reset_pulse();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    ticks(16);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic power_on();
    master_idle();
    drive_response_ready();
    both_reset_pulse();
    ticks(2);
  endtask

  // ==========================================================================
  // Error power
  // ==========================================================================

  // Line n of error.mem is the value from symbol n's update edge on. A read
  // whose data register loads at edge L returns the value after the last
  // symbol whose update edge is before L, or where that edge is L itself,
  // the value before or after it.
  localparam int AIM_NONE = -1;
  localparam int AIM_IDLE = -2;

  bit          poll_error;
  bit          error_turn;
  int          error_aim_count;
  int          error_known;
  int          error_possible;
  int          error_next;
  int          error_reads;
  int          error_exact;
  int          error_held;
  int          error_waited;
  int          error_aimed;
  int          error_near        [5];
  int          error_either      [2];
  int          error_cleared;
  int          error_saturated;
  bit          error_seen        [MAX_SYMBOLS];

  function automatic logic [31:0] error_after(int symbol);
    return (symbol < 0) ? 32'd0 : case_error[symbol];
  endfunction

  function automatic int next_change(int symbol);
    int next;
    next = symbol + 1;
    while (next < sym_expected && error_after(next) === error_after(next - 1)) begin
      next++;
    end
    return next;
  endfunction

  // The symbol whose update set the value in force after the given one
  function automatic int error_source(int symbol);
    int source;
    source = symbol;
    while (source >= 0 && error_after(source) === error_after(source - 1)) begin
      source--;
    end
    return source;
  endfunction

  function automatic bit last_sample_taken(int symbol);
    return sample_edge[0][2 * symbol + 1] >= 0 && sample_edge[1][2 * symbol + 1] >= 0;
  endfunction

  function automatic int update_earliest(int symbol);
    return later_edge(2 * symbol + 1) + ERROR_LATENCY;
  endfunction

  function automatic int symbol_wait(int symbol);
    return offer_edge[symbol] - later_edge(2 * symbol + 1) - SYM_LATENCY;
  endfunction

  // Offered late while the fourth symbol before it still held the FIFO
  function automatic bit fifo_wait(int symbol);
    return symbol >= 4 && symbol_wait(symbol) > 0 && taken_edge[symbol - 4] > later_edge(2 * symbol + 1) + 2;
  endfunction

  // After symbols_expect, so that sym_expected holds the pass's count
  task automatic error_pass_begin();
    poll_error      = 1'b1;
    error_turn      = 1'b0;
    error_known     = -1;
    error_possible  = -1;
    error_reads     = 0;
    error_exact     = 0;
    error_held      = 0;
    error_waited    = 0;
    error_saturated = 0;
    for (int index = 0; index < sym_expected; index++) begin
      error_seen[index] = 1'b0;
    end
    error_next = next_change(-1);
  endtask

  // What a failing read was checked against
  function automatic string error_expected(int first, int last);
    int    source;
    int    next;
    string text;
    source = error_source(first);
    text   = (source < 0) ? $sformatf("expected %h, the value before the first sum", error_after(first))
                          : $sformatf("expected %h, taken at symbol %0d", error_after(first), source);
    if (error_after(last) !== error_after(first)) begin
      text = {text, $sformatf(", or %h after symbol %0d", error_after(last), last)};
    end
    next = next_change(last);
    if (next < sym_expected && last_sample_taken(next)) begin
      text = {text, $sformatf("; symbol %0d gives %h, last sample at edge %0d, offered at edge %0d", next,
                              error_after(next), later_edge(2 * next + 1), offer_edge[next])};
    end
    return text;
  endfunction

  // aim is the symbol whose update the read was aimed at, or AIM_NONE
  task automatic error_check(input logic [31:0] value, input int load_edge, input int aim, input string what);
    int first;
    int last;
    bit matched;
    bit exact;
    while (error_known + 1 < sym_expected && offer_edge[error_known + 1] >= 0
           && offer_edge[error_known + 1] + ERROR_AFTER_OFFER < load_edge) begin
      error_known++;
    end
    while (error_possible + 1 < sym_expected && last_sample_taken(error_possible + 1)
           && update_earliest(error_possible + 1) <= load_edge) begin
      error_possible++;
    end
    first   = (error_known < error_possible) ? error_known : error_possible;
    last    = (error_known < error_possible) ? error_possible : error_known;
    matched = 1'b0;
    exact   = 1'b1;
    for (int symbol = first; symbol <= last; symbol++) begin
      if (value === error_after(symbol)) begin
        matched = 1'b1;
        if (symbol >= 0) begin
          error_seen[symbol] = 1'b1;
        end
      end
      if (error_after(symbol) !== error_after(first)) begin
        exact = 1'b0;
      end
    end
    if (!matched) begin
      fail($sformatf("case %s, %s: ERROR_POWER %h with the data register loaded at edge %0d, %s", case_name, what,
                     value, load_edge, error_expected(first, last)));
    end
    error_reads     += 1;
    error_exact     += exact;
    error_saturated += (value === ERROR_FULL);

    // offset of an aimed read from an update edge known exactly
    if (aim >= 0 && offer_edge[aim] >= 0 && symbol_wait(aim) == 0) begin
      error_aimed++;
      if (load_edge >= update_earliest(aim) - 2 && load_edge <= update_earliest(aim) + 2) begin
        error_near[load_edge - update_earliest(aim) + 2]++;
      end
      if (load_edge == update_earliest(aim)) begin
        error_either[value === error_after(aim)]++;
      end
    end
  endtask

  task automatic error_read(input string what);
    logic [31:0] value;
    reg_read(ADDR_ERROR_POWER, value);
    error_check(value, read_accept_edge + 2, AIM_NONE, what);
  endtask

  // Waits so that the next read's data register loads within two edges of
  // the update edge of the next symbol that changes ERROR_POWER, the offset
  // turning from one such symbol to the next. Gives that symbol, AIM_IDLE
  // when it waited one cycle for the symbol's last samples, or AIM_NONE.
  task automatic error_aim(output int aim);
    int symbol;
    int update;
    int load;
    aim = AIM_NONE;
    if (error_next >= sym_expected) begin
      return;
    end
    symbol = error_next;
    if (!last_sample_taken(symbol)) begin
      // free for the read once the symbol's first samples are in
      if (stream_sent[0] > 2 * symbol && stream_sent[1] > 2 * symbol) begin
        reg_tick();
        aim = AIM_IDLE;
      end
      return;
    end
    error_next = next_change(symbol);
    update     = update_earliest(symbol);
    load       = (update % 2 == 0) ? update + 2 * (error_aim_count % 3) - 2 : update + 2 * (error_aim_count % 2) - 1;
    if (load < edge_count + 3) begin
      load = edge_count + 3 + (edge_count + 3) % 2;
    end
    if (load > update + 2) begin
      return;
    end
    error_aim_count++;
    ticks(load - 3 - edge_count);
    aim = symbol;
  endtask

  // Every value held for ERROR_HELD symbols or more, and the last one, must
  // have been read. Sums over periods in which symbols waited for room in the
  // output FIFO are counted.
  task automatic error_pass_finish();
    int  start;
    int  next;
    bit  seen;
    bit  waited;
    start = 0;
    while (start < sym_expected) begin
      next = next_change(start);
      if (next - start >= ERROR_HELD || next >= sym_expected) begin
        seen = 1'b0;
        for (int symbol = start; symbol < next; symbol++) begin
          seen |= error_seen[symbol];
        end
        if (!seen) begin
          fail($sformatf("case %s: no read returned ERROR_POWER %h, held from symbol %0d to %0d", case_name,
                         error_after(start), start, next - 1));
        end
        error_held++;
      end
      waited = 1'b0;
      for (int symbol = start - PILOT_PERIOD + 1; symbol <= start; symbol++) begin
        waited |= fifo_wait(symbol);
      end
      if (waited && error_after(start) != 0) begin
        error_waited++;
      end
      start = next;
    end
    poll_error = 1'b0;
    $display("case %s: ERROR_POWER %0d reads, %0d of one value, %0d held values read, %0d saturated reads, %0d sums of periods in which symbols waited for the output FIFO",
             case_name, error_reads, error_exact, error_held, error_saturated, error_waited);
  endtask

  // ==========================================================================
  // Case passes
  // ==========================================================================

  int  cmd_next;
  int  pass_samples;
  int  solves_seen;
  bit  poll_weights;
  int  pass_start_edge;

  function automatic int cmd_symbol(int index);
    return case_cmd[index][55:40];
  endfunction

  // Registers to their reset values, then the writes due before the stream
  task automatic program_case();
    reg_write(ADDR_CONTROL, CONTROL_RESET);
    reg_write(ADDR_DELTA, DELTA_RESET);
    reg_write(ADDR_FLOOR, FLOOR_RESET);
    for (int word = 0; word < 4; word++) begin
      reg_write(8'(ADDR_PILOT0 + 4 * word), 32'd0);
    end
    for (int index = 0; index < cmd_first_timed; index++) begin
      reg_write(case_cmd[index][39:32], case_cmd[index][31:0]);
    end
  endtask

  // Expectations of a pass, whose stream the caller starts
  task automatic pass_expect(input int symbols);
    pass_samples = (symbols >= case_symbols) ? case_samples : 2 * symbols;
    cmd_next     = cmd_first_timed;
    solves_seen  = 0;
    poll_weights = 1'b1;
    symbols_expect(SYM_COMPARE, (symbols >= case_symbols) ? case_symbols : symbols);
    error_pass_begin();
  endtask

  task automatic pass_begin(input int symbols, input int pre0, input int pre1, input int stray0, input int stray1);
    pass_expect(symbols);
    stream_begin(pre0, pre1, stray0, stray1, pass_samples, 1'b0);
    pass_start_edge = edge_count;
  endtask

  task automatic check_weights(input int publication);
    logic [31:0] value;
    bit          valid;
    if (publication >= case_publications) begin
      fail($sformatf("case %s: publication %0d beyond the %0d expected", case_name, publication + 1,
                     case_publications));
    end
    for (int index = 0; index < 8; index++) begin
      reg_read(8'(ADDR_WEIGHT0_I + 4 * index), value);
      if (value !== case_weight[8 * publication + index]) begin
        fail($sformatf("case %s: publication %0d, weight register %0d (w%0d.%s) expected %h, got %h",
                       case_name, publication, index, index / 2 + 1, (index % 2 == 0) ? "re" : "im",
                       case_weight[8 * publication + index], value));
      end
    end
    status_bit(STATUS_WEIGHTS, valid);
    if (!valid) begin
      fail($sformatf("case %s: STATUS weights valid low after publication %0d", case_name, publication));
    end
  endtask

  task automatic solves_step(input logic [31:0] solves);
    if (solves != solves_seen) begin
      if (solves != solves_seen + 1) begin
        fail($sformatf("case %s: SOLVES went from %0d to %0d between two reads", case_name, solves_seen, solves));
      end
      check_weights(solves_seen);
      solves_seen++;
    end
  endtask

  task automatic poll_solves();
    logic [31:0] solves;
    reg_read(ADDR_SOLVES, solves);
    solves_step(solves);
  endtask

  function automatic bit cmd_due();
    return cmd_next < cmd_count && 2 * cmd_symbol(cmd_next) < pass_samples
           && stream_sent[0] >= 2 * cmd_symbol(cmd_next) + 1;
  endfunction

  // ERROR_POWER and SOLVES are read in turn, and ERROR_POWER also at the
  // times error_aim picks. Verilator inlines every task into each caller, so
  // this one keeps to a single read to hold the bench's build time down.
  task automatic service_step();
    logic [7:0]  address;
    logic [31:0] value;
    int          aim;
    if (cmd_due()) begin
      reg_write(case_cmd[cmd_next][39:32], case_cmd[cmd_next][31:0]);
      cmd_next++;
      return;
    end
    aim = AIM_NONE;
    if (poll_error) begin
      error_aim(aim);
    end
    if (aim == AIM_IDLE) begin
      return;
    end
    error_turn = !error_turn;
    if (poll_error && (aim >= 0 || error_turn)) begin
      address = ADDR_ERROR_POWER;
    end else if (poll_weights) begin
      address = ADDR_SOLVES;
    end else begin
      reg_tick();
      return;
    end
    reg_read(address, value);
    if (address == ADDR_ERROR_POWER) begin
      error_check(value, read_accept_edge + 2, aim, (aim >= 0) ? "read aimed at an update" : "during the pass");
    end else begin
      solves_step(value);
    end
  endtask

  task automatic serve_until_symbol(input int symbol);
    int start;
    start = edge_count;
    while (stream_sent[0] < 2 * symbol + 1) begin
      service_step();
      if (edge_count - start > 64 * (2 * symbol + 64) + 4000) begin
        fail($sformatf("stream stalled at sample %0d before symbol %0d", stream_sent[0], symbol));
      end
    end
  endtask

  // Waits for every expected symbol, then checks the counters. A pass cut
  // short has full at 0, because the case files give only the final counts.
  task automatic pass_finish(input bit full);
    int          progress_edge;
    int          progress_count;
    logic [31:0] value;
    bit          floor_hit;
    progress_edge  = edge_count;
    progress_count = sym_count;

    // every symbol, then 400 cycles more, with one call of service_step
    while (sym_count < sym_expected || edge_count - progress_edge < 400) begin
      service_step();
      if (sym_count != progress_count || stream_sent[0] == 0) begin
        progress_count = sym_count;
        progress_edge  = edge_count;
      end else if (sym_count < sym_expected && edge_count - progress_edge > 3000) begin
        fail($sformatf("case %s: output stopped after %0d of %0d symbols (stream at %0d and %0d samples)",
                       case_name, sym_count, sym_expected, stream_sent[0], stream_sent[1]));
      end
    end

    if (!stream_done()) begin
      fail($sformatf("case %s: the stream did not finish", case_name));
    end
    poll_solves();
    if (cmd_next < cmd_count && 2 * cmd_symbol(cmd_next) < pass_samples) begin
      fail($sformatf("case %s: write %0d was never issued", case_name, cmd_next));
    end
    reg_check(ADDR_ROWS_DROPPED, 32'd0, {"case ", case_name, " ROWS_DROPPED"});
    reg_check(ADDR_SYMBOLS, 32'(sym_expected), {"case ", case_name, " SYMBOLS"});
    error_pass_finish();
    if (full) begin
      if (solves_seen != case_publications) begin
        fail($sformatf("case %s: %0d publications, expected %0d", case_name, solves_seen, case_publications));
      end
      reg_check(ADDR_ROWS_ABSORBED, 32'(case_rows), {"case ", case_name, " ROWS_ABSORBED"});
      status_bit(STATUS_FLOOR_HIT, floor_hit);
      if (floor_hit != case_floor_hit[0]) begin
        fail($sformatf("case %s: FLOOR_HIT %b, expected %b", case_name, floor_hit, case_floor_hit[0]));
      end
    end
    poll_weights = 1'b0;
    $display("case %s: %0d symbols and %0d weight sets matched, %0d symbol latencies checked", case_name,
             sym_count, solves_seen, latency_checked);
  endtask

  task automatic run_full_pass();
    program_case();
    pass_begin(case_symbols, 0, 0, -1, -1);
    pass_finish(1'b1);
  endtask

  // Loops the loaded case without checks, to keep traffic flowing
  task automatic traffic_on();
    poll_weights = 1'b0;
    poll_error   = 1'b0;
    cmd_next     = cmd_count;
    symbols_expect(SYM_DRAIN, 0);
    stream_begin(0, 0, -1, -1, case_samples, 1'b1);
  endtask

  task automatic traffic_off();
    stream_stop();
    ticks(200);
    symbols_expect(SYM_DRAIN, 0);
  endtask

  function automatic int after_release(int branch);
    return stream_first_edge[branch] - core_release_edge;
  endfunction

  task automatic check_first_transfer(input string what);
    ticks(8);
    for (int branch = 0; branch < 2; branch++) begin
      if (stream_first_edge[branch] < 0 || after_release(branch) > 4) begin
        fail($sformatf("%s: branch %0d sample offered in the first cycle after reset taken %0d edges after release",
                       what, branch, after_release(branch)));
      end
    end
  endtask

  // The register file is ready in the first reg_clk cycle after its internal
  // reset falls, which is two reg_clk edges after the port rises
  task automatic check_first_access(input int read_edge, input int write_edge, input string what);
    if (read_edge > reg_release_edge + 4 || write_edge > reg_release_edge + 4) begin
      fail($sformatf("%s: access offered in the first cycle taken at edges %0d and %0d, release seen at %0d",
                     what, read_edge, write_edge, reg_release_edge));
    end
  endtask

  // ==========================================================================
  // VERSION
  // ==========================================================================

  // Called as the register reset ends, so that the read is offered in the
  // first cycle in which the register file is ready
  task automatic version_first_cycle(input string what);
    logic [31:0] value;
    reg_read(ADDR_VERSION, value);
    if (read_accept_edge > reg_release_edge + 4) begin
      fail($sformatf("%s: read of %h offered in the first cycle taken at edge %0d, release seen at %0d", what,
                     ADDR_VERSION, read_accept_edge, reg_release_edge));
    end
    if (value !== version_expected) begin
      fail($sformatf("%s: register %h expected %h, got %h in the first cycle after the register reset", what,
                     ADDR_VERSION, version_expected, value));
    end
  endtask

  // The internal core reset rises just after edge core_assert_edge + 1, so
  // a read taken later and answered before rst_n rises is inside it
  task automatic version_core_reset(input string what);
    logic [31:0] value;
    fork
      core_reset_pulse();
      begin
        ticks(4);
        reg_read(ADDR_VERSION, value);
        if (read_accept_edge <= core_assert_edge + 1 || rst_n !== 1'b0) begin
          fail($sformatf("%s: read of %h taken at edge %0d is not inside the core reset seen at %0d", what,
                         ADDR_VERSION, read_accept_edge, core_assert_edge));
        end
        if (value !== version_expected) begin
          fail($sformatf("%s: register %h expected %h, got %h during the core reset", what, ADDR_VERSION,
                         version_expected, value));
        end
      end
    join
    reg_check(ADDR_VERSION, version_expected, {what, ", as the core reset ends"});
  endtask

  task automatic alias_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    if ((expected & VERSION_BITS) != 32'd0) begin
      fail($sformatf("%s: register %h expected %h, a value with bits of VERSION set that cannot show an alias",
                     what, address, expected));
    end
    reg_check(address, expected, what);
  endtask

  // Reads in consecutive handshakes take 3 reg_clk cycles each
  task automatic chain_check(input logic [7:0] address [3], input logic [31:0] expected [3],
                             input logic [31:0] value [3], input int accept_edge [3], input string what);
    for (int index = 0; index < 3; index++) begin
      if (value[index] !== expected[index]) begin
        fail($sformatf("%s: register %h expected %h, got %h, in reads of %h, %h and %h in consecutive handshakes",
                       what, address[index], expected[index], value[index], address[0], address[1], address[2]));
      end
    end
    for (int index = 1; index < 3; index++) begin
      if (accept_edge[index] != accept_edge[index - 1] + 6) begin
        fail($sformatf("%s: read of %h taken %0d cycles after the read of %h, expected 6", what, address[index],
                       accept_edge[index] - accept_edge[index - 1], address[index - 1]));
      end
    end
  endtask

  // First sum from the given symbol on that is held for a whole pilot period
  // and has no bit of VERSION set
  function automatic int clean_error_source(int from);
    for (int symbol = next_change(from - 1); symbol < sym_expected; symbol = next_change(symbol)) begin
      if (error_after(symbol) != 32'd0 && (error_after(symbol) & VERSION_BITS) == 32'd0
          && next_change(symbol) - symbol >= PILOT_PERIOD) begin
        return symbol;
      end
    end
    return -1;
  endfunction

  // The sum set at the given symbol is the only value possible at the load
  // edge, as error_check reckons it
  function automatic bit error_exact_at(int source, int load_edge);
    int next;
    next = next_change(source);
    return offer_edge[source] >= 0 && offer_edge[source] + ERROR_AFTER_OFFER < load_edge
           && (next >= sym_expected || !last_sample_taken(next) || update_earliest(next) > load_edge);
  endfunction

  // ERROR_POWER, VERSION and PILOT0 in consecutive handshakes during the
  // pass, while ERROR_POWER holds a sum without VERSION's bits
  task automatic version_beside_error(input int from);
    logic [7:0]  address     [3];
    logic [31:0] expected    [3];
    logic [31:0] value       [3];
    int          accept_edge [3];
    int          source;
    source = clean_error_source(from);
    if (source < 0 || source + PILOT_PERIOD >= sym_expected) begin
      fail($sformatf("case %s: no ERROR_POWER sum from symbol %0d on is free of VERSION's bits", case_name, from));
    end
    serve_until_symbol(source + PILOT_PERIOD / 2);
    address     = '{ADDR_ERROR_POWER, ADDR_VERSION, ADDR_PILOT0};
    expected[0] = error_after(source);
    expected[1] = version_expected;
    expected[2] = expected_register(ADDR_PILOT0);
    axi_read_chain(address, value, accept_edge);
    if (!error_exact_at(source, accept_edge[0] + 2)) begin
      fail($sformatf("case %s: ERROR_POWER not known exactly at edge %0d for the read beside VERSION", case_name,
                     accept_edge[0] + 2));
    end
    chain_check(address, expected, value, accept_edge, {"case ", case_name, " during the pass"});
    error_check(value[0], accept_edge[0] + 2, AIM_NONE, "read beside VERSION");
    $display("case %s: ERROR_POWER %h, held from symbol %0d, read beside VERSION at edge %0d", case_name, value[0],
             source, accept_edge[0]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int          quarter;
    int          first_edge;
    int          last_edge;
    logic [31:0] first_rows;
    logic [31:0] last_rows;
    real         symbol_cycles;
    real         update_cycles;
    power_on();
    reg_check_static("reset values");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after reset");
    reg_check(ADDR_ROWS_ABSORBED, 32'd0, "ROWS_ABSORBED after reset");
    reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after reset");
    program_case();
    pass_begin(case_symbols, 0, 0, -1, -1);
    quarter = case_symbols / 4;
    serve_until_symbol(quarter);
    reg_read(ADDR_ROWS_ABSORBED, first_rows);
    first_edge = read_accept_edge;
    version_beside_error(quarter);
    serve_until_symbol(3 * quarter);
    reg_read(ADDR_ROWS_ABSORBED, last_rows);
    last_edge = read_accept_edge;
    pass_finish(1'b1);
    if (last_rows <= first_rows) begin
      fail($sformatf("ROWS_ABSORBED did not advance: %0d then %0d", first_rows, last_rows));
    end
    symbol_cycles = real'(sym_last_edge - sym_first_edge) / real'(sym_count - 1);
    update_cycles = real'(last_edge - first_edge) / real'(last_rows - first_rows);
    $display("FIGURE symbol_cycles %0.3f", symbol_cycles);
    $display("FIGURE update_cycles %0.3f", update_cycles);
    if (symbol_cycles > 8.01) begin
      fail($sformatf("mean symbol interval %0.3f cycles, expected 8.0", symbol_cycles));
    end

    // The pass's last SYMBOLS read, exact, shows a VERSION alias only
    // without VERSION's bits
    if ((32'(sym_expected) & VERSION_BITS) != 32'd0) begin
      fail($sformatf("SYMBOLS %h at the end of the pass has bits of VERSION set and cannot show an alias",
                     sym_expected));
    end
  endtask

  task automatic run_case();
    bit saturates;
    power_on();
    run_full_pass();
    saturates = 1'b0;
    for (int symbol = 0; symbol < case_symbols; symbol++) begin
      saturates |= (case_error[symbol] === ERROR_FULL);
    end
    if (saturates && error_saturated == 0) begin
      fail($sformatf("case %s: no read returned the saturated ERROR_POWER", case_name));
    end
  endtask

  // Restarts and mode changes in mid-period, twice from power-on, the second
  // time with every sample one cycle later, so that the update edges fall on
  // both parities of reg_clk. Reads aimed at an update must have met it at the
  // edge before, the edge itself and the edge after.
  task automatic run_midperiod();
    for (int delay = 0; delay < 2; delay++) begin
      stream_phase[0] = delay;
      stream_phase[1] = delay;
      power_on();
      run_full_pass();
    end
    stream_phase[0] = 0;
    stream_phase[1] = 0;
    $display("ERROR_POWER reads aimed at an update: %0d, data loaded at update edge -2 to +2: %0d %0d %0d %0d %0d, old and new value at the edge itself: %0d %0d",
             error_aimed, error_near[0], error_near[1], error_near[2], error_near[3], error_near[4],
             error_either[0], error_either[1]);
    if (error_near[1] == 0 || error_near[2] == 0 || error_near[3] == 0) begin
      fail("aimed reads did not load their data one edge before, at and one edge after an update edge");
    end
  endtask

  // FLOOR_HIT is set by a solve, holds, and clears on command
  task automatic check_floor_hit(input string what);
    bit flag;
    reg_write(ADDR_FLOOR, FIELD19_MASK);
    traffic_on();
    wait_status(STATUS_FLOOR_HIT, 1'b1, 2000, {what, ": FLOOR_HIT set by the floor"});
    traffic_off();
    ticks(400);
    status_bit(STATUS_FLOOR_HIT, flag);
    if (!flag) begin
      fail({what, ": FLOOR_HIT did not hold"});
    end
    reg_write(ADDR_COMMAND, COMMAND_CLEAR_FLOOR);
    ticks(8);
    status_bit(STATUS_FLOOR_HIT, flag);
    if (flag) begin
      fail({what, ": FLOOR_HIT not cleared by COMMAND"});
    end
    reg_write(ADDR_FLOOR, FLOOR_RESET);
  endtask

  // Core reset alone in mid-traffic, released on the given parity, then the
  // case again from its first marker, offered in the first cycle after it
  task automatic core_reset_pass(input int parity, input int symbols, input int pre0, input int pre1,
                                 input int stray0, input int stray1);
    logic [31:0] value;
    logic [31:0] error_before;
    traffic_on();
    program_case();
    ticks(200);
    reg_read(ADDR_ERROR_POWER, error_before);
    parity_align(parity);
    fork
      core_reset_pulse();
      begin
        ticks(3);
        pass_expect(symbols);
        stream_begin(pre0, pre1, stray0, stray1, pass_samples, 1'b0);
        reg_read(ADDR_ROWS_ABSORBED, value);
        if (value !== 32'd0) begin
          fail($sformatf("ROWS_ABSORBED reads %0d while the core is in reset", value));
        end
        error_read("core reset");
      end
    join
    reg_read(ADDR_ROWS_ABSORBED, value);
    if (value !== 32'd0) begin
      fail($sformatf("ROWS_ABSORBED reads %0d in the first cycle after the core reset", value));
    end
    if (error_before != 0) begin
      error_cleared++;
    end
    if (core_release_edge % 2 != parity) begin
      fail($sformatf("core reset released at edge %0d, not on parity %0d", core_release_edge, parity));
    end
    if (pre0 == 0 && pre1 == 0) begin
      check_first_transfer("core reset");
    end
    pass_finish(symbols >= case_symbols);
  endtask

  task automatic run_resets();
    int          target;
    int          read_edge;
    int          write_edge;
    logic [31:0] saved [64];
    logic [31:0] value;
    bit          ok;
    int          track_symbol;

    // register reset alone during tracking, mid-read
    power_on();
    program_case();
    pass_begin(case_symbols, 0, 0, -1, -1);
    track_symbol = case_symbols / 2;
    for (int index = cmd_first_timed; index < cmd_count; index++) begin
      if (case_cmd[index][39:32] == ADDR_COMMAND && case_cmd[index][2] && cmd_symbol(index) + 64 < track_symbol) begin
        track_symbol = cmd_symbol(index) + 64;
      end
    end
    serve_until_symbol(track_symbol);
    target = (stream_sent[0] / 64 + 1) * 32 + 1;
    serve_until_symbol(target);
    saved = shadow;
    fork
      begin
        axi_read(ADDR_ROWS_ABSORBED, value, ok);
      end
      begin
        ticks(3);
        reg_reset_pulse();
      end
    join
    axi_write_read(ADDR_CONTROL, saved[ADDR_CONTROL[7:2]], ADDR_ID, value, read_edge, write_edge);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after the register reset: %h", value));
    end
    check_first_access(read_edge, write_edge, "register reset");
    shadow_write(ADDR_CONTROL, saved[ADDR_CONTROL[7:2]], 4'hF);
    reg_write(ADDR_DELTA, saved[ADDR_DELTA[7:2]]);
    reg_write(ADDR_FLOOR, saved[ADDR_FLOOR[7:2]]);
    for (int word = 0; word < 4; word++) begin
      reg_write(8'(ADDR_PILOT0 + 4 * word), saved[(ADDR_PILOT0 >> 2) + word]);
    end
    if (stream_sent[0] >= 2 * (target + 30)) begin
      fail("registers restored too late for the bench's own plan");
    end
    pass_finish(1'b1);

    // core reset alone on each parity
    for (int parity = 0; parity < 2; parity++) begin
      core_reset_pass(parity, case_symbols, 0, 0, -1, -1);
      check_floor_hit($sformatf("core reset released on parity %0d", parity));
    end

    // VERSION through a core reset alone in mid-traffic
    traffic_on();
    ticks(200);
    version_core_reset("core reset alone in mid-traffic");
    traffic_off();

    // both resets together, fillers and a register access in the first cycle
    traffic_on();
    ticks(300);
    fork
      both_reset_pulse();
      begin
        ticks(3);
        symbols_expect(SYM_NONE, 0);
        stream_begin(ENDLESS, ENDLESS, -1, -1, 0, 1'b0);
      end
    join
    axi_write_read(ADDR_DELTA, 32'h0000_0123, ADDR_CONTROL, value, read_edge, write_edge);
    if (value !== CONTROL_RESET) begin
      fail($sformatf("CONTROL read in the first cycle after both resets: %h", value));
    end
    shadow_write(ADDR_DELTA, 32'h0000_0123, 4'hF);
    check_first_access(read_edge, write_edge, "both resets");
    check_first_transfer("both resets");
    reg_check_static("after both resets");
    program_case();
    pass_begin(case_symbols, 0, 0, -1, -1);
    pass_finish(1'b1);
  endtask

  task automatic chaos_phase(input int cycles);
    armed        = 1'b0;
    stream_chaos = 1'b1;
    ready_mode   = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tick();
      scan_en     = ($urandom_range(0, 9) < 2);
      rst_n       = ($urandom_range(0, 9) < 8);
      reg_rst_n   = ($urandom_range(0, 9) < 8);
      cfg_awvalid = 1'($urandom);
      cfg_awaddr  = 8'($urandom);
      cfg_wvalid  = 1'($urandom);
      cfg_wdata   = $urandom;
      cfg_wstrb   = 4'($urandom);
      cfg_arvalid = 1'($urandom);
      cfg_araddr  = 8'($urandom);
      cfg_bready  = 1'($urandom);
      cfg_rready  = 1'($urandom);
    end
    tick();
    scan_en      = 1'b0;
    stream_chaos = 1'b0;
    ready_mode   = 0;
    master_idle();
    drive_response_ready();
    stream_stop();
    symbols_expect(SYM_DRAIN, 0);
  endtask

  // In test mode a reset port high leaves its domain running, and a low port
  // resets it without the synchronizer's two edges.
  task automatic check_test_mode();
    scan_mode = 1'b1;
    ticks(4);
    if (br0_tready !== 1'b1 || br1_tready !== 1'b1) begin
      fail($sformatf("core held in reset in test mode with rst_n high: br0_tready %b br1_tready %b",
                     br0_tready, br1_tready));
    end
    reg_check(ADDR_ID, ID_VALUE, "ID in test mode");
    reg_tick();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    tick();
    if ({br0_tready, br1_tready, cfg_awready, cfg_wready, cfg_arready} !== 5'b0) begin
      fail($sformatf("readies one edge after the reset ports fell in test mode: %b %b %b %b %b", br0_tready,
                     br1_tready, cfg_awready, cfg_wready, cfg_arready));
    end
    ticks(15);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    shadow_reset();
    ticks(8);
    if ({br0_tready, br1_tready, cfg_awready, cfg_wready, cfg_arready} !== 5'b11111) begin
      fail($sformatf("readies after both resets in test mode: %b %b %b %b %b", br0_tready, br1_tready,
                     cfg_awready, cfg_wready, cfg_arready));
    end
    scan_mode = 1'b0;
    ticks(4);
  endtask

  task automatic run_random();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] error_before;
    bit          ok;
    bit          tracking;
    int          accepted_edge;

    // random start, then both resets at minimum length
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    chaos_phase(600);
    fork
      both_reset_pulse();
      begin
        ticks(3);
        armed = 1'b1;
      end
    join
    version_first_cycle("after a random start");
    ticks(2);
    reg_check_static("reset values after a random start");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after a random start");
    reg_check(ADDR_ROWS_ABSORBED, 32'd0, "ROWS_ABSORBED after a random start");
    reg_check(ADDR_SOLVES, 32'd0, "SOLVES after a random start");
    reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after a random start");
    program_case();
    pass_begin(160, 0, 0, -1, -1);
    pass_finish(1'b0);

    // core reset in each cycle around a command strobe
    for (int offset = 0; offset < 8; offset++) begin
      traffic_on();
      program_case();
      ticks(200);
      fork
        begin
          axi_write(ADDR_COMMAND, COMMAND_TRACK, 4'hF, ORDER_TOGETHER, 0, ok);
          if (!ok) begin
            fail("COMMAND write cut short by the core reset");
          end
        end
        begin
          reg_align();
          ticks(offset);
          core_reset_pulse();
        end
        begin
          reg_align();
          ticks(offset + 4);
          pass_expect(80);
          stream_begin(0, 0, -1, -1, pass_samples, 1'b0);
        end
      join
      pass_finish(1'b0);
    end

    // core reset in each cycle of a read of a core counter
    traffic_on();
    for (int offset = 0; offset < 8; offset++) begin
      ticks(300);
      reg_read(ADDR_ROWS_ABSORBED, previous);
      fork
        begin
          axi_read(ADDR_ROWS_ABSORBED, value, ok);
        end
        begin
          reg_align();
          ticks(offset);
          core_reset_pulse();
        end
        begin
          reg_align();
          ticks(offset + 4);
          stream_begin(0, 0, -1, -1, case_samples, 1'b1);
        end
      join
      if (!ok) begin
        fail("counter read cut short by the core reset");
      end
      // The core's internal reset rises just after edge core_assert_edge + 1. The read
      // returns 0 when that edge is at or before the one after the address handshake.
      if (core_assert_edge <= read_accept_edge) begin
        if (value !== 32'd0) begin
          fail($sformatf("offset %0d: ROWS_ABSORBED read %0d, taken at edge %0d, core reset rose after %0d",
                         offset, value, read_accept_edge, core_assert_edge + 1));
        end
      end else if (value < previous || value > previous + 4 || (value == 0 && previous != 0)) begin
        fail($sformatf("offset %0d: ROWS_ABSORBED read %0d across a core reset, taken at edge %0d before %0d, last %0d",
                       offset, value, read_accept_edge, core_assert_edge + 1, previous));
      end
      reg_read(ADDR_ROWS_ABSORBED, value);
      if (value !== 32'd0) begin
        fail($sformatf("ROWS_ABSORBED %0d right after the core reset", value));
      end
    end

    // register reset in each cycle of a read of a core counter, ERROR_POWER kept
    for (int offset = 0; offset < 8; offset++) begin
      ticks(300);
      reg_write(ADDR_FLOOR, 32'h0000_0021);
      reg_read(ADDR_ERROR_POWER, error_before);
      reg_read(ADDR_ROWS_ABSORBED, previous);
      fork
        begin
          axi_read(ADDR_ROWS_ABSORBED, value, ok);
        end
        begin
          reg_align();
          ticks(offset);
          reg_reset_pulse();
        end
      join
      if (ok && (value < previous || value > previous + 4)) begin
        fail($sformatf("ROWS_ABSORBED read across a register reset: %0d, last %0d", value, previous));
      end
      reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after a register reset");
      reg_check(ADDR_FLOOR, FLOOR_RESET, "FLOOR after a register reset");
      reg_read(ADDR_ROWS_ABSORBED, value);
      if (value < previous) begin
        fail($sformatf("ROWS_ABSORBED fell from %0d to %0d across a register reset alone", previous, value));
      end
      reg_read(ADDR_ERROR_POWER, value);
      if (value == 0 && error_before != 0) begin
        fail($sformatf("ERROR_POWER went from %h to 0 across a register reset alone", error_before));
      end
    end

    // core reset in each cycle of a read of ERROR_POWER, a period after the last
    for (int offset = 0; offset < 8; offset++) begin
      ticks(700);
      reg_read(ADDR_ERROR_POWER, previous);
      if (previous == 0) begin
        fail("ERROR_POWER still 0 a full period after the last core reset");
      end
      fork
        begin
          axi_read(ADDR_ERROR_POWER, value, ok);
        end
        begin
          reg_align();
          ticks(offset);
          core_reset_pulse();
        end
        begin
          reg_align();
          ticks(offset + 4);
          stream_begin(0, 0, -1, -1, case_samples, 1'b1);
        end
      join
      if (!ok) begin
        fail("ERROR_POWER read cut short by the core reset");
      end
      if (core_assert_edge <= read_accept_edge && value !== 32'd0) begin
        fail($sformatf("offset %0d: ERROR_POWER read %h, taken at edge %0d, core reset rose after %0d",
                       offset, value, read_accept_edge, core_assert_edge + 1));
      end
      if (core_assert_edge > read_accept_edge && value == 32'd0) begin
        fail($sformatf("offset %0d: ERROR_POWER read 0 before the core reset, taken at edge %0d before %0d, last %h",
                       offset, read_accept_edge, core_assert_edge + 1, previous));
      end
      reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER right after the core reset");
    end

    // register reset in each cycle of a command write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        core_reset_pulse();
        begin
          ticks(4);
          stream_begin(0, 0, -1, -1, case_samples, 1'b1);
        end
      join
      ticks(100);
      fork
        begin
          axi_write(ADDR_COMMAND, COMMAND_TRACK, 4'hF, ORDER_TOGETHER, 0, ok);
        end
        begin
          reg_align();
          ticks(offset);
          reg_reset_pulse();
        end
      join
      // the command acts only if cfg_bvalid rose before the internal reset
      accepted_edge = write_accepted ? write_complete_edge : -1;
      ticks(600);
      status_bit(STATUS_TRACKING, tracking);
      if (tracking && !(write_accepted && accepted_edge < reg_assert_edge)) begin
        fail($sformatf("offset %0d: COMMAND write taken at edge %0d acted although the register reset was first seen at %0d",
                       offset, accepted_edge, reg_assert_edge));
      end
      if (!tracking && write_accepted && accepted_edge < reg_assert_edge) begin
        fail($sformatf("offset %0d: COMMAND write taken at edge %0d before the register reset at %0d was lost",
                       offset, accepted_edge, reg_assert_edge));
      end
    end
    traffic_off();

    // test mode
    check_test_mode();
  endtask

  task automatic stall_add(input int branch, input int sample, input int cycles);
    stall_branch[stall_count] = branch;
    stall_sample[stall_count] = sample;
    stall_left[stall_count]   = cycles;
    stall_lead[stall_count]   = 0;
    stall_full[stall_count]   = 0;
    stall_count++;
  endtask

  // One branch stops at a frame marker while aligned, so the other branch's
  // marker waits at its FIFO head with up to 15 samples behind it. Alignment
  // must hold and the symbols come out as without the stall, only later.
  task automatic stall_pass();
    int markers [MAX_STALLS];
    int found;
    int symbols;
    bit aligned;
    found = 0;
    for (int sample = 1; sample < case_samples && found < MAX_STALLS; sample++) begin
      if (case_br0[sample][24]) begin
        markers[found] = sample;
        found++;
      end
    end
    if (found < MAX_STALLS) begin
      fail($sformatf("case %s: %0d frame markers after the first, %0d needed for the stalls", case_name, found,
                     MAX_STALLS));
    end

    // branch, marker, cycles
    stall_add(0, markers[0], 44);
    stall_add(1, markers[1], 52);
    stall_add(0, markers[2], 60);
    stall_add(0, markers[3], 160);
    symbols = markers[3] / 2 + 64;

    traffic_on();
    program_case();
    ticks(200);
    core_reset_pulse();
    ticks(2);
    pass_expect(symbols);
    stream_begin(0, 0, -1, -1, pass_samples, 1'b0);
    for (int index = 0; index < stall_count; index++) begin
      serve_until_symbol(stall_sample[index] / 2 + 16);
      status_bit(STATUS_ALIGNED, aligned);
      if (!aligned) begin
        fail($sformatf("alignment lost after branch %0d stalled at its marker at sample %0d",
                       stall_branch[index], stall_sample[index]));
      end
    end
    pass_finish(1'b0);

    // stimulus reached
    for (int index = 0; index < stall_count; index++) begin
      $display("stall of branch %0d at sample %0d: other branch %0d samples ahead, its tready low for %0d cycles",
               stall_branch[index], stall_sample[index], stall_lead[index], stall_full[index]);
      if (stall_left[index] != 0 || stall_lead[index] < 9) begin
        fail($sformatf("stall of branch %0d at sample %0d left the other branch %0d samples ahead, 9 or more needed",
                       stall_branch[index], stall_sample[index], stall_lead[index]));
      end
    end
    if (stall_full[0] != 0 || stall_full[1] != 0 || stall_full[2] != 0 || stall_full[3] == 0) begin
      fail("the long stall alone must fill the other branch's FIFO");
    end
    stall_count = 0;
  endtask

  task automatic run_skew();
    // aligned at 0 and 8 samples of skew, either branch late, and within a sample
    power_on();
    stream_phase[1] = 0;
    core_reset_pass(0, 200, 0, 0, -1, -1);
    core_reset_pass(1, 200, 0, 8, -1, -1);
    core_reset_pass(0, 200, 8, 0, -1, -1);
    stream_phase[1] = 3;
    core_reset_pass(1, 200, 0, 0, -1, -1);
    stream_phase[1] = 0;
    stream_phase[0] = 2;
    core_reset_pass(0, 200, 0, 8, -1, -1);
    stream_phase[0] = 0;

    // nine samples never align
    for (int late = 0; late < 2; late++) begin
      bit aligned;
      int limit;
      limit = (case_samples < 2700) ? case_samples : 2700;
      traffic_on();
      program_case();
      fork
        core_reset_pulse();
        begin
          ticks(4);
          symbols_expect(SYM_NONE, 0);
          stream_begin(late == 0 ? 0 : 9, late == 0 ? 9 : 0, -1, -1, limit, 1'b0);
        end
      join
      while (!stream_done()) begin
        status_bit(STATUS_ALIGNED, aligned);
        if (aligned) begin
          fail($sformatf("aligned at 9 samples of skew, branch %0d late, sample %0d", 1 - late, stream_sent[0]));
        end
        ticks(40);
      end
      reg_check(ADDR_ROWS_ABSORBED, 32'd0, "ROWS_ABSORBED at 9 samples of skew");
      reg_check(ADDR_SYMBOLS, 32'd0, "SYMBOLS at 9 samples of skew");
    end

    stall_pass();

    // after a reset, a late marker of the old frame must not pair with the new frame
    core_reset_pass(0, 200, 1274, 1280, -1, 0);
    core_reset_pass(1, 200, 1280, 1274, 0, -1);
    if (error_cleared == 0) begin
      fail("no core reset of the run met a nonzero ERROR_POWER");
    end
  endtask

  task automatic run_backpressure();
    power_on();
    ready_mode  = 1;
    gap_mode    = 1;
    bready_mode = 1;
    rready_mode = 1;
    program_case();
    pass_begin(1600, 0, 0, -1, -1);
    pass_finish(case_symbols <= 1600);
    if (error_waited == 0) begin
      fail("no ERROR_POWER sum was read for a period in which symbols waited for the output FIFO");
    end
    ready_mode = 0;
    gap_mode   = 0;
    core_reset_pass(1, 800, 0, 3, -1, -1);

    // Slow symbols after a core reset finish the first solve before the first
    // publication symbol, which must still leave it to the second one.
    gap_mode   = 2;
    core_reset_pass(0, 120, 0, 0, -1, -1);

    // idle times of both parities before symbols, sym_tready high
    gap_mode   = 3;
    core_reset_pass(1, 200, 0, 0, -1, -1);
    if (latency_gaps[0] == 0 || latency_gaps[1] == 0) begin
      fail($sformatf("random sample gaps gave %0d even and %0d odd symbol gaps", latency_gaps[0], latency_gaps[1]));
    end
    gap_mode   = 0;
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] old_value;
    int          read_edge;
    int          write_edge;
    bit          flag;
    bit          write_ok;
    bit          read_ok;
    int          read_order [2];
    logic [7:0]  chain          [3];
    logic [31:0] chain_expected [3];
    logic [31:0] chain_value    [3];
    int          chain_edge     [3];
    power_on();
    reg_check_static("reset values");

    // field masks and the k clamp
    for (int k = 0; k < 16; k++) begin
      reg_write(ADDR_CONTROL, 32'hFFFF_FF0C | (k << 4) | (k & 3));
      reg_check(ADDR_CONTROL, expected_register(ADDR_CONTROL), $sformatf("CONTROL with k %0d", k));
    end
    reg_write(ADDR_DELTA, 32'hFFFF_FFFF);
    reg_write(ADDR_FLOOR, 32'hFFFF_FFFF);
    for (int word = 0; word < 4; word++) begin
      reg_write(8'(ADDR_PILOT0 + 4 * word), 32'hFFFF_FFFF);
    end
    reg_check_static("all ones written");

    // byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write_full(ADDR_PILOT0, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
      reg_write_full(ADDR_DELTA, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
      reg_write_full(ADDR_CONTROL, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
      reg_write_full(ADDR_FLOOR, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
      reg_write_full(ADDR_VERSION, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
      reg_check_static($sformatf("strobe %b", 4'(strobe)));
    end

    // channel order
    for (int gap = 0; gap < 4; gap++) begin
      reg_write_full(ADDR_PILOT1, $urandom, 4'hF, ORDER_AW_FIRST, gap);
      reg_check(ADDR_PILOT1, expected_register(ADDR_PILOT1), $sformatf("AW before W by %0d", gap));
      reg_write_full(ADDR_PILOT2, $urandom, 4'hF, ORDER_W_FIRST, gap);
      reg_check(ADDR_PILOT2, expected_register(ADDR_PILOT2), $sformatf("W before AW by %0d", gap));
    end

    // read-only and unmapped addresses
    for (int index = 0; index < 64; index++) begin
      if (!is_rw(8'(4 * index)) && 8'(4 * index) != ADDR_COMMAND) begin
        reg_write(8'(4 * index), $urandom);
      end
    end
    for (int address = 1; address < 256; address += 13) begin
      if (address % 4 != 0) begin
        reg_write(8'(address), 32'hFFFF_FFFF);
        reg_check(8'(address), 32'd0, "address not a multiple of 4");
      end
    end
    reg_check_static("writes to read-only and unmapped addresses");
    reg_check(ADDR_STATUS, 32'd0, "STATUS after writes to read-only addresses");
    reg_check(ADDR_SOLVES, 32'd0, "SOLVES after writes to read-only addresses");
    reg_check(ADDR_WEIGHT0_I, 32'd0, "WEIGHT0_I after writes to read-only addresses");
    reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after writes to read-only addresses");

    // VERSION and every address that a partial decode of it would reach
    for (int round = 0; round < 2; round++) begin
      reg_write(ADDR_VERSION, (round == 0) ? 32'hFFFF_FFFF : ~version_expected);
    end
    for (int index = 0; index < 10; index++) begin
      reg_write(VERSION_ALIASES[index], is_rw(VERSION_ALIASES[index]) ? ~VERSION_BITS : 32'hFFFF_FFFF);
    end

    // No traffic has run, so SYMBOLS and ERROR_POWER hold 0
    for (int index = 0; index < 10; index++) begin
      alias_check(VERSION_ALIASES[index], expected_register(VERSION_ALIASES[index]), "alias of VERSION");
    end

    // VERSION in consecutive read handshakes, both ways round
    reg_write(ADDR_PILOT0, ~VERSION_BITS);
    for (int round = 0; round < 2; round++) begin
      chain[0]          = (round == 0) ? ADDR_ERROR_POWER : ADDR_PILOT0;
      chain[1]          = ADDR_VERSION;
      chain[2]          = (round == 0) ? ADDR_PILOT0 : ADDR_ERROR_POWER;
      chain_expected[0] = expected_register(chain[0]);
      chain_expected[1] = version_expected;
      chain_expected[2] = expected_register(chain[2]);
      axi_read_chain(chain, chain_value, chain_edge);
      chain_check(chain, chain_expected, chain_value, chain_edge, "without traffic");
    end

    // VERSION read beside a write to it, the read up to 3 cycles later
    read_order = '{0, 0};
    for (int delay = 0; delay < 4; delay++) begin
      fork
        axi_write(ADDR_VERSION, (delay % 2 == 0) ? ~version_expected : 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER, 0,
                  write_ok);
        begin
          reg_align();
          repeat (delay) begin
            reg_tick();
          end
          axi_read(ADDR_VERSION, value, read_ok);
        end
      join
      if (!write_ok || !read_ok) begin
        fail($sformatf("write and read of %h, the read %0d cycles later, cut short", ADDR_VERSION, delay));
      end
      if (value !== version_expected) begin
        fail($sformatf("read of %h beside a write to it: expected %h, got %h (read taken at %0d, write at %0d)",
                       ADDR_VERSION, version_expected, value, read_accept_edge, write_complete_edge));
      end
      read_order[read_accept_edge > write_complete_edge]++;
      reg_check(ADDR_VERSION, version_expected, "VERSION after a write beside a read");
    end
    if (read_order[0] == 0 || read_order[1] == 0) begin
      fail($sformatf("reads of %h beside a write: %0d with or before its handshake, %0d after, both needed",
                     ADDR_VERSION, read_order[0], read_order[1]));
    end

    // read and write of one register in one cycle
    for (int round = 0; round < 6; round++) begin
      logic [7:0]  address;
      logic [31:0] written;
      address   = (round % 2 == 0) ? ADDR_PILOT3 : ADDR_DELTA;
      old_value = expected_register(address);
      written   = $urandom;
      shadow_write(address, written, 4'hF);
      axi_write_read(address, written, address, value, read_edge, write_edge);
      if (read_edge <= write_edge && value !== old_value) begin
        fail($sformatf("read with a write to %h in one cycle returned %h, expected the old %h (read taken at %0d, write at %0d)",
                       address, value, old_value, read_edge, write_edge));
      end
      if (read_edge > write_edge && value !== expected_register(address)) begin
        fail($sformatf("read after a write to %h returned %h, expected %h", address, value,
                       expected_register(address)));
      end
      reg_check(address, expected_register(address), "after the colliding write");
      written = $urandom;
      shadow_write(ADDR_PILOT0, written, 4'hF);
      axi_write_read(ADDR_PILOT0, written, ADDR_FLOOR, value, read_edge, write_edge);
      if (value !== expected_register(ADDR_FLOOR)) begin
        fail($sformatf("FLOOR read beside a PILOT0 write: %h, expected %h", value, expected_register(ADDR_FLOOR)));
      end
      reg_check(ADDR_PILOT0, expected_register(ADDR_PILOT0), "PILOT0 written beside a FLOOR read");
    end

    // responses held back, one write and one read outstanding
    bready_mode = 1;
    rready_mode = 1;
    for (int round = 0; round < 40; round++) begin
      reg_write(8'(ADDR_PILOT0 + 4 * (round % 4)), $urandom);
      reg_check(8'(ADDR_PILOT0 + 4 * (round % 4)), expected_register(8'(ADDR_PILOT0 + 4 * (round % 4))),
                "with random bready and rready");
    end
    bready_mode = 0;
    rready_mode = 0;

    // COMMAND reads 0 and acts only with byte 0
    program_case();
    reg_write(ADDR_FLOOR, FIELD19_MASK);
    traffic_on();
    wait_status(STATUS_ALIGNED, 1'b1, 400, "alignment on traffic");
    wait_status(STATUS_FLOOR_HIT, 1'b1, 3000, "FLOOR_HIT at the highest floor");
    traffic_off();
    ticks(400);
    reg_write_full(ADDR_COMMAND, COMMAND_CLEAR_FLOOR, 4'b1110, ORDER_TOGETHER, 0);
    ticks(8);
    status_bit(STATUS_FLOOR_HIT, flag);
    if (!flag) begin
      fail("COMMAND without byte 0 cleared FLOOR_HIT");
    end
    reg_check(ADDR_COMMAND, 32'd0, "COMMAND read");
    reg_write_full(ADDR_COMMAND, COMMAND_CLEAR_FLOOR, 4'b0001, ORDER_W_FIRST, 2);
    ticks(8);
    status_bit(STATUS_FLOOR_HIT, flag);
    if (flag) begin
      fail("COMMAND byte 0 did not clear FLOOR_HIT");
    end

    // mode commands and restart
    reg_write(ADDR_FLOOR, FLOOR_RESET);
    traffic_on();
    wait_status(STATUS_WEIGHTS, 1'b1, 3000, "weights valid on traffic");
    reg_write(ADDR_COMMAND, COMMAND_TRACK);
    wait_status(STATUS_TRACKING, 1'b1, 600, "tracking after COMMAND");
    reg_check(ADDR_VERSION, version_expected, "VERSION in tracking");
    reg_write(ADDR_COMMAND, COMMAND_ACQUIRE);
    wait_status(STATUS_TRACKING, 1'b0, 600, "acquisition after COMMAND");
    reg_write(ADDR_COMMAND, COMMAND_RESTART);
    wait_status(STATUS_WEIGHTS, 1'b0, 600, "weights cleared by restart");
    for (int index = 0; index < 8; index++) begin
      reg_check(8'(ADDR_WEIGHT0_I + 4 * index), 32'd0, "weights after restart");
    end

    // register reset alone in mid-traffic
    reg_reset_pulse();
    version_first_cycle("register reset alone");
    traffic_off();
  endtask

  // ==========================================================================
  // Short frame
  // ==========================================================================

  // The workload case's samples with the frame markers moved, so that a frame
  // of 40 symbols follows three of 64. Symbols before the short frame are
  // those of the case, and later ones are not defined to the bit.
  localparam int FRAMES                 = 13;
  localparam int SHORT_FRAME            = 3;
  localparam int FRAME_LENGTHS [FRAMES] = '{64, 64, 64, 40, 64, 64, 64, 64, 64, 64, 64, 64, 64};
  localparam int SOLVE_PERIOD           = 32;

  function automatic int frame_first(int frame);
    int first;
    first = 0;
    for (int index = 0; index < frame; index++) begin
      first += FRAME_LENGTHS[index];
    end
    return first;
  endfunction

  // Symbol index, counted from the frame's marker
  function automatic int frame_index(int symbol);
    for (int frame = FRAMES - 1; frame >= 0; frame--) begin
      if (symbol >= frame_first(frame)) begin
        return symbol - frame_first(frame);
      end
    end
    return -1;
  endfunction

  function automatic bit is_publication(int symbol);
    return frame_index(symbol) % SOLVE_PERIOD == SOLVE_PERIOD / 2;
  endfunction

  // Publication symbols from the given symbol up to the one before the
  // other. The first one after the restart at symbol 0 finds no set.
  function automatic int publications_between(int first, int last);
    int count;
    count = 0;
    for (int symbol = first; symbol < last; symbol++) begin
      count += (is_publication(symbol) && symbol > SOLVE_PERIOD / 2);
    end
    return count;
  endfunction

  // SOLVES counts a publication after the edge that takes the symbol's last
  // sample and at the latest one cycle after the symbol is first offered. The
  // reads at a read point must load after that window of the publication
  // symbol before it and before the window of the one after it.
  task automatic check_read_window(input int symbol, input int first_load, input int last_load);
    int last_publication;
    int next_publication;
    last_publication = symbol - 1;
    while (last_publication >= 0 && !is_publication(last_publication)) begin
      last_publication--;
    end
    next_publication = symbol;
    while (next_publication < frame_first(FRAMES) && !is_publication(next_publication)) begin
      next_publication++;
    end
    if (last_publication >= 0
        && (offer_edge[last_publication] < 0 || offer_edge[last_publication] + 1 >= first_load)) begin
      fail($sformatf("read at symbol %0d loaded at edge %0d, publication symbol %0d offered at edge %0d", symbol,
                     first_load, last_publication, offer_edge[last_publication]));
    end
    if (next_publication < frame_first(FRAMES) && last_sample_taken(next_publication)
        && later_edge(2 * next_publication + 1) < last_load) begin
      fail($sformatf("read at symbol %0d loaded at edge %0d, publication symbol %0d took its last sample at edge %0d",
                     symbol, last_load, next_publication, later_edge(2 * next_publication + 1)));
    end
  endtask

  // SOLVES is read at index 0 and 32 of every frame, 16 symbols from the
  // publication symbols on either side. Weight sets published before the
  // short frame are compared with the case.
  task automatic run_short_frame();
    int          symbols;
    int          short_first;
    int          symbol;
    int          previous_symbol;
    int          advance;
    int          expected;
    int          rows;
    int          progress_edge;
    int          progress_count;
    int          first_load;
    logic [31:0] solves;
    logic [31:0] previous;
    logic [31:0] frame_solves [FRAMES][2];

    symbols     = frame_first(FRAMES);
    short_first = frame_first(SHORT_FRAME);
    if (2 * symbols > case_samples || short_first > case_symbols) begin
      fail($sformatf("case %s holds %0d samples, %0d needed", case_name, case_samples, 2 * symbols));
    end
    for (int sample = 0; sample < 2 * symbols; sample++) begin
      frame_start[sample] = 1'b0;
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_start[2 * frame_first(frame)] = 1'b1;
    end

    // registers at reset values, pilot table of the case
    power_on();
    for (int index = 0; index < cmd_first_timed; index++) begin
      if (case_cmd[index][39:32] >= ADDR_PILOT0 && case_cmd[index][39:32] <= ADDR_PILOT3) begin
        reg_write(case_cmd[index][39:32], case_cmd[index][31:0]);
      end
    end
    reg_check(ADDR_CONTROL, CONTROL_RESET, "CONTROL before the stream");
    reg_check(ADDR_DELTA, DELTA_RESET, "DELTA before the stream");
    reg_check(ADDR_FLOOR, FLOOR_RESET, "FLOOR before the stream");

    cmd_next      = cmd_count;
    pass_samples  = 2 * symbols;
    solves_seen   = 0;
    frame_plan_on = 1'b1;
    symbols_expect(SYM_COMPARE, symbols);
    sym_exact = short_first;
    stream_begin(0, 0, -1, -1, pass_samples, 1'b0);

    previous        = 32'd0;
    previous_symbol = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int index = 0; index < FRAME_LENGTHS[frame]; index += SOLVE_PERIOD) begin
        symbol = frame_first(frame) + index;
        serve_until_symbol(symbol);
        reg_read(ADDR_SOLVES, solves);
        first_load = read_accept_edge + 2;
        if ($isunknown(solves)) begin
          fail($sformatf("SOLVES read %h at symbol %0d", solves, symbol));
        end
        advance  = solves - previous;
        expected = publications_between(previous_symbol, symbol);
        if (advance != expected) begin
          fail($sformatf("SOLVES advanced by %0d from symbol %0d to %0d (frame %0d, index %0d), expected %0d: %0d then %0d",
                         advance, previous_symbol, symbol, frame, index, expected, previous, solves));
        end
        if (symbol <= short_first) begin
          for (int publication = previous; publication < solves; publication++) begin
            check_weights(publication);
            solves_seen++;
          end
        end
        check_read_window(symbol, first_load, read_accept_edge + 2);
        frame_solves[frame][index / SOLVE_PERIOD] = solves;
        previous        = solves;
        previous_symbol = symbol;
      end
    end

    // every symbol once, then 400 cycles for any extra one
    progress_edge  = edge_count;
    progress_count = sym_count;
    while (sym_count < sym_expected || edge_count - progress_edge < 400) begin
      tick();
      if (sym_count != progress_count) begin
        progress_count = sym_count;
        progress_edge  = edge_count;
      end else if (sym_count < sym_expected && edge_count - progress_edge > 3000) begin
        fail($sformatf("output stopped after %0d of %0d symbols (stream at %0d and %0d samples)", sym_count,
                       sym_expected, stream_sent[0], stream_sent[1]));
      end
    end
    if (!stream_done()) begin
      fail("the stream did not finish");
    end
    if (latency_checked != symbols) begin
      fail($sformatf("%0d of %0d symbols offered 14 cycles after their last sample", latency_checked, symbols));
    end

    // counters at the end
    reg_read(ADDR_SOLVES, solves);
    if ($isunknown(solves)) begin
      fail($sformatf("SOLVES read %h at the end", solves));
    end
    expected = publications_between(previous_symbol, symbols);
    if (solves - previous != expected) begin
      fail($sformatf("SOLVES advanced by %0d from symbol %0d to the end, expected %0d", solves - previous,
                     previous_symbol, expected));
    end
    rows = 0;
    for (int index = 0; index < symbols; index++) begin
      rows += (frame_index(index) % ((rotators == 1) ? 4 : 2) == 0);
    end
    reg_check(ADDR_SYMBOLS, 32'(symbols), "SYMBOLS after the short frame");
    reg_check(ADDR_ROWS_ABSORBED, 32'(rows), "ROWS_ABSORBED after the short frame");
    reg_check(ADDR_ROWS_DROPPED, 32'd0, "ROWS_DROPPED after the short frame");

    for (int frame = 0; frame < FRAMES; frame++) begin
      $display("frame %0d, %0d symbols from symbol %0d: SOLVES %0d at index 0, %0d at index 32", frame,
               FRAME_LENGTHS[frame], frame_first(frame), frame_solves[frame][0], frame_solves[frame][1]);
    end
    $display("SOLVES %0d at the end, %0d symbols, %0d rows, %0d weight sets matched, %0d symbol latencies checked",
             solves, sym_count, rows, solves_seen, latency_checked);
    advance = frame_solves[SHORT_FRAME + 9][0] - frame_solves[SHORT_FRAME + 1][0];
    $display("FIGURE short_frame_solves %0d", advance);
    if (advance != 16) begin
      fail($sformatf("SOLVES advanced by %0d over the 8 frames after the short frame, expected 16", advance));
    end
    frame_plan_on = 1'b0;
    sym_exact     = ENDLESS;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int max_cycles;
  int rotators;

  initial begin : watchdog
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 600000;
    end
    wait (edge_count >= max_cycles);
    fail($sformatf("watchdog after %0d cycles", max_cycles));
  end

  initial begin : main
    string suffix;
    core_low_run          = 0;
    core_high_run         = 0;
    core_last_low_run     = 0;
    reg_low_run           = 0;
    reg_high_run          = 0;
    reg_last_low_run      = 0;
    core_release_edge     = 0;
    reg_release_edge      = 0;
    core_assert_edge      = 0;
    reg_assert_edge       = 0;
    write_address_pending = 1'b0;
    write_data_pending    = 1'b0;
    read_pending          = 1'b0;
    b_held                = 1'b0;
    r_held                = 1'b0;
    responses_b           = 0;
    responses_r           = 0;
    version_reads         = 0;
    stream_loop           = 1'b0;
    stream_samples        = 0;
    sym_expected          = 0;
    sym_exact             = ENDLESS;
    poll_weights          = 1'b0;
    poll_error            = 1'b0;
    error_aimed           = 0;
    error_aim_count       = 0;
    error_cleared         = 0;
    error_near            = '{default: 0};
    error_either          = '{default: 0};
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 8'd0;
    armed       = 1'b1;
    bready_mode = 0;
    rready_mode = 0;
    gap_mode    = 0;
    master_idle();
    drive_response_ready();
    shadow_reset();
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
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "restart", "config", "fullscale", "branchloss",
        "midperiod":                                    case_name = test_name;
        "resets":                                       case_name = "restart";
        default:                                        case_name = "workload";
      endcase
    end
    load_case({case_name, suffix});
    both_reset_pulse();
    version_first_cycle("power-up");

    case (test_name)
      "workload":     run_workload();
      "resets":       run_resets();
      "random":       run_random();
      "skew":         run_skew();
      "backpressure": run_backpressure();
      "regs":         run_regs();
      "restart",
      "config",
      "fullscale",
      "branchloss":   run_case();
      "midperiod":    run_midperiod();
      "shortframe":   run_short_frame();
      default:        fail({"unknown test ", test_name});
    endcase
    reg_check(ADDR_VERSION, version_expected, "VERSION at the end of the run");
    $display("VERSION %h read %0d times", version_expected, version_reads);

    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
