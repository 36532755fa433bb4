diff -ru a/tb/loches_irc_tb.sv b/tb/loches_irc_tb.sv
--- a/tb/loches_irc_tb.sv
+++ b/tb/loches_irc_tb.sv
@@ -1933,6 +1933,37 @@
     symbols_expect(SYM_DRAIN, 0);
   endtask
 
+  // In test mode a reset port high leaves its domain running, and a low port
+  // resets it without the synchronizer's two edges.
+  task automatic check_test_mode();
+    scan_mode = 1'b1;
+    ticks(4);
+    if (br0_tready !== 1'b1 || br1_tready !== 1'b1) begin
+      fail($sformatf("core held in reset in test mode with rst_n high: br0_tready %b br1_tready %b",
+                     br0_tready, br1_tready));
+    end
+    reg_check(ADDR_ID, ID_VALUE, "ID in test mode");
+    reg_tick();
+    rst_n     = 1'b0;
+    reg_rst_n = 1'b0;
+    tick();
+    if ({br0_tready, br1_tready, cfg_awready, cfg_wready, cfg_arready} !== 5'b0) begin
+      fail($sformatf("readies one edge after the reset ports fell in test mode: %b %b %b %b %b", br0_tready,
+                     br1_tready, cfg_awready, cfg_wready, cfg_arready));
+    end
+    ticks(15);
+    rst_n     = 1'b1;
+    reg_rst_n = 1'b1;
+    shadow_reset();
+    ticks(8);
+    if ({br0_tready, br1_tready, cfg_awready, cfg_wready, cfg_arready} !== 5'b11111) begin
+      fail($sformatf("readies after both resets in test mode: %b %b %b %b %b", br0_tready, br1_tready,
+                     cfg_awready, cfg_wready, cfg_arready));
+    end
+    scan_mode = 1'b0;
+    ticks(4);
+  endtask
+
   task automatic run_random();
     logic [31:0] value;
     logic [31:0] previous;
@@ -2130,6 +2161,9 @@
       end
     end
     traffic_off();
+
+    // test mode
+    check_test_mode();
   endtask
 
   task automatic run_skew();
