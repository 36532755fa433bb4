diff --git a/designs/irc_asap7.json b/designs/irc_asap7.json
index 108cd1d..7b3d298 100644
--- a/designs/irc_asap7.json
+++ b/designs/irc_asap7.json
@@ -115,7 +115,8 @@
       "+test=restart",
       "+test=config",
       "+test=fullscale",
-      "+test=branchloss"
+      "+test=branchloss",
+      "+test=midperiod"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/designs/irc_ihp.json b/designs/irc_ihp.json
index 46dd5bd..287d2dd 100644
--- a/designs/irc_ihp.json
+++ b/designs/irc_ihp.json
@@ -117,7 +117,8 @@
       "+test=restart",
       "+test=config",
       "+test=fullscale",
-      "+test=branchloss"
+      "+test=branchloss",
+      "+test=midperiod"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 61a747d..966cc0c 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,7 +16,7 @@ if __package__ in (None, ""):
 from model.arith import to_signed, to_unsigned
 from model.deskew import Sample
 from model.loches import PERIOD, TRACKING, LochesIrc
-from model.registers import (BEFORE_STREAM, COMMAND, COMMAND_RESTART, COMMAND_TRACK,
+from model.registers import (BEFORE_STREAM, COMMAND, COMMAND_ACQUIRE, COMMAND_RESTART, COMMAND_TRACK,
                              CONTROL, DELTA, FLOOR, Write, control_word, pilot_writes)
 from model.stimulus import Channel, Stimulus, polar
 
@@ -165,7 +165,31 @@ def branchloss():
     return Case("branchloss", stimulus, writes)
 
 
-CASES = (workload, restart, config, fullscale, branchloss)
+# Mode changes, a QAM change and a restart fall on symbols of index 32 of the
+# 64-symbol pilot period, and a second restart on index 0.
+def midperiod():
+    seed     = 606
+    pilots   = pilot_table(seed)
+    channel  = Channel(DESIRED, scaled(OTHER, 0.6), noise=14.0)
+    stimulus = Stimulus(seed, FRAME, pilots)
+    stimulus.append(672, channel)
+    stimulus.append(384, channel, qam=1)
+    stimulus.append(256, channel, qam=2)
+    stimulus.append(928, channel)
+    stimulus.append(160, channel, qam=2)
+    stimulus.append(160, channel)
+    writes = (before_stream((CONTROL, control_word(1, 6)))
+              + pilot_writes(pilots)
+              + at_opening(672, (COMMAND, COMMAND_TRACK))
+              + at_opening(1056, (CONTROL, control_word(2, 6)))
+              + at_opening(1312, (COMMAND, COMMAND_RESTART))
+              + at_opening(1920, (COMMAND, COMMAND_RESTART))
+              + at_opening(2240, (COMMAND, COMMAND_TRACK))
+              + at_opening(2400, (COMMAND, COMMAND_ACQUIRE)))
+    return Case("midperiod", stimulus, writes)
+
+
+CASES = (workload, restart, config, fullscale, branchloss, midperiod)
 
 
 # ----------------------------------------------------------------------------
diff --git a/tb/irc_tb_pkg.sv b/tb/irc_tb_pkg.sv
index ae6f0f0..b2c5ea9 100644
--- a/tb/irc_tb_pkg.sv
+++ b/tb/irc_tb_pkg.sv
@@ -19,6 +19,7 @@ package irc_tb_pkg;
   localparam logic [7:0] ADDR_ROWS_DROPPED  = 8'h1C;
   localparam logic [7:0] ADDR_SOLVES        = 8'h20;
   localparam logic [7:0] ADDR_SYMBOLS       = 8'h24;
+  localparam logic [7:0] ADDR_ERROR_POWER   = 8'h28;
   localparam logic [7:0] ADDR_PILOT0        = 8'h30;
   localparam logic [7:0] ADDR_PILOT1        = 8'h34;
   localparam logic [7:0] ADDR_PILOT2        = 8'h38;
@@ -34,6 +35,7 @@ package irc_tb_pkg;
   localparam logic [31:0] DELTA_RESET   = 32'h0000_0400;
   localparam logic [31:0] FLOOR_RESET   = 32'h0000_0010;
   localparam logic [31:0] FIELD19_MASK  = 32'h0007_FFFF;
+  localparam logic [31:0] ERROR_FULL    = 32'hFFFF_FFFF;
 
   localparam int STATUS_ALIGNED   = 0;
   localparam int STATUS_TRACKING  = 1;
@@ -56,6 +58,19 @@ package irc_tb_pkg;
   localparam int MAX_COMMANDS = 256;
   localparam int NO_SYMBOL    = 16'hFFFF;
 
+  // --------------------------------------------------------------------------
+  // ERROR_POWER update
+  // --------------------------------------------------------------------------
+
+  // A symbol's update edge is ERROR_LATENCY edges after its last branch
+  // transfer when it waits for nothing, and at most ERROR_AFTER_OFFER edges
+  // after it is first offered when it waits. Held values shorter than
+  // ERROR_HELD symbols need not be read.
+  localparam int ERROR_LATENCY     = 16;
+  localparam int ERROR_AFTER_OFFER = 2;
+  localparam int ERROR_HELD        = 32;
+  localparam int PILOT_PERIOD      = 64;
+
   // --------------------------------------------------------------------------
   // Register write model
   // --------------------------------------------------------------------------
@@ -109,7 +124,7 @@ package irc_tb_pkg;
   endfunction
 
   function automatic bit is_dynamic(logic [7:0] address);
-    return (address >= ADDR_STATUS && address <= ADDR_SYMBOLS)
+    return (address >= ADDR_STATUS && address <= ADDR_ERROR_POWER)
            || (address >= ADDR_WEIGHT0_I && address < ADDR_WEIGHT0_I + 8'h20);
   endfunction
 
diff --git a/tb/loches_irc_pair_tb.sv b/tb/loches_irc_pair_tb.sv
index 492720c..ca85d88 100644
--- a/tb/loches_irc_pair_tb.sv
+++ b/tb/loches_irc_pair_tb.sv
@@ -186,6 +186,7 @@ module loches_irc_pair_tb;
   logic [24:0] case_br0          [2 * MAX_SAMPLES];
   logic [24:0] case_br1          [2 * MAX_SAMPLES];
   logic [31:0] case_sym          [2 * MAX_SYMBOLS];
+  logic [31:0] case_error        [2 * MAX_SYMBOLS];
   logic [31:0] case_weight       [2 * MAX_WEIGHTS];
   logic [55:0] case_cmd          [2 * MAX_COMMANDS];
   logic [31:0] case_meta         [16];
@@ -206,6 +207,24 @@ module loches_irc_pair_tb;
     $fclose(descriptor);
   endtask
 
+  // Lines other than comments and blank lines
+  function automatic int count_words(input string path);
+    int    descriptor;
+    int    count;
+    string line;
+    count      = 0;
+    descriptor = $fopen(path, "r");
+    while (descriptor != 0 && $fgets(line, descriptor) > 0) begin
+      if (line.len() > 1 && line.substr(0, 1) != "//") begin
+        count++;
+      end
+    end
+    if (descriptor != 0) begin
+      $fclose(descriptor);
+    end
+    return count;
+  endfunction
+
   task automatic load_case(input int instance_index, input string name);
     string folder;
     int    base;
@@ -217,6 +236,7 @@ module loches_irc_pair_tb;
     require_file({folder, "/weights.mem"});
     require_file({folder, "/cmd.mem"});
     require_file({folder, "/meta.mem"});
+    require_file({folder, "/error.mem"});
     for (int index = 0; index < MAX_COMMANDS; index++) begin
       case_cmd[instance_index * MAX_COMMANDS + index] = {56{1'b1}};
     end
@@ -239,6 +259,11 @@ module loches_irc_pair_tb;
     $readmemh({folder, "/br0.mem"}, case_br0, instance_index * MAX_SAMPLES);
     $readmemh({folder, "/br1.mem"}, case_br1, instance_index * MAX_SAMPLES);
     $readmemh({folder, "/sym.mem"}, case_sym, instance_index * MAX_SYMBOLS);
+    $readmemh({folder, "/error.mem"}, case_error, instance_index * MAX_SYMBOLS);
+    if (count_words({folder, "/error.mem"}) != case_symbols[instance_index]) begin
+      fail($sformatf("case %s: error.mem holds %0d words for %0d symbols", name, count_words({folder, "/error.mem"}),
+                     case_symbols[instance_index]));
+    end
     if (case_publications[instance_index] > 0) begin
       $readmemh({folder, "/weights.mem"}, case_weight, instance_index * MAX_WEIGHTS);
     end
@@ -385,6 +410,7 @@ module loches_irc_pair_tb;
 
   int take_edge       [2][4];
   int latency_checked [2];
+  int offer_edge      [2][MAX_SYMBOLS];
 
   function automatic int later_edge(int unit, int sample);
     if (sample_edge[unit][0][sample] > sample_edge[unit][1][sample]) begin
@@ -427,6 +453,9 @@ module loches_irc_pair_tb;
       for (int index = 0; index < 4; index++) begin
         take_edge[unit][index] = -ENDLESS;
       end
+      for (int index = 0; index < MAX_SYMBOLS; index++) begin
+        offer_edge[unit][index] = -1;
+      end
     end
     forever begin
       @(negedge clk);
@@ -453,6 +482,7 @@ module loches_irc_pair_tb;
 
         // issue latency of a newly offered symbol
         if (sym_tvalid[unit] === 1'b1 && !held[unit] && sym_count[unit] < case_symbols[unit]) begin
+          offer_edge[unit][sym_count[unit]] = edge_count;
           check_latency(unit, sym_count[unit]);
         end
 
@@ -527,6 +557,8 @@ module loches_irc_pair_tb;
     master_idle(unit);
   endtask
 
+  int read_accept_edge [2];
+
   task automatic reg_read(input int unit, input logic [7:0] address, output logic [31:0] data);
     bit address_fire;
     bit response_fire;
@@ -542,8 +574,9 @@ module loches_irc_pair_tb;
         fail($sformatf("instance %0d: read of %h not taken", unit, address));
       end
     end while (!address_fire);
-    cfg_arvalid[unit] = 1'b0;
-    waited            = 0;
+    read_accept_edge[unit] = edge_count - 1;
+    cfg_arvalid[unit]      = 1'b0;
+    waited                 = 0;
     do begin
       response_fire = (cfg_rvalid[unit] === 1'b1);
       data          = cfg_rdata[unit];
@@ -567,6 +600,97 @@ module loches_irc_pair_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Error power
+  // ==========================================================================
+
+  // Line n of error.mem is the value from symbol n's update edge on, which
+  // lies between ERROR_LATENCY edges after its last sample and
+  // ERROR_AFTER_OFFER edges after it is first offered. A read whose data
+  // register loads at edge L returns the value of the last symbol updated
+  // before L, or where the update edge is L itself, the value before or after.
+  int error_known    [2];
+  int error_possible [2];
+  int error_reads    [2];
+  int error_held     [2];
+  bit error_seen     [2][MAX_SYMBOLS];
+
+  function automatic logic [31:0] error_after(int unit, int symbol);
+    return (symbol < 0) ? 32'd0 : case_error[unit * MAX_SYMBOLS + symbol];
+  endfunction
+
+  function automatic int next_change(int unit, int symbol);
+    int next;
+    next = symbol + 1;
+    while (next < case_symbols[unit] && error_after(unit, next) === error_after(unit, next - 1)) begin
+      next++;
+    end
+    return next;
+  endfunction
+
+  function automatic bit last_sample_taken(int unit, int symbol);
+    return sample_edge[unit][0][2 * symbol + 1] >= 0 && sample_edge[unit][1][2 * symbol + 1] >= 0;
+  endfunction
+
+  task automatic error_read(input int unit, input string what);
+    logic [31:0] value;
+    int          load_edge;
+    int          first;
+    int          last;
+    bit          matched;
+    reg_read(unit, ADDR_ERROR_POWER, value);
+    load_edge = read_accept_edge[unit] + 2;
+    while (error_known[unit] + 1 < case_symbols[unit] && offer_edge[unit][error_known[unit] + 1] >= 0
+           && offer_edge[unit][error_known[unit] + 1] + ERROR_AFTER_OFFER < load_edge) begin
+      error_known[unit]++;
+    end
+    while (error_possible[unit] + 1 < case_symbols[unit] && last_sample_taken(unit, error_possible[unit] + 1)
+           && later_edge(unit, 2 * error_possible[unit] + 3) + ERROR_LATENCY <= load_edge) begin
+      error_possible[unit]++;
+    end
+    first   = (error_known[unit] < error_possible[unit]) ? error_known[unit] : error_possible[unit];
+    last    = (error_known[unit] < error_possible[unit]) ? error_possible[unit] : error_known[unit];
+    matched = 1'b0;
+    for (int symbol = first; symbol <= last; symbol++) begin
+      if (value === error_after(unit, symbol)) begin
+        matched = 1'b1;
+        if (symbol >= 0) begin
+          error_seen[unit][symbol] = 1'b1;
+        end
+      end
+    end
+    error_reads[unit]++;
+    if (!matched) begin
+      fail($sformatf("instance %0d, case %s, %s: ERROR_POWER %h with the data register loaded at edge %0d, expected %h, the value after symbol %0d%s",
+                     unit, case_name[unit], what, value, load_edge, error_after(unit, first), first,
+                     (error_after(unit, last) === error_after(unit, first)) ? ""
+                         : $sformatf(", or %h after symbol %0d", error_after(unit, last), last)));
+    end
+  endtask
+
+  // Every value held for ERROR_HELD symbols or more, and the last, was read
+  task automatic error_coverage(input int unit);
+    int start;
+    int next;
+    bit seen;
+    start = 0;
+    while (start < case_symbols[unit]) begin
+      next = next_change(unit, start);
+      if (next - start >= ERROR_HELD || next >= case_symbols[unit]) begin
+        seen = 1'b0;
+        for (int symbol = start; symbol < next; symbol++) begin
+          seen |= error_seen[unit][symbol];
+        end
+        if (!seen) begin
+          fail($sformatf("instance %0d, case %s: no read returned ERROR_POWER %h, held from symbol %0d to %0d", unit,
+                         case_name[unit], error_after(unit, start), start, next - 1));
+        end
+        error_held[unit]++;
+      end
+      start = next;
+    end
+  endtask
+
   // ==========================================================================
   // One instance's case
   // ==========================================================================
@@ -577,12 +701,22 @@ module loches_irc_pair_tb;
     int          solves_seen;
     int          progress_edge;
     int          progress_count;
+    bit          error_turn;
     logic [31:0] solves;
     logic [31:0] value;
 
     // registers to their reset values and the writes before the stream
     cmd_base = unit * MAX_COMMANDS;
     reg_check(unit, ADDR_ID, ID_VALUE, "ID");
+    reg_check(unit, ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after reset");
+    error_known[unit]    = -1;
+    error_possible[unit] = -1;
+    error_reads[unit]    = 0;
+    error_held[unit]     = 0;
+    error_turn           = 1'b0;
+    for (int index = 0; index < MAX_SYMBOLS; index++) begin
+      error_seen[unit][index] = 1'b0;
+    end
     for (int index = 0; index < cmd_first_timed[unit]; index++) begin
       reg_write(unit, case_cmd[cmd_base + index][39:32], case_cmd[cmd_base + index][31:0]);
     end
@@ -598,7 +732,11 @@ module loches_irc_pair_tb;
           && stream_sent[unit][0] >= 2 * case_cmd[cmd_base + cmd_next][55:40] + 1) begin
         reg_write(unit, case_cmd[cmd_base + cmd_next][39:32], case_cmd[cmd_base + cmd_next][31:0]);
         cmd_next++;
+      end else if (error_turn) begin
+        error_turn = 1'b0;
+        error_read(unit, "during the case");
       end else begin
+        error_turn = 1'b1;
         reg_read(unit, ADDR_SOLVES, solves);
         if (solves != solves_seen) begin
           if (solves != solves_seen + 1 || solves_seen >= case_publications[unit]) begin
@@ -629,6 +767,8 @@ module loches_irc_pair_tb;
     reg_check(unit, ADDR_ROWS_ABSORBED, case_rows[unit], "ROWS_ABSORBED");
     reg_check(unit, ADDR_ROWS_DROPPED, 32'd0, "ROWS_DROPPED");
     reg_check(unit, ADDR_SYMBOLS, case_symbols[unit], "SYMBOLS");
+    error_read(unit, "end of the case");
+    error_coverage(unit);
     reg_read(unit, ADDR_STATUS, value);
     if (value[STATUS_FLOOR_HIT] != case_floor_hit[unit][0]) begin
       fail($sformatf("instance %0d: FLOOR_HIT %b, expected %b", unit, value[STATUS_FLOOR_HIT],
@@ -640,6 +780,8 @@ module loches_irc_pair_tb;
     end
     $display("instance %0d, case %s: %0d symbols and %0d weight sets matched, %0d symbol latencies checked", unit,
              case_name[unit], sym_count[unit], solves_seen, latency_checked[unit]);
+    $display("instance %0d, case %s: ERROR_POWER %0d reads, %0d held values read", unit, case_name[unit],
+             error_reads[unit], error_held[unit]);
   endtask
 
   // ==========================================================================
diff --git a/tb/loches_irc_tb.sv b/tb/loches_irc_tb.sv
index f5fb518..80763eb 100644
--- a/tb/loches_irc_tb.sv
+++ b/tb/loches_irc_tb.sv
@@ -163,6 +163,7 @@ module loches_irc_tb;
   logic [24:0] case_br0     [MAX_SAMPLES];
   logic [24:0] case_br1     [MAX_SAMPLES];
   logic [31:0] case_sym     [MAX_SYMBOLS];
+  logic [31:0] case_error   [MAX_SYMBOLS];
   logic [31:0] case_weight  [MAX_WEIGHTS];
   logic [55:0] case_cmd     [MAX_COMMANDS];
   logic [31:0] case_meta    [8];
@@ -183,6 +184,24 @@ module loches_irc_tb;
     $fclose(descriptor);
   endtask
 
+  // Lines other than comments and blank lines
+  function automatic int count_words(input string path);
+    int    descriptor;
+    int    count;
+    string line;
+    count      = 0;
+    descriptor = $fopen(path, "r");
+    while (descriptor != 0 && $fgets(line, descriptor) > 0) begin
+      if (line.len() > 1 && line.substr(0, 1) != "//") begin
+        count++;
+      end
+    end
+    if (descriptor != 0) begin
+      $fclose(descriptor);
+    end
+    return count;
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     folder    = {case_root, "/", name};
@@ -193,6 +212,7 @@ module loches_irc_tb;
     require_file({folder, "/weights.mem"});
     require_file({folder, "/cmd.mem"});
     require_file({folder, "/meta.mem"});
+    require_file({folder, "/error.mem"});
     for (int index = 0; index < 8; index++) begin
       case_meta[index] = 32'hxxxx_xxxx;
     end
@@ -217,6 +237,7 @@ module loches_irc_tb;
     $readmemh({folder, "/br0.mem"}, case_br0);
     $readmemh({folder, "/br1.mem"}, case_br1);
     $readmemh({folder, "/sym.mem"}, case_sym);
+    $readmemh({folder, "/error.mem"}, case_error);
     if (case_publications > 0) begin
       $readmemh({folder, "/weights.mem"}, case_weight);
     end
@@ -236,6 +257,10 @@ module loches_irc_tb;
         || $isunknown(case_sym[case_symbols - 1])) begin
       fail($sformatf("case %s has fewer lines than its meta.mem states", name));
     end
+    if (count_words({folder, "/error.mem"}) != case_symbols) begin
+      fail($sformatf("case %s: error.mem holds %0d words for %0d symbols", name, count_words({folder, "/error.mem"}),
+                     case_symbols));
+    end
     $display("case %s: %0d samples, %0d symbols, %0d publications, %0d rows, FLOOR_HIT %0d, %0d writes",
              name, case_samples, case_symbols, case_publications, case_rows, case_floor_hit, cmd_count);
   endtask
@@ -587,6 +612,8 @@ module loches_irc_tb;
   int          ready_low_left;
   int          ready_period_left;
   int          take_edge         [4];
+  int          offer_edge        [MAX_SYMBOLS];
+  int          taken_edge        [MAX_SYMBOLS];
   int          latency_checked;
   int          latency_gaps      [2];
 
@@ -673,7 +700,8 @@ module loches_irc_tb;
           if (sym_count == 0) begin
             sym_first_edge = edge_count;
           end
-          sym_last_edge = edge_count;
+          sym_last_edge         = edge_count;
+          taken_edge[sym_count] = edge_count;
         end
         sym_count++;
       end
@@ -695,6 +723,10 @@ module loches_irc_tb;
         sym_expected = request_sym_expected;
         sym_count    = 0;
         sym_request  = 1'b0;
+        for (int index = 0; index < sym_expected; index++) begin
+          offer_edge[index] = -1;
+          taken_edge[index] = -1;
+        end
       end
 
       // a symbol offered must stay until it is taken
@@ -707,6 +739,7 @@ module loches_irc_tb;
 
       // issue latency of a newly offered symbol
       if (armed && sym_tvalid === 1'b1 && !held && sym_mode == SYM_COMPARE && sym_count < sym_expected) begin
+        offer_edge[sym_count] = edge_count;
         check_latency(sym_count);
       end
 
@@ -1206,6 +1239,236 @@ module loches_irc_tb;
     ticks(2);
   endtask
 
+  // ==========================================================================
+  // Error power
+  // ==========================================================================
+
+  // Line n of error.mem is the value from symbol n's update edge on. A read
+  // whose data register loads at edge L returns the value after the last
+  // symbol whose update edge is before L, or where that edge is L itself,
+  // the value before or after it.
+  localparam int AIM_NONE = -1;
+  localparam int AIM_IDLE = -2;
+
+  bit          poll_error;
+  bit          error_turn;
+  int          error_aim_count;
+  int          error_known;
+  int          error_possible;
+  int          error_next;
+  int          error_reads;
+  int          error_exact;
+  int          error_held;
+  int          error_waited;
+  int          error_aimed;
+  int          error_near        [5];
+  int          error_either      [2];
+  int          error_cleared;
+  int          error_saturated;
+  bit          error_seen        [MAX_SYMBOLS];
+
+  function automatic logic [31:0] error_after(int symbol);
+    return (symbol < 0) ? 32'd0 : case_error[symbol];
+  endfunction
+
+  function automatic int next_change(int symbol);
+    int next;
+    next = symbol + 1;
+    while (next < sym_expected && error_after(next) === error_after(next - 1)) begin
+      next++;
+    end
+    return next;
+  endfunction
+
+  // The symbol whose update set the value in force after the given one
+  function automatic int error_source(int symbol);
+    int source;
+    source = symbol;
+    while (source >= 0 && error_after(source) === error_after(source - 1)) begin
+      source--;
+    end
+    return source;
+  endfunction
+
+  function automatic bit last_sample_taken(int symbol);
+    return sample_edge[0][2 * symbol + 1] >= 0 && sample_edge[1][2 * symbol + 1] >= 0;
+  endfunction
+
+  function automatic int update_earliest(int symbol);
+    return later_edge(2 * symbol + 1) + ERROR_LATENCY;
+  endfunction
+
+  function automatic int symbol_wait(int symbol);
+    return offer_edge[symbol] - later_edge(2 * symbol + 1) - SYM_LATENCY;
+  endfunction
+
+  // Offered late while the fourth symbol before it still held the FIFO
+  function automatic bit fifo_wait(int symbol);
+    return symbol >= 4 && symbol_wait(symbol) > 0 && taken_edge[symbol - 4] > later_edge(2 * symbol + 1) + 2;
+  endfunction
+
+  // After symbols_expect, so that sym_expected holds the pass's count
+  task automatic error_pass_begin();
+    poll_error      = 1'b1;
+    error_turn      = 1'b0;
+    error_known     = -1;
+    error_possible  = -1;
+    error_reads     = 0;
+    error_exact     = 0;
+    error_held      = 0;
+    error_waited    = 0;
+    error_saturated = 0;
+    for (int index = 0; index < sym_expected; index++) begin
+      error_seen[index] = 1'b0;
+    end
+    error_next = next_change(-1);
+  endtask
+
+  // What a failing read was checked against
+  function automatic string error_expected(int first, int last);
+    int    source;
+    int    next;
+    string text;
+    source = error_source(first);
+    text   = (source < 0) ? $sformatf("expected %h, the value before the first sum", error_after(first))
+                          : $sformatf("expected %h, taken at symbol %0d", error_after(first), source);
+    if (error_after(last) !== error_after(first)) begin
+      text = {text, $sformatf(", or %h after symbol %0d", error_after(last), last)};
+    end
+    next = next_change(last);
+    if (next < sym_expected && last_sample_taken(next)) begin
+      text = {text, $sformatf("; symbol %0d gives %h, last sample at edge %0d, offered at edge %0d", next,
+                              error_after(next), later_edge(2 * next + 1), offer_edge[next])};
+    end
+    return text;
+  endfunction
+
+  // aim is the symbol whose update the read was aimed at, or AIM_NONE
+  task automatic error_check(input logic [31:0] value, input int load_edge, input int aim, input string what);
+    int first;
+    int last;
+    bit matched;
+    bit exact;
+    while (error_known + 1 < sym_expected && offer_edge[error_known + 1] >= 0
+           && offer_edge[error_known + 1] + ERROR_AFTER_OFFER < load_edge) begin
+      error_known++;
+    end
+    while (error_possible + 1 < sym_expected && last_sample_taken(error_possible + 1)
+           && update_earliest(error_possible + 1) <= load_edge) begin
+      error_possible++;
+    end
+    first   = (error_known < error_possible) ? error_known : error_possible;
+    last    = (error_known < error_possible) ? error_possible : error_known;
+    matched = 1'b0;
+    exact   = 1'b1;
+    for (int symbol = first; symbol <= last; symbol++) begin
+      if (value === error_after(symbol)) begin
+        matched = 1'b1;
+        if (symbol >= 0) begin
+          error_seen[symbol] = 1'b1;
+        end
+      end
+      if (error_after(symbol) !== error_after(first)) begin
+        exact = 1'b0;
+      end
+    end
+    if (!matched) begin
+      fail($sformatf("case %s, %s: ERROR_POWER %h with the data register loaded at edge %0d, %s", case_name, what,
+                     value, load_edge, error_expected(first, last)));
+    end
+    error_reads     += 1;
+    error_exact     += exact;
+    error_saturated += (value === ERROR_FULL);
+
+    // offset of an aimed read from an update edge known exactly
+    if (aim >= 0 && offer_edge[aim] >= 0 && symbol_wait(aim) == 0) begin
+      error_aimed++;
+      if (load_edge >= update_earliest(aim) - 2 && load_edge <= update_earliest(aim) + 2) begin
+        error_near[load_edge - update_earliest(aim) + 2]++;
+      end
+      if (load_edge == update_earliest(aim)) begin
+        error_either[value === error_after(aim)]++;
+      end
+    end
+  endtask
+
+  task automatic error_read(input string what);
+    logic [31:0] value;
+    reg_read(ADDR_ERROR_POWER, value);
+    error_check(value, read_accept_edge + 2, AIM_NONE, what);
+  endtask
+
+  // Waits so that the next read's data register loads within two edges of
+  // the update edge of the next symbol that changes ERROR_POWER, the offset
+  // turning from one such symbol to the next. Gives that symbol, AIM_IDLE
+  // when it waited one cycle for the symbol's last samples, or AIM_NONE.
+  task automatic error_aim(output int aim);
+    int symbol;
+    int update;
+    int load;
+    aim = AIM_NONE;
+    if (error_next >= sym_expected) begin
+      return;
+    end
+    symbol = error_next;
+    if (!last_sample_taken(symbol)) begin
+      // free for the read once the symbol's first samples are in
+      if (stream_sent[0] > 2 * symbol && stream_sent[1] > 2 * symbol) begin
+        reg_tick();
+        aim = AIM_IDLE;
+      end
+      return;
+    end
+    error_next = next_change(symbol);
+    update     = update_earliest(symbol);
+    load       = (update % 2 == 0) ? update + 2 * (error_aim_count % 3) - 2 : update + 2 * (error_aim_count % 2) - 1;
+    if (load < edge_count + 3) begin
+      load = edge_count + 3 + (edge_count + 3) % 2;
+    end
+    if (load > update + 2) begin
+      return;
+    end
+    error_aim_count++;
+    ticks(load - 3 - edge_count);
+    aim = symbol;
+  endtask
+
+  // Every value held for ERROR_HELD symbols or more, and the last one, must
+  // have been read. Sums over periods in which symbols waited for room in the
+  // output FIFO are counted.
+  task automatic error_pass_finish();
+    int  start;
+    int  next;
+    bit  seen;
+    bit  waited;
+    start = 0;
+    while (start < sym_expected) begin
+      next = next_change(start);
+      if (next - start >= ERROR_HELD || next >= sym_expected) begin
+        seen = 1'b0;
+        for (int symbol = start; symbol < next; symbol++) begin
+          seen |= error_seen[symbol];
+        end
+        if (!seen) begin
+          fail($sformatf("case %s: no read returned ERROR_POWER %h, held from symbol %0d to %0d", case_name,
+                         error_after(start), start, next - 1));
+        end
+        error_held++;
+      end
+      waited = 1'b0;
+      for (int symbol = start - PILOT_PERIOD + 1; symbol <= start; symbol++) begin
+        waited |= fifo_wait(symbol);
+      end
+      if (waited && error_after(start) != 0) begin
+        error_waited++;
+      end
+      start = next;
+    end
+    poll_error = 1'b0;
+    $display("case %s: ERROR_POWER %0d reads, %0d of one value, %0d held values read, %0d saturated reads, %0d sums of periods in which symbols waited for the output FIFO",
+             case_name, error_reads, error_exact, error_held, error_saturated, error_waited);
+  endtask
+
   // ==========================================================================
   // Case passes
   // ==========================================================================
@@ -1240,6 +1503,7 @@ module loches_irc_tb;
     solves_seen  = 0;
     poll_weights = 1'b1;
     symbols_expect(SYM_COMPARE, (symbols >= case_symbols) ? case_symbols : symbols);
+    error_pass_begin();
   endtask
 
   task automatic pass_begin(input int symbols, input int pre0, input int pre1, input int stray0, input int stray1);
@@ -1269,9 +1533,7 @@ module loches_irc_tb;
     end
   endtask
 
-  task automatic poll_solves();
-    logic [31:0] solves;
-    reg_read(ADDR_SOLVES, solves);
+  task automatic solves_step(input logic [31:0] solves);
     if (solves != solves_seen) begin
       if (solves != solves_seen + 1) begin
         fail($sformatf("case %s: SOLVES went from %0d to %0d between two reads", case_name, solves_seen, solves));
@@ -1281,19 +1543,50 @@ module loches_irc_tb;
     end
   endtask
 
+  task automatic poll_solves();
+    logic [31:0] solves;
+    reg_read(ADDR_SOLVES, solves);
+    solves_step(solves);
+  endtask
+
   function automatic bit cmd_due();
     return cmd_next < cmd_count && 2 * cmd_symbol(cmd_next) < pass_samples
            && stream_sent[0] >= 2 * cmd_symbol(cmd_next) + 1;
   endfunction
 
+  // ERROR_POWER and SOLVES are read in turn, and ERROR_POWER also at the
+  // times error_aim picks. Verilator inlines every task into each caller, so
+  // this one keeps to a single read to hold the bench's build time down.
   task automatic service_step();
+    logic [7:0]  address;
+    logic [31:0] value;
+    int          aim;
     if (cmd_due()) begin
       reg_write(case_cmd[cmd_next][39:32], case_cmd[cmd_next][31:0]);
       cmd_next++;
+      return;
+    end
+    aim = AIM_NONE;
+    if (poll_error) begin
+      error_aim(aim);
+    end
+    if (aim == AIM_IDLE) begin
+      return;
+    end
+    error_turn = !error_turn;
+    if (poll_error && (aim >= 0 || error_turn)) begin
+      address = ADDR_ERROR_POWER;
     end else if (poll_weights) begin
-      poll_solves();
+      address = ADDR_SOLVES;
     end else begin
       reg_tick();
+      return;
+    end
+    reg_read(address, value);
+    if (address == ADDR_ERROR_POWER) begin
+      error_check(value, read_accept_edge + 2, aim, (aim >= 0) ? "read aimed at an update" : "during the pass");
+    end else begin
+      solves_step(value);
     end
   endtask
 
@@ -1308,14 +1601,6 @@ module loches_irc_tb;
     end
   endtask
 
-  task automatic serve_cycles(input int cycles);
-    int start;
-    start = edge_count;
-    while (edge_count - start < cycles) begin
-      service_step();
-    end
-  endtask
-
   // Waits for every expected symbol, then checks the counters. A pass cut
   // short has full at 0, because the case files give only the final counts.
   task automatic pass_finish(input bit full);
@@ -1325,17 +1610,19 @@ module loches_irc_tb;
     bit          floor_hit;
     progress_edge  = edge_count;
     progress_count = sym_count;
-    while (sym_count < sym_expected) begin
+
+    // every symbol, then 400 cycles more, with one call of service_step
+    while (sym_count < sym_expected || edge_count - progress_edge < 400) begin
       service_step();
       if (sym_count != progress_count || stream_sent[0] == 0) begin
         progress_count = sym_count;
         progress_edge  = edge_count;
-      end else if (edge_count - progress_edge > 3000) begin
+      end else if (sym_count < sym_expected && edge_count - progress_edge > 3000) begin
         fail($sformatf("case %s: output stopped after %0d of %0d symbols (stream at %0d and %0d samples)",
                        case_name, sym_count, sym_expected, stream_sent[0], stream_sent[1]));
       end
     end
-    serve_cycles(400);
+
     if (!stream_done()) begin
       fail($sformatf("case %s: the stream did not finish", case_name));
     end
@@ -1345,6 +1632,7 @@ module loches_irc_tb;
     end
     reg_check(ADDR_ROWS_DROPPED, 32'd0, {"case ", case_name, " ROWS_DROPPED"});
     reg_check(ADDR_SYMBOLS, 32'(sym_expected), {"case ", case_name, " SYMBOLS"});
+    error_pass_finish();
     if (full) begin
       if (solves_seen != case_publications) begin
         fail($sformatf("case %s: %0d publications, expected %0d", case_name, solves_seen, case_publications));
@@ -1369,6 +1657,7 @@ module loches_irc_tb;
   // Loops the loaded case without checks, to keep traffic flowing
   task automatic traffic_on();
     poll_weights = 1'b0;
+    poll_error   = 1'b0;
     cmd_next     = cmd_count;
     symbols_expect(SYM_DRAIN, 0);
     stream_begin(0, 0, -1, -1, case_samples, 1'b1);
@@ -1419,6 +1708,7 @@ module loches_irc_tb;
     reg_check_static("reset values");
     reg_check(ADDR_STATUS, 32'd0, "STATUS after reset");
     reg_check(ADDR_ROWS_ABSORBED, 32'd0, "ROWS_ABSORBED after reset");
+    reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after reset");
     program_case();
     pass_begin(case_symbols, 0, 0, -1, -1);
     quarter = case_symbols / 4;
@@ -1442,8 +1732,37 @@ module loches_irc_tb;
   endtask
 
   task automatic run_case();
+    bit saturates;
     power_on();
     run_full_pass();
+    saturates = 1'b0;
+    for (int symbol = 0; symbol < case_symbols; symbol++) begin
+      saturates |= (case_error[symbol] === ERROR_FULL);
+    end
+    if (saturates && error_saturated == 0) begin
+      fail($sformatf("case %s: no read returned the saturated ERROR_POWER", case_name));
+    end
+  endtask
+
+  // Restarts and mode changes in mid-period, twice from power-on, the second
+  // time with every sample one cycle later, so that the update edges fall on
+  // both parities of reg_clk. Reads aimed at an update must have met it at the
+  // edge before, the edge itself and the edge after.
+  task automatic run_midperiod();
+    for (int delay = 0; delay < 2; delay++) begin
+      stream_phase[0] = delay;
+      stream_phase[1] = delay;
+      power_on();
+      run_full_pass();
+    end
+    stream_phase[0] = 0;
+    stream_phase[1] = 0;
+    $display("ERROR_POWER reads aimed at an update: %0d, data loaded at update edge -2 to +2: %0d %0d %0d %0d %0d, old and new value at the edge itself: %0d %0d",
+             error_aimed, error_near[0], error_near[1], error_near[2], error_near[3], error_near[4],
+             error_either[0], error_either[1]);
+    if (error_near[1] == 0 || error_near[2] == 0 || error_near[3] == 0) begin
+      fail("aimed reads did not load their data one edge before, at and one edge after an update edge");
+    end
   endtask
 
   // FLOOR_HIT is set by a solve, holds, and clears on command
@@ -1472,9 +1791,11 @@ module loches_irc_tb;
   task automatic core_reset_pass(input int parity, input int symbols, input int pre0, input int pre1,
                                  input int stray0, input int stray1);
     logic [31:0] value;
+    logic [31:0] error_before;
     traffic_on();
     program_case();
     ticks(200);
+    reg_read(ADDR_ERROR_POWER, error_before);
     parity_align(parity);
     fork
       core_reset_pulse();
@@ -1486,12 +1807,16 @@ module loches_irc_tb;
         if (value !== 32'd0) begin
           fail($sformatf("ROWS_ABSORBED reads %0d while the core is in reset", value));
         end
+        error_read("core reset");
       end
     join
     reg_read(ADDR_ROWS_ABSORBED, value);
     if (value !== 32'd0) begin
       fail($sformatf("ROWS_ABSORBED reads %0d in the first cycle after the core reset", value));
     end
+    if (error_before != 0) begin
+      error_cleared++;
+    end
     if (core_release_edge % 2 != parity) begin
       fail($sformatf("core reset released at edge %0d, not on parity %0d", core_release_edge, parity));
     end
@@ -1611,6 +1936,7 @@ module loches_irc_tb;
   task automatic run_random();
     logic [31:0] value;
     logic [31:0] previous;
+    logic [31:0] error_before;
     bit          ok;
     bit          tracking;
     int          accepted_edge;
@@ -1631,6 +1957,7 @@ module loches_irc_tb;
     reg_check(ADDR_STATUS, 32'd0, "STATUS after a random start");
     reg_check(ADDR_ROWS_ABSORBED, 32'd0, "ROWS_ABSORBED after a random start");
     reg_check(ADDR_SOLVES, 32'd0, "SOLVES after a random start");
+    reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after a random start");
     program_case();
     pass_begin(160, 0, 0, -1, -1);
     pass_finish(1'b0);
@@ -1702,10 +2029,11 @@ module loches_irc_tb;
       end
     end
 
-    // register reset in each cycle of a read of a core counter
+    // register reset in each cycle of a read of a core counter, ERROR_POWER kept
     for (int offset = 0; offset < 8; offset++) begin
       ticks(300);
       reg_write(ADDR_FLOOR, 32'h0000_0021);
+      reg_read(ADDR_ERROR_POWER, error_before);
       reg_read(ADDR_ROWS_ABSORBED, previous);
       fork
         begin
@@ -1726,6 +2054,46 @@ module loches_irc_tb;
       if (value < previous) begin
         fail($sformatf("ROWS_ABSORBED fell from %0d to %0d across a register reset alone", previous, value));
       end
+      reg_read(ADDR_ERROR_POWER, value);
+      if (value == 0 && error_before != 0) begin
+        fail($sformatf("ERROR_POWER went from %h to 0 across a register reset alone", error_before));
+      end
+    end
+
+    // core reset in each cycle of a read of ERROR_POWER, a period after the last
+    for (int offset = 0; offset < 8; offset++) begin
+      ticks(700);
+      reg_read(ADDR_ERROR_POWER, previous);
+      if (previous == 0) begin
+        fail("ERROR_POWER still 0 a full period after the last core reset");
+      end
+      fork
+        begin
+          axi_read(ADDR_ERROR_POWER, value, ok);
+        end
+        begin
+          reg_align();
+          ticks(offset);
+          core_reset_pulse();
+        end
+        begin
+          reg_align();
+          ticks(offset + 4);
+          stream_begin(0, 0, -1, -1, case_samples, 1'b1);
+        end
+      join
+      if (!ok) begin
+        fail("ERROR_POWER read cut short by the core reset");
+      end
+      if (core_assert_edge <= read_accept_edge && value !== 32'd0) begin
+        fail($sformatf("offset %0d: ERROR_POWER read %h, taken at edge %0d, core reset rose after %0d",
+                       offset, value, read_accept_edge, core_assert_edge + 1));
+      end
+      if (core_assert_edge > read_accept_edge && value == 32'd0) begin
+        fail($sformatf("offset %0d: ERROR_POWER read 0 before the core reset, taken at edge %0d before %0d, last %h",
+                       offset, read_accept_edge, core_assert_edge + 1, previous));
+      end
+      reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER right after the core reset");
     end
 
     // register reset in each cycle of a command write
@@ -1807,6 +2175,9 @@ module loches_irc_tb;
     // after a reset, a late marker of the old frame must not pair with the new frame
     core_reset_pass(0, 200, 1274, 1280, -1, 0);
     core_reset_pass(1, 200, 1280, 1274, 0, -1);
+    if (error_cleared == 0) begin
+      fail("no core reset of the run met a nonzero ERROR_POWER");
+    end
   endtask
 
   task automatic run_backpressure();
@@ -1818,6 +2189,9 @@ module loches_irc_tb;
     program_case();
     pass_begin(1600, 0, 0, -1, -1);
     pass_finish(case_symbols <= 1600);
+    if (error_waited == 0) begin
+      fail("no ERROR_POWER sum was read for a period in which symbols waited for the output FIFO");
+    end
     ready_mode = 0;
     gap_mode   = 0;
     core_reset_pass(1, 800, 0, 3, -1, -1);
@@ -1890,6 +2264,7 @@ module loches_irc_tb;
     reg_check(ADDR_STATUS, 32'd0, "STATUS after writes to read-only addresses");
     reg_check(ADDR_SOLVES, 32'd0, "SOLVES after writes to read-only addresses");
     reg_check(ADDR_WEIGHT0_I, 32'd0, "WEIGHT0_I after writes to read-only addresses");
+    reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after writes to read-only addresses");
 
     // read and write of one register in one cycle
     for (int round = 0; round < 6; round++) begin
@@ -2005,6 +2380,12 @@ module loches_irc_tb;
     stream_samples        = 0;
     sym_expected          = 0;
     poll_weights          = 1'b0;
+    poll_error            = 1'b0;
+    error_aimed           = 0;
+    error_aim_count       = 0;
+    error_cleared         = 0;
+    error_near            = '{default: 0};
+    error_either          = '{default: 0};
     rst_n       = 1'b0;
     reg_rst_n   = 1'b0;
     scan_en     = 1'b0;
@@ -2032,7 +2413,8 @@ module loches_irc_tb;
     suffix = (rotators == 1) ? "_r1" : "";
     if (!$value$plusargs("case=%s", case_name)) begin
       case (test_name)
-        "restart", "config", "fullscale", "branchloss": case_name = test_name;
+        "restart", "config", "fullscale", "branchloss",
+        "midperiod":                                    case_name = test_name;
         "resets":                                       case_name = "restart";
         default:                                        case_name = "workload";
       endcase
@@ -2050,6 +2432,7 @@ module loches_irc_tb;
       "config",
       "fullscale",
       "branchloss":   run_case();
+      "midperiod":    run_midperiod();
       default:        fail({"unknown test ", test_name});
     endcase
 
