// =============================================================================
// tb_weight_solver.sv
// Unit testbench of the weight solver
// =============================================================================

module tb_weight_solver;

  localparam int WORDS_PER_CASE = 24;
  localparam int MAX_CASES      = 2048;
  localparam int PERIOD_CYCLES  = 256;
  localparam int STROBE_CYCLE   = 128;
  localparam int SOLVE_CYCLES   = 48;
  localparam int RESET_CYCLES   = 16;

  // Timing of a period's snapshot writes
  localparam int EARLY          = 0;
  localparam int LATE           = 1;
  localparam int VERY_LATE      = 2;
  localparam int STRADDLE       = 3;

  // Start of a period
  localparam int CONTINUE       = 0;
  localparam int RESTART        = 1;
  localparam int CORE_RESET     = 2;
  localparam int RESTART_WAIT   = 3;
  localparam int WAIT_CYCLE     = 110;

  logic                  clk;
  logic                  rst;
  logic                  scan_en;
  logic                  wb_valid;
  logic [3:0]            wb_entry;
  logic [19:0]           wb_re;
  logic [19:0]           wb_im;
  logic                  wb_snap;
  logic [18:0]           floor;
  logic                  publish_strobe;
  logic                  opening_strobe;
  logic                  restart;
  logic [3:0][1:0][17:0] weights;
  logic                  floor_hit_pulse;
  logic                  published_pulse;
  logic                  busy;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  irc_weight_solver u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid),
    .wb_entry        (wb_entry),
    .wb_re           (wb_re),
    .wb_im           (wb_im),
    .wb_snap         (wb_snap),
    .floor           (floor),
    .opening_strobe  (opening_strobe),
    .publish_strobe  (publish_strobe),
    .restart         (restart),
    .weights         (weights),
    .floor_hit_pulse (floor_hit_pulse),
    .published_pulse (published_pulse),
    .busy            (busy)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [39:0] vectors [WORDS_PER_CASE * MAX_CASES + 1];
  int          case_count;

  function automatic logic [39:0] entry_word(int index, int entry);
    return vectors[1 + index * WORDS_PER_CASE + entry];
  endfunction

  function automatic logic [18:0] case_floor(int index);
    return vectors[1 + index * WORDS_PER_CASE + 14][18:0];
  endfunction

  function automatic logic [3:0][1:0][17:0] case_weights(int index);
    logic [3:0][1:0][17:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i][0] = vectors[1 + index * WORDS_PER_CASE + 15 + 2 * i][17:0];
      result[i][1] = vectors[1 + index * WORDS_PER_CASE + 16 + 2 * i][17:0];
    end
    return result;
  endfunction

  function automatic int case_hits(int index);
    return int'(vectors[1 + index * WORDS_PER_CASE + 23]);
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int                    errors;
  int                    cycle;
  int                    period_start [MAX_CASES + 2];
  int                    period_timing [MAX_CASES + 1];
  logic                  strobe_skip [MAX_CASES + 1];
  logic                  case_published [MAX_CASES + 1];
  int                    slot_kind [PERIOD_CYCLES];
  int                    slot_entry [PERIOD_CYCLES];
  int                    last_slot;

  logic [3:0][1:0][17:0] active_model;
  logic [3:0][1:0][17:0] active_next;
  logic                  pulse_expected;
  logic                  pulse_next;
  int                    pending_case;
  logic                  pending_aged;
  logic                  job_aged;
  int                    solving_case;
  int                    rise_expected;
  int                    rise_cycle;
  int                    hits_counted;
  int                    last_write_cycle;
  int                    first_write_cycle;
  logic                  busy_previous;
  logic                  abort_next;
  logic                  abort_now;

  int                    solves;
  int                    aborted;
  int                    publications;
  int                    hits_total;
  int                    latency;
  logic                  overlap_test;
  logic                  corrupt_test;
  logic                  overlap_done;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Snapshot writes at distinct cycles of the window, noise elsewhere
  task automatic plan_period(int timing);
    int low;
    int high;
    int order [14];
    logic [7:0] position;
    for (int c = 0; c < PERIOD_CYCLES; c++) begin
      slot_kind[c]  = ($urandom_range(0, 3) == 0) ? 2 : 0;
      slot_entry[c] = $urandom_range(0, 13);
    end
    case (timing)
      EARLY:    begin low = 24;  high = 100; end
      LATE:     begin low = 136; high = 200; end
      STRADDLE: begin low = 110; high = 160; end
      default:  begin low = 200; high = 250; end
    endcase
    for (int e = 0; e < 14; e++) begin
      order[e] = e;
    end
    order.shuffle();
    for (int e = 0; e < 14; e++) begin
      if (timing == STRADDLE && e == 13) begin
        low  = 165;
        high = 170;
      end
      do begin
        position = 8'($urandom_range(high - 1, low));
      end while (slot_kind[position] == 1);
      slot_kind[position]  = 1;
      slot_entry[position] = order[e];
    end
    last_slot = 0;
    for (int c = 0; c < PERIOD_CYCLES; c++) begin
      if (slot_kind[c] == 1) begin
        last_slot = c;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks of one cycle, sampled at the falling edge
  // ---------------------------------------------------------------------------

  task automatic check_cycle(int period);
    abort_now = abort_next;
    abort_next = 1'b0;

    if (weights !== active_model) begin
      fail($sformatf("weights %h, expected %h", weights, active_model));
    end
    if (published_pulse !== pulse_expected) begin
      fail($sformatf("published_pulse %b, expected %b", published_pulse, pulse_expected));
    end

    if (floor_hit_pulse === 1'b1) begin
      hits_counted++;
      hits_total++;
    end

    if (busy === 1'b1 && busy_previous !== 1'b1) begin
      rise_cycle   = cycle;
      solving_case = period;
      hits_counted = 0;
      if (rise_expected != cycle) begin
        fail($sformatf("solve started, expected at cycle %0d", rise_expected));
      end
      rise_expected = -1;
    end

    if (busy !== 1'b1 && busy_previous === 1'b1) begin
      if (abort_now) begin
        aborted++;
      end else begin
        solves++;
        if (cycle - rise_cycle != SOLVE_CYCLES) begin
          fail($sformatf("solve took %0d cycles", cycle - rise_cycle));
        end
        if (hits_counted != case_hits(solving_case)) begin
          fail($sformatf("case %0d: %0d floor hits, expected %0d", solving_case, hits_counted, case_hits(solving_case)));
        end
        if (rise_cycle == last_write_cycle + 3) begin
          latency = cycle - last_write_cycle;
        end
        pending_case = solving_case;
        pending_aged = job_aged | publish_strobe;
      end
    end

    if (busy !== 1'b1 && busy_previous !== 1'b1 && floor_hit_pulse === 1'b1 && !abort_now) begin
      fail("floor hit outside a solve");
    end

    if (busy === 1'bx || floor_hit_pulse === 1'bx || published_pulse === 1'bx) begin
      fail("control output unknown");
    end

    busy_previous = busy;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic idle_bus();
    wb_valid = 1'b0;
    wb_snap  = 1'($urandom);
    wb_entry = 4'($urandom);
    wb_re    = 20'($urandom);
    wb_im    = 20'($urandom);
  endtask

  task automatic clear_model();
    active_next  = '0;
    pending_case = -1;
    pending_aged = 1'b0;
    job_aged     = 1'b0;
    abort_next   = busy;
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.mem";
    end
    overlap_test = $test$plusargs("overlap");
    corrupt_test = $test$plusargs("corrupt");
    $readmemh(path, vectors);
    case_count = int'(vectors[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "no vectors in %s", path);
    end
    if (corrupt_test) begin
      vectors[1 + 3 * WORDS_PER_CASE + 15][0] = ~vectors[1 + 3 * WORDS_PER_CASE + 15][0];
    end

    // Period plan
    case_published = '{default: 1'b0};
    for (int k = 0; k <= case_count + 1; k++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (k == 0) begin
        period_start[k] = RESTART;
      end else if (pick < 8) begin
        period_start[k] = RESTART;
      end else if (pick < 11) begin
        period_start[k] = CORE_RESET;
      end else if (pick < 14) begin
        period_start[k] = RESTART_WAIT;
      end else begin
        period_start[k] = CONTINUE;
      end
    end
    for (int k = 0; k <= case_count; k++) begin
      // The core never skips a publication symbol within a frame
      strobe_skip[k] = 1'b0;
    end
    for (int k = 0; k <= case_count; k++) begin
      if (period_start[k] == RESTART_WAIT || strobe_skip[k]) begin
        period_timing[k] = EARLY;
      end else if (k > 0 && strobe_skip[k - 1]) begin
        period_timing[k] = STRADDLE;
      end else if (period_start[k + 1] inside {RESTART, CORE_RESET} && $urandom_range(0, 1) == 1) begin
        period_timing[k] = VERY_LATE;
      end else begin
        period_timing[k] = $urandom_range(0, 1);
      end
    end

    errors         = 0;
    cycle          = 0;
    solves         = 0;
    aborted        = 0;
    publications   = 0;
    hits_total     = 0;
    latency        = -1;
    overlap_done   = 1'b0;
    rise_expected  = -1;
    busy_previous  = 1'b0;
    abort_next     = 1'b0;
    pending_case   = -1;
    pending_aged   = 1'b0;
    job_aged       = 1'b0;
    active_model   = '0;
    active_next    = '0;
    pulse_expected = 1'b0;
    pulse_next     = 1'b0;

    rst            = 1'b1;
    scan_en        = 1'b0;
    publish_strobe = 1'b0;
    opening_strobe = 1'b0;
    restart        = 1'b0;
    floor          = '0;
    idle_bus();
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;

    for (int k = 0; k <= case_count; k++) begin
      logic snapshot_seen;
      snapshot_seen = 1'b0;
      plan_period(period_timing[k]);

      for (int c = 0; c < PERIOD_CYCLES; c++) begin
        @(negedge clk);
        cycle++;
        active_model   = active_next;
        pulse_expected = pulse_next;
        pulse_next     = 1'b0;
        check_cycle(k);

        // Opening symbol
        rst            = 1'b0;
        restart        = 1'b0;
        publish_strobe = 1'b0;
        opening_strobe = 1'b0;
        if (c == 0) begin
          opening_strobe = 1'b1;
          job_aged       = 1'b0;
          if (k < case_count) begin
            floor = case_floor(k);
          end
          if (period_start[k] == RESTART) begin
            restart = 1'b1;
            clear_model();
          end
        end
        if (period_start[k] == RESTART_WAIT && c == WAIT_CYCLE) begin
          restart = 1'b1;
          clear_model();
          rise_expected = -1;
        end
        if (period_start[k] == CORE_RESET && c < RESET_CYCLES) begin
          rst = 1'b1;
          if (c == 0) begin
            clear_model();
          end
        end

        // Publication symbol
        if (c == STROBE_CYCLE && !strobe_skip[k]) begin
          publish_strobe = 1'b1;
          if (pending_case >= 0 && !pending_aged) begin
            pending_aged = 1'b1;
          end else if (pending_case >= 0) begin
            active_next  = case_weights(pending_case);
            pulse_next   = 1'b1;
            case_published[pending_case] = 1'b1;
            pending_case = -1;
            publications++;
          end
          if (k > 0 && period_start[k] == CONTINUE && !strobe_skip[k - 1] &&
              period_start[k - 1] inside {CONTINUE, RESTART, CORE_RESET} && !case_published[k - 1]) begin
            fail($sformatf("case %0d not solved by its publication (start %0d, timing %0d)",
                           k - 1, period_start[k - 1], period_timing[k - 1]));
          end
          job_aged = 1'b1;
        end

        // Write-back bus
        if (overlap_test && !overlap_done && busy === 1'b1 && cycle - rise_cycle == 5) begin
          wb_valid     = 1'b1;
          wb_snap      = 1'b1;
          wb_entry     = 4'd0;
          wb_re        = 20'($urandom);
          wb_im        = 20'($urandom);
          overlap_done = 1'b1;
        end else if (k < case_count && slot_kind[c] == 1) begin
          logic [39:0] word;
          word     = entry_word(k, slot_entry[c]);
          wb_valid = 1'b1;
          wb_snap  = 1'b1;
          wb_entry = 4'(slot_entry[c]);
          wb_re    = word[19:0];
          wb_im    = word[39:20];
          last_write_cycle = cycle;
          if (!snapshot_seen) begin
            first_write_cycle = cycle;
          end
          snapshot_seen = 1'b1;

          // A complete snapshot waits while the previous result is pending
          if (c == last_slot) begin
            if (pending_case >= 0 && c < STROBE_CYCLE) begin
              rise_expected = cycle - c + STROBE_CYCLE + 2;
            end else begin
              rise_expected = cycle + 3;
            end
          end
        end else if (slot_kind[c] == 2) begin
          wb_valid = 1'b1;
          wb_snap  = 1'b0;
          wb_entry = 4'(slot_entry[c]);
          wb_re    = 20'($urandom);
          wb_im    = 20'($urandom);
        end else begin
          idle_bus();
        end

        // The floor is held only until it has been latched
        if (snapshot_seen && cycle >= first_write_cycle + 2) begin
          floor = 19'($urandom);
        end
      end
    end

    begin
      int kinds [4];
      int skips;
      kinds = '{default: 0};
      skips = 0;
      for (int k = 0; k <= case_count; k++) begin
        kinds[period_start[k]]++;
        skips += int'(strobe_skip[k]);
      end
      $display("periods %0d: restart %0d, core reset %0d, restart while waiting %0d, skipped strobe %0d",
               case_count + 1, kinds[RESTART], kinds[CORE_RESET], kinds[RESTART_WAIT], skips);
    end
    $display("cases %0d, solves %0d, aborted %0d, publications %0d, floor hits %0d",
             case_count, solves, aborted, publications, hits_total);
    $display("FIGURE solve_cycles %0d", SOLVE_CYCLES);
    $display("FIGURE write_to_done_cycles %0d", latency);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
