diff --git a/tb/irc_tb_pkg.sv b/tb/irc_tb_pkg.sv
index b2c5ea9..2580a5a 100644
--- a/tb/irc_tb_pkg.sv
+++ b/tb/irc_tb_pkg.sv
@@ -20,6 +20,7 @@ package irc_tb_pkg;
   localparam logic [7:0] ADDR_SOLVES        = 8'h20;
   localparam logic [7:0] ADDR_SYMBOLS       = 8'h24;
   localparam logic [7:0] ADDR_ERROR_POWER   = 8'h28;
+  localparam logic [7:0] ADDR_VERSION       = 8'h2C;
   localparam logic [7:0] ADDR_PILOT0        = 8'h30;
   localparam logic [7:0] ADDR_PILOT1        = 8'h34;
   localparam logic [7:0] ADDR_PILOT2        = 8'h38;
@@ -71,6 +72,25 @@ package irc_tb_pkg;
   localparam int ERROR_HELD        = 32;
   localparam int PILOT_PERIOD      = 64;
 
+  // --------------------------------------------------------------------------
+  // VERSION
+  // --------------------------------------------------------------------------
+
+  // VERSION_BITS holds the bits that VERSION sets in either product. A
+  // partial decode that lets VERSION into another register's read shows only
+  // where that register's value has these bits at 0.
+  localparam logic [15:0] RELEASE_NUMBER = 16'h0102;
+  localparam logic [31:0] VERSION_BITS   = 32'h0003_0102;
+
+  // Addresses that 0x2C becomes with one of bits 5 to 2 changed, with bits
+  // 1 and 0 other than 00, or with bits 7 and 6 other than 00
+  localparam logic [7:0] VERSION_ALIASES [10] = '{8'h0C, 8'h3C, 8'h24, 8'h28, 8'h2D, 8'h2E, 8'h2F, 8'h6C, 8'hAC,
+                                                  8'hEC};
+
+  function automatic logic [31:0] version_value(int rotators);
+    return {12'd0, 4'(rotators), RELEASE_NUMBER};
+  endfunction
+
   // --------------------------------------------------------------------------
   // Register write model
   // --------------------------------------------------------------------------
diff --git a/tb/loches_irc_pair_tb.sv b/tb/loches_irc_pair_tb.sv
index ca85d88..82788ff 100644
--- a/tb/loches_irc_pair_tb.sv
+++ b/tb/loches_irc_pair_tb.sv
@@ -557,7 +557,8 @@ module loches_irc_pair_tb;
     master_idle(unit);
   endtask
 
-  int read_accept_edge [2];
+  int          read_accept_edge [2];
+  logic [31:0] version_expected;
 
   task automatic reg_read(input int unit, input logic [7:0] address, output logic [31:0] data);
     bit address_fire;
@@ -596,7 +597,8 @@ module loches_irc_pair_tb;
     logic [31:0] value;
     reg_read(unit, address, value);
     if (value !== expected) begin
-      fail($sformatf("instance %0d, case %s: %s expected %h, got %h", unit, case_name[unit], what, expected, value));
+      fail($sformatf("instance %0d, case %s: %s, register %h expected %h, got %h", unit, case_name[unit], what, address,
+                     expected, value));
     end
   endtask
 
@@ -708,6 +710,7 @@ module loches_irc_pair_tb;
     // registers to their reset values and the writes before the stream
     cmd_base = unit * MAX_COMMANDS;
     reg_check(unit, ADDR_ID, ID_VALUE, "ID");
+    reg_check(unit, ADDR_VERSION, version_expected, "VERSION");
     reg_check(unit, ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after reset");
     error_known[unit]    = -1;
     error_possible[unit] = -1;
@@ -767,6 +770,7 @@ module loches_irc_pair_tb;
     reg_check(unit, ADDR_ROWS_ABSORBED, case_rows[unit], "ROWS_ABSORBED");
     reg_check(unit, ADDR_ROWS_DROPPED, 32'd0, "ROWS_DROPPED");
     reg_check(unit, ADDR_SYMBOLS, case_symbols[unit], "SYMBOLS");
+    reg_check(unit, ADDR_VERSION, version_expected, "VERSION at the end of the case");
     error_read(unit, "end of the case");
     error_coverage(unit);
     reg_read(unit, ADDR_STATUS, value);
@@ -835,7 +839,8 @@ module loches_irc_pair_tb;
     rotators = 2;
 `endif
     void'($value$plusargs("rotators=%d", rotators));
-    suffix = (rotators == 1) ? "_r1" : "";
+    version_expected = version_value(rotators);
+    suffix           = (rotators == 1) ? "_r1" : "";
     if (!$value$plusargs("case0=%s", name)) begin
       name = "workload";
     end
diff --git a/tb/loches_irc_tb.sv b/tb/loches_irc_tb.sv
index 0c0ad4d..9fa4bcd 100644
--- a/tb/loches_irc_tb.sv
+++ b/tb/loches_irc_tb.sv
@@ -811,6 +811,7 @@ module loches_irc_tb;
   logic [31:0] r_held_data;
   int   responses_b;
   int   responses_r;
+  int   version_reads;
 
   always @(posedge reg_clk) begin
     bit aw_taken;
@@ -874,6 +875,7 @@ module loches_irc_tb;
           fail("second read address taken during one read");
         end
         read_pending = 1'b1;
+        version_reads += (cfg_araddr == ADDR_VERSION);
       end
       b_held      = obs_bvalid && !cfg_bready;
       r_held      = obs_rvalid && !cfg_rready;
@@ -1143,11 +1145,62 @@ module loches_irc_tb;
     master_idle();
   endtask
 
+  // Three reads with cfg_arvalid held high from the first address to the
+  // last and cfg_rready high, so each address is offered in the cycle after
+  // the handshake before it
+  task automatic axi_read_chain(input logic [7:0] address [3], output logic [31:0] data [3],
+                                output int accept_edge [3]);
+    bit          address_fire;
+    bit          response_fire;
+    logic [1:0]  response;
+    logic [31:0] data_seen;
+    int          issued;
+    int          returned;
+    int          waited;
+    issued   = 0;
+    returned = 0;
+    waited   = 0;
+    reg_align();
+    cfg_arvalid = 1'b1;
+    cfg_araddr  = address[0];
+    cfg_rready  = 1'b1;
+    while (returned < 3) begin
+      address_fire  = cfg_arvalid && (cfg_arready === 1'b1);
+      response_fire = (cfg_rvalid === 1'b1);
+      response      = cfg_rresp;
+      data_seen     = cfg_rdata;
+      reg_tick();
+      if (address_fire) begin
+        accept_edge[issued] = edge_count - 1;
+        issued++;
+        if (issued < 3) begin
+          cfg_araddr = address[issued];
+        end else begin
+          cfg_arvalid = 1'b0;
+          cfg_araddr  = 8'($urandom);
+        end
+      end
+      if (response_fire) begin
+        if (response !== 2'b00) begin
+          fail($sformatf("read of %h answered %b", address[returned], response));
+        end
+        data[returned] = data_seen;
+        returned++;
+      end
+      waited++;
+      if (waited > 60) begin
+        fail($sformatf("reads of %h, %h and %h did not finish", address[0], address[1], address[2]));
+      end
+    end
+    drive_response_ready();
+  endtask
+
   // ==========================================================================
   // Registers
   // ==========================================================================
 
   logic [31:0] shadow [64];
+  logic [31:0] version_expected;
 
   task automatic shadow_reset();
     for (int index = 0; index < 64; index++) begin
@@ -1185,6 +1238,9 @@ module loches_irc_tb;
     if (is_rw(address)) begin
       return shadow[address[7:2]];
     end
+    if (address == ADDR_VERSION) begin
+      return version_expected;
+    end
     return reset_value(address);
   endfunction
 
@@ -1720,6 +1776,121 @@ module loches_irc_tb;
     end
   endtask
 
+  // ==========================================================================
+  // VERSION
+  // ==========================================================================
+
+  // Called as the register reset ends, so that the read is offered in the
+  // first cycle in which the register file is ready
+  task automatic version_first_cycle(input string what);
+    logic [31:0] value;
+    reg_read(ADDR_VERSION, value);
+    if (read_accept_edge > reg_release_edge + 4) begin
+      fail($sformatf("%s: read of %h offered in the first cycle taken at edge %0d, release seen at %0d", what,
+                     ADDR_VERSION, read_accept_edge, reg_release_edge));
+    end
+    if (value !== version_expected) begin
+      fail($sformatf("%s: register %h expected %h, got %h in the first cycle after the register reset", what,
+                     ADDR_VERSION, version_expected, value));
+    end
+  endtask
+
+  // The internal core reset rises just after edge core_assert_edge + 1, so
+  // a read taken later and answered before rst_n rises is inside it
+  task automatic version_core_reset(input string what);
+    logic [31:0] value;
+    fork
+      core_reset_pulse();
+      begin
+        ticks(4);
+        reg_read(ADDR_VERSION, value);
+        if (read_accept_edge <= core_assert_edge + 1 || rst_n !== 1'b0) begin
+          fail($sformatf("%s: read of %h taken at edge %0d is not inside the core reset seen at %0d", what,
+                         ADDR_VERSION, read_accept_edge, core_assert_edge));
+        end
+        if (value !== version_expected) begin
+          fail($sformatf("%s: register %h expected %h, got %h during the core reset", what, ADDR_VERSION,
+                         version_expected, value));
+        end
+      end
+    join
+    reg_check(ADDR_VERSION, version_expected, {what, ", as the core reset ends"});
+  endtask
+
+  task automatic alias_check(input logic [7:0] address, input logic [31:0] expected, input string what);
+    if ((expected & VERSION_BITS) != 32'd0) begin
+      fail($sformatf("%s: register %h expected %h, a value with bits of VERSION set that cannot show an alias",
+                     what, address, expected));
+    end
+    reg_check(address, expected, what);
+  endtask
+
+  // Reads in consecutive handshakes take 3 reg_clk cycles each
+  task automatic chain_check(input logic [7:0] address [3], input logic [31:0] expected [3],
+                             input logic [31:0] value [3], input int accept_edge [3], input string what);
+    for (int index = 0; index < 3; index++) begin
+      if (value[index] !== expected[index]) begin
+        fail($sformatf("%s: register %h expected %h, got %h, in reads of %h, %h and %h in consecutive handshakes",
+                       what, address[index], expected[index], value[index], address[0], address[1], address[2]));
+      end
+    end
+    for (int index = 1; index < 3; index++) begin
+      if (accept_edge[index] != accept_edge[index - 1] + 6) begin
+        fail($sformatf("%s: read of %h taken %0d cycles after the read of %h, expected 6", what, address[index],
+                       accept_edge[index] - accept_edge[index - 1], address[index - 1]));
+      end
+    end
+  endtask
+
+  // First sum from the given symbol on that is held for a whole pilot period
+  // and has no bit of VERSION set
+  function automatic int clean_error_source(int from);
+    for (int symbol = next_change(from - 1); symbol < sym_expected; symbol = next_change(symbol)) begin
+      if (error_after(symbol) != 32'd0 && (error_after(symbol) & VERSION_BITS) == 32'd0
+          && next_change(symbol) - symbol >= PILOT_PERIOD) begin
+        return symbol;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The sum set at the given symbol is the only value possible at the load
+  // edge, as error_check reckons it
+  function automatic bit error_exact_at(int source, int load_edge);
+    int next;
+    next = next_change(source);
+    return offer_edge[source] >= 0 && offer_edge[source] + ERROR_AFTER_OFFER < load_edge
+           && (next >= sym_expected || !last_sample_taken(next) || update_earliest(next) > load_edge);
+  endfunction
+
+  // ERROR_POWER, VERSION and PILOT0 in consecutive handshakes during the
+  // pass, while ERROR_POWER holds a sum without VERSION's bits
+  task automatic version_beside_error(input int from);
+    logic [7:0]  address     [3];
+    logic [31:0] expected    [3];
+    logic [31:0] value       [3];
+    int          accept_edge [3];
+    int          source;
+    source = clean_error_source(from);
+    if (source < 0 || source + PILOT_PERIOD >= sym_expected) begin
+      fail($sformatf("case %s: no ERROR_POWER sum from symbol %0d on is free of VERSION's bits", case_name, from));
+    end
+    serve_until_symbol(source + PILOT_PERIOD / 2);
+    address     = '{ADDR_ERROR_POWER, ADDR_VERSION, ADDR_PILOT0};
+    expected[0] = error_after(source);
+    expected[1] = version_expected;
+    expected[2] = expected_register(ADDR_PILOT0);
+    axi_read_chain(address, value, accept_edge);
+    if (!error_exact_at(source, accept_edge[0] + 2)) begin
+      fail($sformatf("case %s: ERROR_POWER not known exactly at edge %0d for the read beside VERSION", case_name,
+                     accept_edge[0] + 2));
+    end
+    chain_check(address, expected, value, accept_edge, {"case ", case_name, " during the pass"});
+    error_check(value[0], accept_edge[0] + 2, AIM_NONE, "read beside VERSION");
+    $display("case %s: ERROR_POWER %h, held from symbol %0d, read beside VERSION at edge %0d", case_name, value[0],
+             source, accept_edge[0]);
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1743,6 +1914,7 @@ module loches_irc_tb;
     serve_until_symbol(quarter);
     reg_read(ADDR_ROWS_ABSORBED, first_rows);
     first_edge = read_accept_edge;
+    version_beside_error(quarter);
     serve_until_symbol(3 * quarter);
     reg_read(ADDR_ROWS_ABSORBED, last_rows);
     last_edge = read_accept_edge;
@@ -1757,6 +1929,13 @@ module loches_irc_tb;
     if (symbol_cycles > 8.01) begin
       fail($sformatf("mean symbol interval %0.3f cycles, expected 8.0", symbol_cycles));
     end
+
+    // The pass's last SYMBOLS read, exact, shows a VERSION alias only
+    // without VERSION's bits
+    if ((32'(sym_expected) & VERSION_BITS) != 32'd0) begin
+      fail($sformatf("SYMBOLS %h at the end of the pass has bits of VERSION set and cannot show an alias",
+                     sym_expected));
+    end
   endtask
 
   task automatic run_case();
@@ -1908,6 +2087,12 @@ module loches_irc_tb;
       check_floor_hit($sformatf("core reset released on parity %0d", parity));
     end
 
+    // VERSION through a core reset alone in mid-traffic
+    traffic_on();
+    ticks(200);
+    version_core_reset("core reset alone in mid-traffic");
+    traffic_off();
+
     // both resets together, fillers and a register access in the first cycle
     traffic_on();
     ticks(300);
@@ -2011,6 +2196,7 @@ module loches_irc_tb;
         armed = 1'b1;
       end
     join
+    version_first_cycle("after a random start");
     ticks(2);
     reg_check_static("reset values after a random start");
     reg_check(ADDR_STATUS, 32'd0, "STATUS after a random start");
@@ -2348,6 +2534,13 @@ module loches_irc_tb;
     int          read_edge;
     int          write_edge;
     bit          flag;
+    bit          write_ok;
+    bit          read_ok;
+    int          read_order [2];
+    logic [7:0]  chain          [3];
+    logic [31:0] chain_expected [3];
+    logic [31:0] chain_value    [3];
+    int          chain_edge     [3];
     power_on();
     reg_check_static("reset values");
 
@@ -2369,6 +2562,7 @@ module loches_irc_tb;
       reg_write_full(ADDR_DELTA, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
       reg_write_full(ADDR_CONTROL, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
       reg_write_full(ADDR_FLOOR, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
+      reg_write_full(ADDR_VERSION, $urandom, 4'(strobe), ORDER_TOGETHER, 0);
       reg_check_static($sformatf("strobe %b", 4'(strobe)));
     end
 
@@ -2398,6 +2592,61 @@ module loches_irc_tb;
     reg_check(ADDR_WEIGHT0_I, 32'd0, "WEIGHT0_I after writes to read-only addresses");
     reg_check(ADDR_ERROR_POWER, 32'd0, "ERROR_POWER after writes to read-only addresses");
 
+    // VERSION and every address that a partial decode of it would reach
+    for (int round = 0; round < 2; round++) begin
+      reg_write(ADDR_VERSION, (round == 0) ? 32'hFFFF_FFFF : ~version_expected);
+    end
+    for (int index = 0; index < 10; index++) begin
+      reg_write(VERSION_ALIASES[index], is_rw(VERSION_ALIASES[index]) ? ~VERSION_BITS : 32'hFFFF_FFFF);
+    end
+
+    // No traffic has run, so SYMBOLS and ERROR_POWER hold 0
+    for (int index = 0; index < 10; index++) begin
+      alias_check(VERSION_ALIASES[index], expected_register(VERSION_ALIASES[index]), "alias of VERSION");
+    end
+
+    // VERSION in consecutive read handshakes, both ways round
+    reg_write(ADDR_PILOT0, ~VERSION_BITS);
+    for (int round = 0; round < 2; round++) begin
+      chain[0]          = (round == 0) ? ADDR_ERROR_POWER : ADDR_PILOT0;
+      chain[1]          = ADDR_VERSION;
+      chain[2]          = (round == 0) ? ADDR_PILOT0 : ADDR_ERROR_POWER;
+      chain_expected[0] = expected_register(chain[0]);
+      chain_expected[1] = version_expected;
+      chain_expected[2] = expected_register(chain[2]);
+      axi_read_chain(chain, chain_value, chain_edge);
+      chain_check(chain, chain_expected, chain_value, chain_edge, "without traffic");
+    end
+
+    // VERSION read beside a write to it, the read up to 3 cycles later
+    read_order = '{0, 0};
+    for (int delay = 0; delay < 4; delay++) begin
+      fork
+        axi_write(ADDR_VERSION, (delay % 2 == 0) ? ~version_expected : 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER, 0,
+                  write_ok);
+        begin
+          reg_align();
+          repeat (delay) begin
+            reg_tick();
+          end
+          axi_read(ADDR_VERSION, value, read_ok);
+        end
+      join
+      if (!write_ok || !read_ok) begin
+        fail($sformatf("write and read of %h, the read %0d cycles later, cut short", ADDR_VERSION, delay));
+      end
+      if (value !== version_expected) begin
+        fail($sformatf("read of %h beside a write to it: expected %h, got %h (read taken at %0d, write at %0d)",
+                       ADDR_VERSION, version_expected, value, read_accept_edge, write_complete_edge));
+      end
+      read_order[read_accept_edge > write_complete_edge]++;
+      reg_check(ADDR_VERSION, version_expected, "VERSION after a write beside a read");
+    end
+    if (read_order[0] == 0 || read_order[1] == 0) begin
+      fail($sformatf("reads of %h beside a write: %0d with or before its handshake, %0d after, both needed",
+                     ADDR_VERSION, read_order[0], read_order[1]));
+    end
+
     // read and write of one register in one cycle
     for (int round = 0; round < 6; round++) begin
       logic [7:0]  address;
@@ -2464,6 +2713,7 @@ module loches_irc_tb;
     wait_status(STATUS_WEIGHTS, 1'b1, 3000, "weights valid on traffic");
     reg_write(ADDR_COMMAND, COMMAND_TRACK);
     wait_status(STATUS_TRACKING, 1'b1, 600, "tracking after COMMAND");
+    reg_check(ADDR_VERSION, version_expected, "VERSION in tracking");
     reg_write(ADDR_COMMAND, COMMAND_ACQUIRE);
     wait_status(STATUS_TRACKING, 1'b0, 600, "acquisition after COMMAND");
     reg_write(ADDR_COMMAND, COMMAND_RESTART);
@@ -2471,6 +2721,10 @@ module loches_irc_tb;
     for (int index = 0; index < 8; index++) begin
       reg_check(8'(ADDR_WEIGHT0_I + 4 * index), 32'd0, "weights after restart");
     end
+
+    // register reset alone in mid-traffic
+    reg_reset_pulse();
+    version_first_cycle("register reset alone");
     traffic_off();
   endtask
 
@@ -2508,6 +2762,7 @@ module loches_irc_tb;
     r_held                = 1'b0;
     responses_b           = 0;
     responses_r           = 0;
+    version_reads         = 0;
     stream_loop           = 1'b0;
     stream_samples        = 0;
     sym_expected          = 0;
@@ -2542,7 +2797,8 @@ module loches_irc_tb;
     rotators = 2;
 `endif
     void'($value$plusargs("rotators=%d", rotators));
-    suffix = (rotators == 1) ? "_r1" : "";
+    version_expected = version_value(rotators);
+    suffix           = (rotators == 1) ? "_r1" : "";
     if (!$value$plusargs("case=%s", case_name)) begin
       case (test_name)
         "restart", "config", "fullscale", "branchloss",
@@ -2552,6 +2808,8 @@ module loches_irc_tb;
       endcase
     end
     load_case({case_name, suffix});
+    both_reset_pulse();
+    version_first_cycle("power-up");
 
     case (test_name)
       "workload":     run_workload();
@@ -2567,6 +2825,8 @@ module loches_irc_tb;
       "midperiod":    run_midperiod();
       default:        fail({"unknown test ", test_name});
     endcase
+    reg_check(ADDR_VERSION, version_expected, "VERSION at the end of the run");
+    $display("VERSION %h read %0d times", version_expected, version_reads);
 
     $display("FIGURE cycles %0d", edge_count);
     $display("BENCH PASS");
