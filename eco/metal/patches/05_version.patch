diff --git a/model/registers.py b/model/registers.py
index cd7413b..c72e5ec 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -16,6 +16,7 @@ ROWS_DROPPED   = 0x1C
 SOLVES         = 0x20
 SYMBOLS        = 0x24
 ERROR_POWER    = 0x28
+VERSION        = 0x2C
 PILOT0         = 0x30
 WEIGHT0_I      = 0x40
 
@@ -24,6 +25,9 @@ COMMAND_CLEAR_FLOOR = 1 << 1
 COMMAND_TRACK       = 1 << 2
 COMMAND_ACQUIRE     = 1 << 3
 
+RELEASE_MAJOR   = 1
+RELEASE_MINOR   = 2
+
 K_MIN           = 3
 K_MAX           = 10
 VALUE_MASK      = (1 << 19) - 1
@@ -68,3 +72,8 @@ def apply_write(configuration, write):
 def pilot_writes(table):
     return [Write(BEFORE_STREAM, PILOT0 + 4 * word, (table >> (32 * word)) & 0xFFFFFFFF)
             for word in range(4)]
+
+
+def version_value(rotators):
+    """VERSION: engine count, major and minor release"""
+    return (rotators << 16) | (RELEASE_MAJOR << 8) | RELEASE_MINOR
diff --git a/rtl/irc_axil_regs.sv b/rtl/irc_axil_regs.sv
index 1562697..fd5bb12 100644
--- a/rtl/irc_axil_regs.sv
+++ b/rtl/irc_axil_regs.sv
@@ -5,6 +5,9 @@
 
 module irc_axil_regs
   import irc_pkg::*;
+#(
+  parameter int ROTATORS = ROTATORS_DEFAULT
+)
 (
   input  logic                                        reg_clk,
   input  logic                                        reg_rst,
@@ -235,6 +238,9 @@ module irc_axil_regs
   logic                  ar_take;
   logic                  rvalid_next;
   logic [DATA_WIDTH-1:0] read_value;
+  logic [DATA_WIDTH-1:0] version_value;
+
+  assign version_value = {12'd0, 4'(ROTATORS), RELEASE_MAJOR, RELEASE_MINOR};
 
   assign cfg_arready = arready_q & ~reg_rst;
   assign cfg_rvalid  = rvalid_q  & ~reg_rst;
@@ -278,6 +284,7 @@ module irc_axil_regs
       ADDR_SOLVES:        read_value = core_rst ? '0 : solves;
       ADDR_SYMBOLS:       read_value = core_rst ? '0 : symbols;
       ADDR_ERROR_POWER:   read_value = core_rst ? '0 : error_power;
+      ADDR_VERSION:       read_value = version_value;
       default: begin
         if (ar_addr[7:4] == ADDR_PILOT0[7:4] && ar_addr[1:0] == 2'd0) begin
           read_value = pilot[32*ar_addr[3:2] +: 32];
diff --git a/rtl/irc_pkg.sv b/rtl/irc_pkg.sv
index 4a9922e..71821dc 100644
--- a/rtl/irc_pkg.sv
+++ b/rtl/irc_pkg.sv
@@ -79,6 +79,7 @@ package irc_pkg;
   localparam logic [7:0] ADDR_SOLVES        = 8'h20;
   localparam logic [7:0] ADDR_SYMBOLS       = 8'h24;
   localparam logic [7:0] ADDR_ERROR_POWER   = 8'h28;
+  localparam logic [7:0] ADDR_VERSION       = 8'h2C;
   localparam logic [7:0] ADDR_PILOT0        = 8'h30;
   localparam logic [7:0] ADDR_WEIGHT0_I     = 8'h40;
 
@@ -87,6 +88,8 @@ package irc_pkg;
 
   // Register contents
   localparam logic [31:0] ID_VALUE          = 32'h4C49_5243;
+  localparam logic [7:0]  RELEASE_MAJOR     = 8'd1;
+  localparam logic [7:0]  RELEASE_MINOR     = 8'd2;
   localparam logic [1:0]  QAM_RESET         = 2'd0;
   localparam logic [3:0]  K_RESET           = 4'd6;
   localparam logic [3:0]  K_MIN             = 4'd3;
diff --git a/rtl/loches_irc.sv b/rtl/loches_irc.sv
index 32dd8a9..7c07c68 100644
--- a/rtl/loches_irc.sv
+++ b/rtl/loches_irc.sv
@@ -351,7 +351,9 @@ module loches_irc
     .symbols_count       (symbols_count)
   );
 
-  irc_axil_regs u_regs (
+  irc_axil_regs #(
+    .ROTATORS (ROTATORS)
+  ) u_regs (
     .reg_clk       (reg_clk),
     .reg_rst       (reg_rst),
     .scan_en       (scan_en),
