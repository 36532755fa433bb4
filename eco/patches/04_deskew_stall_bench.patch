diff -ru a/tb/loches_irc_tb.sv b/tb/loches_irc_tb.sv
--- a/tb/loches_irc_tb.sv
+++ b/tb/loches_irc_tb.sv
@@ -444,6 +444,16 @@
   int          filler_pos        [2];
   int          sample_edge       [2][MAX_SAMPLES];
 
+  // stalls of one branch
+  localparam int MAX_STALLS = 4;
+
+  int          stall_count;
+  int          stall_branch      [MAX_STALLS];
+  int          stall_sample      [MAX_STALLS];
+  int          stall_left        [MAX_STALLS];
+  int          stall_lead        [MAX_STALLS];
+  int          stall_full        [MAX_STALLS];
+
   function automatic int next_gap();
     case (gap_mode)
       0:       return 4;
@@ -470,6 +480,8 @@
     int          allowed;
     int          position;
     logic        ready;
+    bit          held;
+    stall_count    = 0;
     stream_on      = 1'b0;
     stream_request = 1'b0;
     stream_chaos   = 1'b0;
@@ -544,9 +556,25 @@
         allowed  = slot_history[stream_phase[branch]];
         position = stream_pos[branch];
         ready    = (branch == 0) ? br0_tready : br1_tready;
+
+        // A stalled branch holds tvalid low before its stall sample, which
+        // it has not yet offered, while the slots run on.
+        held = 1'b0;
+        for (int index = 0; index < stall_count; index++) begin
+          if (stream_on && !stream_loop && stall_branch[index] == branch && stall_left[index] > 0
+              && position == stream_pre[branch] + stall_sample[index]) begin
+            held = 1'b1;
+            stall_left[index]--;
+            stall_lead[index] = stream_sent[1 - branch] - stream_sent[branch];
+            if (((branch == 0) ? br1_tready : br0_tready) !== 1'b1) begin
+              stall_full[index]++;
+            end
+          end
+        end
+
         if (stream_chaos) begin
           drive_branch(branch, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 24'($urandom));
-        end else if (stream_on && position < stream_pre[branch] + stream_samples && position < allowed) begin
+        end else if (!held && stream_on && position < stream_pre[branch] + stream_samples && position < allowed) begin
           if (position < stream_pre[branch]) begin
             if (filler_pos[branch] != position) begin
               filler_data[branch] = 24'($urandom);
@@ -2166,6 +2194,74 @@
     check_test_mode();
   endtask
 
+  task automatic stall_add(input int branch, input int sample, input int cycles);
+    stall_branch[stall_count] = branch;
+    stall_sample[stall_count] = sample;
+    stall_left[stall_count]   = cycles;
+    stall_lead[stall_count]   = 0;
+    stall_full[stall_count]   = 0;
+    stall_count++;
+  endtask
+
+  // One branch stops at a frame marker while aligned, so the other branch's
+  // marker waits at its FIFO head with up to 15 samples behind it. Alignment
+  // must hold and the symbols come out as without the stall, only later.
+  task automatic stall_pass();
+    int markers [MAX_STALLS];
+    int found;
+    int symbols;
+    bit aligned;
+    found = 0;
+    for (int sample = 1; sample < case_samples && found < MAX_STALLS; sample++) begin
+      if (case_br0[sample][24]) begin
+        markers[found] = sample;
+        found++;
+      end
+    end
+    if (found < MAX_STALLS) begin
+      fail($sformatf("case %s: %0d frame markers after the first, %0d needed for the stalls", case_name, found,
+                     MAX_STALLS));
+    end
+
+    // branch, marker, cycles
+    stall_add(0, markers[0], 44);
+    stall_add(1, markers[1], 52);
+    stall_add(0, markers[2], 60);
+    stall_add(0, markers[3], 160);
+    symbols = markers[3] / 2 + 64;
+
+    traffic_on();
+    program_case();
+    ticks(200);
+    core_reset_pulse();
+    ticks(2);
+    pass_expect(symbols);
+    stream_begin(0, 0, -1, -1, pass_samples, 1'b0);
+    for (int index = 0; index < stall_count; index++) begin
+      serve_until_symbol(stall_sample[index] / 2 + 16);
+      status_bit(STATUS_ALIGNED, aligned);
+      if (!aligned) begin
+        fail($sformatf("alignment lost after branch %0d stalled at its marker at sample %0d",
+                       stall_branch[index], stall_sample[index]));
+      end
+    end
+    pass_finish(1'b0);
+
+    // stimulus reached
+    for (int index = 0; index < stall_count; index++) begin
+      $display("stall of branch %0d at sample %0d: other branch %0d samples ahead, its tready low for %0d cycles",
+               stall_branch[index], stall_sample[index], stall_lead[index], stall_full[index]);
+      if (stall_left[index] != 0 || stall_lead[index] < 9) begin
+        fail($sformatf("stall of branch %0d at sample %0d left the other branch %0d samples ahead, 9 or more needed",
+                       stall_branch[index], stall_sample[index], stall_lead[index]));
+      end
+    end
+    if (stall_full[0] != 0 || stall_full[1] != 0 || stall_full[2] != 0 || stall_full[3] == 0) begin
+      fail("the long stall alone must fill the other branch's FIFO");
+    end
+    stall_count = 0;
+  endtask
+
   task automatic run_skew();
     // aligned at 0 and 8 samples of skew, either branch late, and within a sample
     power_on();
@@ -2206,6 +2302,8 @@
       reg_check(ADDR_SYMBOLS, 32'd0, "SYMBOLS at 9 samples of skew");
     end
 
+    stall_pass();
+
     // after a reset, a late marker of the old frame must not pair with the new frame
     core_reset_pass(0, 200, 1274, 1280, -1, 0);
     core_reset_pass(1, 200, 1280, 1274, 0, -1);
