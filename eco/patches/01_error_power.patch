diff --git a/designs/irc_asap7.json b/designs/irc_asap7.json
index 1f1c263..108cd1d 100644
--- a/designs/irc_asap7.json
+++ b/designs/irc_asap7.json
@@ -14,6 +14,7 @@
     "rtl/irc_cordic_vector.sv",
     "rtl/irc_core_ctrl.sv",
     "rtl/irc_deskew.sv",
+    "rtl/irc_error_power.sv",
     "rtl/irc_out_fifo.sv",
     "rtl/irc_passthrough.sv",
     "rtl/irc_qr_array.sv",
@@ -75,6 +76,7 @@
       "rtl/irc_cordic_vector.sv",
       "rtl/irc_core_ctrl.sv",
       "rtl/irc_deskew.sv",
+      "rtl/irc_error_power.sv",
       "rtl/irc_out_fifo.sv",
       "rtl/irc_passthrough.sv",
       "rtl/irc_qr_array.sv",
diff --git a/designs/irc_ihp.json b/designs/irc_ihp.json
index 39effb4..46dd5bd 100644
--- a/designs/irc_ihp.json
+++ b/designs/irc_ihp.json
@@ -14,6 +14,7 @@
     "rtl/irc_cordic_vector.sv",
     "rtl/irc_core_ctrl.sv",
     "rtl/irc_deskew.sv",
+    "rtl/irc_error_power.sv",
     "rtl/irc_out_fifo.sv",
     "rtl/irc_passthrough.sv",
     "rtl/irc_qr_array.sv",
@@ -76,6 +77,7 @@
       "rtl/irc_cordic_vector.sv",
       "rtl/irc_core_ctrl.sv",
       "rtl/irc_deskew.sv",
+      "rtl/irc_error_power.sv",
       "rtl/irc_out_fifo.sv",
       "rtl/irc_passthrough.sv",
       "rtl/irc_qr_array.sv",
diff --git a/designs/pair_asap7.json b/designs/pair_asap7.json
index e0dd447..81836de 100644
--- a/designs/pair_asap7.json
+++ b/designs/pair_asap7.json
@@ -14,6 +14,7 @@
     "rtl/irc_cordic_vector.sv",
     "rtl/irc_core_ctrl.sv",
     "rtl/irc_deskew.sv",
+    "rtl/irc_error_power.sv",
     "rtl/irc_out_fifo.sv",
     "rtl/irc_passthrough.sv",
     "rtl/irc_qr_array.sv",
@@ -76,6 +77,7 @@
       "rtl/irc_cordic_vector.sv",
       "rtl/irc_core_ctrl.sv",
       "rtl/irc_deskew.sv",
+      "rtl/irc_error_power.sv",
       "rtl/irc_out_fifo.sv",
       "rtl/irc_passthrough.sv",
       "rtl/irc_qr_array.sv",
diff --git a/designs/pair_ihp.json b/designs/pair_ihp.json
index dff8b03..28ffdb1 100644
--- a/designs/pair_ihp.json
+++ b/designs/pair_ihp.json
@@ -14,6 +14,7 @@
     "rtl/irc_cordic_vector.sv",
     "rtl/irc_core_ctrl.sv",
     "rtl/irc_deskew.sv",
+    "rtl/irc_error_power.sv",
     "rtl/irc_out_fifo.sv",
     "rtl/irc_passthrough.sv",
     "rtl/irc_qr_array.sv",
@@ -77,6 +78,7 @@
       "rtl/irc_cordic_vector.sv",
       "rtl/irc_core_ctrl.sv",
       "rtl/irc_deskew.sv",
+      "rtl/irc_error_power.sv",
       "rtl/irc_out_fifo.sv",
       "rtl/irc_passthrough.sv",
       "rtl/irc_qr_array.sv",
diff --git a/model/error_power.py b/model/error_power.py
new file mode 100644
index 0000000..9e2c6cf
--- /dev/null
+++ b/model/error_power.py
@@ -0,0 +1,40 @@
+# ============================================================================
+# error_power.py
+# Decision error power over each pilot period
+# ============================================================================
+
+PERIOD_SYMBOLS = 64
+LAST_INDEX     = PERIOD_SYMBOLS - 1
+SATURATED      = 0xFFFFFFFF
+
+
+def error_term(y, reference):
+    error_re = reference[0] - y[0]
+    error_im = reference[1] - y[1]
+    return error_re * error_re + error_im * error_im
+
+
+class ErrorPower:
+    def __init__(self):
+        self.value       = 0
+        self.total       = 0
+        self.period_open = False
+
+    # A restart clears the register at its own symbol and closes the period,
+    # unless the restart falls on index 0, which opens a new one.
+    def update(self, sym_index, y, reference, restart):
+        term = error_term(y, reference)
+        if restart:
+            self.value = 0
+
+        if sym_index == 0:
+            self.total       = term
+            self.period_open = True
+        else:
+            self.total = min(self.total + term, SATURATED)
+            if restart:
+                self.period_open = False
+
+        if sym_index == LAST_INDEX and self.period_open:
+            self.value = self.total
+        return self.value
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8b08141..61a747d 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -204,6 +204,7 @@ def write_case(folder, case, result):
     write_lines(folder / "cmd.mem", [f"{write_word(write):014x}" for write in ordered_writes(case.writes)]
                 + [END_OF_LIST])
     write_lines(folder / "sym.mem", [f"{symbol_word(y):08x}" for y in result.symbols])
+    write_lines(folder / "error.mem", [f"{value:08x}" for value in result.error_power])
 
     weights = []
     for publication in result.publications:
diff --git a/model/loches.py b/model/loches.py
index aca4bd0..a127be5 100644
--- a/model/loches.py
+++ b/model/loches.py
@@ -9,6 +9,7 @@ from dataclasses import dataclass, field
 from model import arith
 from model.combiner import combine
 from model.deskew import align_branches, form_regressors
+from model.error_power import ErrorPower
 from model.qr import qr_update_row, r_init
 from model.registers import (BEFORE_STREAM, COMMAND, COMMAND_ACQUIRE, COMMAND_CLEAR_FLOOR,
                              COMMAND_RESTART, COMMAND_TRACK, PILOT0, Configuration, apply_write)
@@ -66,6 +67,7 @@ class Result:
     floor_hit_ambiguous: bool
     trace:               list
     events:              dict = field(default_factory=dict)
+    error_power:         list = field(default_factory=list)
 
 
 class LochesIrc:
@@ -177,6 +179,7 @@ class LochesIrc:
         if absorbed:
             self.absorb(make_row(symbol.regressor, reference), symbol.number, opening)
 
+        self.error_powers.append(self.error_power.update(symbol.sym_index, y, reference, restart))
         self.trace.append(Trace(symbol.number, symbol.sym_index, symbol.regressor, self.active, y,
                                 reference, self.mode, self.active_config.qam, self.active_config.k,
                                 absorbed, restart))
@@ -202,6 +205,8 @@ class LochesIrc:
         self.publications  = []
         self.solutions     = []
         self.trace         = []
+        self.error_power   = ErrorPower()
+        self.error_powers  = []
 
     def run(self, branch0, branch1, writes):
         self.reset()
@@ -222,4 +227,5 @@ class LochesIrc:
         definite = any(solution.floor_hit for solution in self.solutions if not solution.cancelled)
         possible = any(solution.floor_hit for solution in self.solutions)
         return Result(outputs, self.publications, self.solutions, self.rows_absorbed,
-                      possible, possible != definite, self.trace, dict(arith.events))
+                      possible, possible != definite, self.trace, dict(arith.events),
+                      self.error_powers)
diff --git a/model/registers.py b/model/registers.py
index 8e2b22c..cd7413b 100644
--- a/model/registers.py
+++ b/model/registers.py
@@ -15,6 +15,7 @@ ROWS_ABSORBED  = 0x18
 ROWS_DROPPED   = 0x1C
 SOLVES         = 0x20
 SYMBOLS        = 0x24
+ERROR_POWER    = 0x28
 PILOT0         = 0x30
 WEIGHT0_I      = 0x40
 
diff --git a/rtl/irc_axil_regs.sv b/rtl/irc_axil_regs.sv
index cf20bca..1562697 100644
--- a/rtl/irc_axil_regs.sv
+++ b/rtl/irc_axil_regs.sv
@@ -44,6 +44,7 @@ module irc_axil_regs
   input  logic [COUNTER_WIDTH-1:0]                    rows_dropped,
   input  logic [COUNTER_WIDTH-1:0]                    solves,
   input  logic [COUNTER_WIDTH-1:0]                    symbols,
+  input  logic [ERROR_POWER_WIDTH-1:0]                error_power,
   input  logic [ELEMENTS-1:0][1:0][WEIGHT_WIDTH-1:0]  weights
 );
 
@@ -276,6 +277,7 @@ module irc_axil_regs
       ADDR_ROWS_DROPPED:  read_value = core_rst ? '0 : rows_dropped;
       ADDR_SOLVES:        read_value = core_rst ? '0 : solves;
       ADDR_SYMBOLS:       read_value = core_rst ? '0 : symbols;
+      ADDR_ERROR_POWER:   read_value = core_rst ? '0 : error_power;
       default: begin
         if (ar_addr[7:4] == ADDR_PILOT0[7:4] && ar_addr[1:0] == 2'd0) begin
           read_value = pilot[32*ar_addr[3:2] +: 32];
diff --git a/rtl/irc_error_power.sv b/rtl/irc_error_power.sv
new file mode 100644
index 0000000..56172e0
--- /dev/null
+++ b/rtl/irc_error_power.sv
@@ -0,0 +1,178 @@
+// ============================================================================
+// irc_error_power.sv
+// Decision error power over each pilot period
+// ============================================================================
+
+module irc_error_power
+  import irc_pkg::*;
+(
+  input  logic                         clk,
+  input  logic                         rst,
+
+  // Slicer output and restart, one edge after the decision
+  input  logic                         row_valid,
+  input  logic [INDEX_WIDTH-1:0]       row_index,
+  input  logic                         row_restart,
+  input  logic [1:0][R_WIDTH-1:0]      row_reference,
+  input  logic [SYM_WIDTH-1:0]         symbol,
+
+  // Register file
+  output logic [ERROR_POWER_WIDTH-1:0] error_power
+);
+
+  localparam int HALF_WIDTH     = 8;
+  localparam int HIGH_WIDTH     = ERROR_WIDTH - HALF_WIDTH;
+  localparam int SQUARE_WIDTH   = 2 * HALF_WIDTH;
+  localparam int HIGH_LOW_WIDTH = 2 * HIGH_WIDTH;
+
+  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(PILOT_ENTRIES - 1);
+
+  // --------------------------------------------------------------------------
+  // Control pipeline
+  // --------------------------------------------------------------------------
+
+  logic error_valid;
+  logic error_first;
+  logic error_last;
+  logic error_restart;
+  logic product_valid;
+  logic product_first;
+  logic product_last;
+  logic product_restart;
+  logic term_valid;
+  logic term_first;
+  logic term_last;
+  logic term_restart;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_valid   <= 1'b0;
+      product_valid <= 1'b0;
+      term_valid    <= 1'b0;
+    end else begin
+      error_valid   <= row_valid;
+      product_valid <= error_valid;
+      term_valid    <= product_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    error_first     <= row_index == '0;
+    error_last      <= row_index == LAST_INDEX;
+    error_restart   <= row_restart;
+    product_first   <= error_first;
+    product_last    <= error_last;
+    product_restart <= error_restart;
+    term_first      <= product_first;
+    term_last       <= product_last;
+    term_restart    <= product_restart;
+  end
+
+  // --------------------------------------------------------------------------
+  // Error
+  // --------------------------------------------------------------------------
+
+  // The row holds -Im(d), so the imaginary part is -Im(e), of the same square
+  logic signed [ERROR_WIDTH-1:0] reference_re;
+  logic signed [ERROR_WIDTH-1:0] reference_im_conj;
+  logic signed [ERROR_WIDTH-1:0] y_re;
+  logic signed [ERROR_WIDTH-1:0] y_im;
+  logic [1:0][ERROR_WIDTH-1:0]   error;
+
+  assign reference_re      = row_reference[0][ERROR_WIDTH-1:0];
+  assign reference_im_conj = row_reference[1][ERROR_WIDTH-1:0];
+  assign y_re              = {symbol[Y_WIDTH-1], symbol[Y_WIDTH-1:0]};
+  assign y_im              = {symbol[SYM_WIDTH-1], symbol[SYM_WIDTH-1:Y_WIDTH]};
+
+  always_ff @(posedge clk) begin
+    error[0] <= reference_re - y_re;
+    error[1] <= reference_im_conj + y_im;
+  end
+
+  // --------------------------------------------------------------------------
+  // Partial products
+  // --------------------------------------------------------------------------
+
+  // Each 17-bit error is split at bit 8 into a signed high part and an
+  // unsigned low part. Only the low 16 bits of the high square reach the
+  // 32-bit term, so the square is kept modulo 2^16.
+  logic [1:0][SQUARE_WIDTH-1:0]   high_square;
+  logic [1:0][HIGH_LOW_WIDTH-1:0] high_low;
+  logic [1:0][SQUARE_WIDTH-1:0]   low_square;
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 2; c++) begin
+      logic signed [HIGH_WIDTH-1:0] high;
+      logic signed [HALF_WIDTH:0]   low;
+      logic [HALF_WIDTH-1:0]        low_bits;
+
+      high     = error[c][ERROR_WIDTH-1:HALF_WIDTH];
+      low      = {1'b0, error[c][HALF_WIDTH-1:0]};
+      low_bits = error[c][HALF_WIDTH-1:0];
+
+      high_square[c] <= high * high;
+      high_low[c]    <= high * low;
+      low_square[c]  <= low_bits * low_bits;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Term
+  // --------------------------------------------------------------------------
+
+  // A high and a low square do not overlap, so they join into one operand
+  // and the term adds four. The sum runs modulo 2^32, and a term is at most
+  // 2 * 33792^2, below 2^32, so it comes out exact.
+  logic [ERROR_POWER_WIDTH-1:0] term;
+
+  always_ff @(posedge clk) begin
+    term <= {high_square[0], low_square[0]}
+          + {high_square[1], low_square[1]}
+          + (ERROR_POWER_WIDTH'(signed'(high_low[0])) << (HALF_WIDTH + 1))
+          + (ERROR_POWER_WIDTH'(signed'(high_low[1])) << (HALF_WIDTH + 1));
+  end
+
+  // --------------------------------------------------------------------------
+  // Period sum and register
+  // --------------------------------------------------------------------------
+
+  logic [ERROR_POWER_WIDTH-1:0] period_sum;
+  logic                         period_open;
+  logic [ERROR_POWER_WIDTH:0]   sum_carry;
+  logic [ERROR_POWER_WIDTH-1:0] sum_saturated;
+
+  assign sum_carry     = {1'b0, period_sum} + {1'b0, term};
+  assign sum_saturated = sum_carry[ERROR_POWER_WIDTH] ? '1 : sum_carry[ERROR_POWER_WIDTH-1:0];
+
+  always_ff @(posedge clk) begin
+    if (term_valid) begin
+      period_sum <= term_first ? term : sum_saturated;
+    end
+  end
+
+  // A restart closes the period in progress, and index 0 opens the next
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      period_open <= 1'b0;
+    end else if (term_valid) begin
+      if (term_first) begin
+        period_open <= 1'b1;
+      end else if (term_restart) begin
+        period_open <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_power <= '0;
+    end else if (term_valid) begin
+      if (term_restart) begin
+        error_power <= '0;
+      end else if (term_last & period_open) begin
+        error_power <= sum_saturated;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/irc_pkg.sv b/rtl/irc_pkg.sv
index 6961376..4a9922e 100644
--- a/rtl/irc_pkg.sv
+++ b/rtl/irc_pkg.sv
@@ -39,6 +39,8 @@ package irc_pkg;
   localparam int K_WIDTH            = 4;
   localparam int QAM_WIDTH          = 2;
   localparam int COUNTER_WIDTH      = 32;
+  localparam int ERROR_WIDTH        = Y_WIDTH + 1;
+  localparam int ERROR_POWER_WIDTH  = 32;
 
   // --------------------------------------------------------------------------
   // Symbol timing
@@ -76,6 +78,7 @@ package irc_pkg;
   localparam logic [7:0] ADDR_ROWS_DROPPED  = 8'h1C;
   localparam logic [7:0] ADDR_SOLVES        = 8'h20;
   localparam logic [7:0] ADDR_SYMBOLS       = 8'h24;
+  localparam logic [7:0] ADDR_ERROR_POWER   = 8'h28;
   localparam logic [7:0] ADDR_PILOT0        = 8'h30;
   localparam logic [7:0] ADDR_WEIGHT0_I     = 8'h40;
 
diff --git a/rtl/loches_irc.sv b/rtl/loches_irc.sv
index 3ce42bf..32dd8a9 100644
--- a/rtl/loches_irc.sv
+++ b/rtl/loches_irc.sv
@@ -286,6 +286,23 @@ module loches_irc
     .busy            (solve_busy)
   );
 
+  // --------------------------------------------------------------------------
+  // Error power
+  // --------------------------------------------------------------------------
+
+  logic [ERROR_POWER_WIDTH-1:0] error_power;
+
+  irc_error_power u_error_power (
+    .clk           (clk),
+    .rst           (rst),
+    .row_valid     (row_valid),
+    .row_index     (row_index),
+    .row_restart   (row_restart),
+    .row_reference (row[ELEMENTS]),
+    .symbol        (out_data),
+    .error_power   (error_power)
+  );
+
   // --------------------------------------------------------------------------
   // Core control and register file
   // --------------------------------------------------------------------------
@@ -367,6 +384,7 @@ module loches_irc
     .rows_dropped  (rows_dropped_count),
     .solves        (solves_count),
     .symbols       (symbols_count),
+    .error_power   (error_power),
     .weights       (weights)
   );
 
diff --git a/tests/model/faults.py b/tests/model/faults.py
index 4798c2e..d45426b 100644
--- a/tests/model/faults.py
+++ b/tests/model/faults.py
@@ -8,6 +8,7 @@ from contextlib import contextmanager
 
 import model.loches
 import model.qr
+from model.error_power import LAST_INDEX, ErrorPower, error_term
 from model.solver import divide
 from model.qr import TAPS
 
@@ -41,10 +42,43 @@ def solve_stopping_at_floor(snapshot, floor):
     return weights, False
 
 
+# A restart clears the register but lets the period that it cuts publish
+def update_keeping_period(self, sym_index, y, reference, restart):
+    term = error_term(y, reference)
+    if restart:
+        self.value = 0
+    if sym_index == 0:
+        self.total       = term
+        self.period_open = True
+    else:
+        self.total = min(self.total + term, 0xFFFFFFFF)
+    if sym_index == LAST_INDEX and self.period_open:
+        self.value = self.total
+    return self.value
+
+
+def update_wrapping(self, sym_index, y, reference, restart):
+    term = error_term(y, reference)
+    if restart:
+        self.value = 0
+    if sym_index == 0:
+        self.total       = term
+        self.period_open = True
+    else:
+        self.total = (self.total + term) & 0xFFFFFFFF
+        if restart:
+            self.period_open = False
+    if sym_index == LAST_INDEX and self.period_open:
+        self.value = self.total
+    return self.value
+
+
 PATCHES = {
     "no_quadrant":  [(model.qr, "cordic_vector", vector_without_quadrant_step)],
     "no_conjugate": [(model.loches, "make_row", row_without_conjugate)],
     "floor_stops":  [(model.loches, "solve", solve_stopping_at_floor)],
+    "restart_keeps_period": [(ErrorPower, "update", update_keeping_period)],
+    "wrapping_sum":         [(ErrorPower, "update", update_wrapping)],
 }
 
 
diff --git a/tests/model/test_cases.py b/tests/model/test_cases.py
index fd25860..d4f6a03 100644
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -11,7 +11,7 @@ from model.arith import to_unsigned
 from model.gen_cases import CASES, HEADER, generate, read_case, read_words, symbol_word
 
 CASES_FOLDER = Path(__file__).resolve().parents[1] / "cases"
-FILES        = ("br0.mem", "br1.mem", "cmd.mem", "sym.mem", "weights.mem", "meta.mem")
+FILES        = ("br0.mem", "br1.mem", "cmd.mem", "sym.mem", "error.mem", "weights.mem", "meta.mem")
 
 
 def test_committed_cases_are_current():
@@ -27,7 +27,8 @@ def test_committed_cases_are_current():
 
 
 def test_case_files_follow_format():
-    widths = {"br0.mem": 7, "br1.mem": 7, "cmd.mem": 14, "sym.mem": 8, "weights.mem": 8, "meta.mem": 8}
+    widths = {"br0.mem": 7, "br1.mem": 7, "cmd.mem": 14, "sym.mem": 8, "error.mem": 8, "weights.mem": 8,
+              "meta.mem": 8}
     for case in CASES_FOLDER.iterdir():
         lines = {file: (case / file).read_text().splitlines() for file in FILES}
         for file, content in lines.items():
@@ -38,6 +39,7 @@ def test_case_files_follow_format():
         assert len(meta) == 5
         assert len(lines["br0.mem"]) - 1 == meta[0] == len(lines["br1.mem"]) - 1
         assert len(lines["sym.mem"]) - 1 == meta[1] == meta[0] // 2
+        assert len(lines["error.mem"]) == len(lines["sym.mem"])
         assert len(lines["weights.mem"]) - 1 == 8 * meta[2]
         assert lines["cmd.mem"][-1] == "f" * 14
         assert meta[1] % 64 == 0
@@ -49,6 +51,7 @@ def test_files_replay_through_model():
         folder = CASES_FOLDER / name
         result = LochesIrc(rotators).run(*read_case(folder))
         assert [symbol_word(y) for y in result.symbols] == read_words(folder / "sym.mem")
+        assert result.error_power == read_words(folder / "error.mem")
         weights = [to_unsigned(part, 32) for publication in result.publications
                    for w in publication.weights for part in w]
         assert weights == read_words(folder / "weights.mem")
diff --git a/tests/model/test_error_power.py b/tests/model/test_error_power.py
new file mode 100644
index 0000000..8c0d798
--- /dev/null
+++ b/tests/model/test_error_power.py
@@ -0,0 +1,165 @@
+# ============================================================================
+# test_error_power.py
+# ERROR_POWER against a direct sum of each pilot period
+# ============================================================================
+
+import random
+from math import isqrt
+
+import faults
+from model import LochesIrc
+from model.error_power import ErrorPower
+from model.gen_cases import CASES
+
+SATURATED     = 0xFFFFFFFF
+PERIOD        = 64
+PILOT         = (1024, 1024)
+LARGEST_ERROR = 33792               # full-scale y against the opposite pilot level
+
+
+# ----------------------------------------------------------------------------
+# Direct computation
+# ----------------------------------------------------------------------------
+
+def period_sum(symbols, first):
+    return sum((d[0] - y[0]) ** 2 + (d[1] - y[1]) ** 2 for _, y, d, _ in symbols[first:first + PERIOD])
+
+
+# A period counts when its 64 symbols carry indices 0 to 63 in order and
+# no restart falls after its first symbol.
+def direct_error_power(symbols):
+    values = []
+    value  = 0
+    for n, (_, _, _, restart) in enumerate(symbols):
+        first  = n - PERIOD + 1
+        window = symbols[max(first, 0):n + 1]
+        if restart:
+            value = 0
+        if [entry[0] for entry in window] == list(range(PERIOD)) and not any(entry[3] for entry in window[1:]):
+            value = min(period_sum(symbols, first), SATURATED)
+        values.append(value)
+    return values
+
+
+def register_values(symbols, fault=None):
+    register = ErrorPower()
+    with faults.applied(faults.selected() if fault is None else fault):
+        return [register.update(*symbol) for symbol in symbols]
+
+
+def stream(periods, seed, restarts=(), spread=300):
+    rng     = random.Random(seed)
+    symbols = []
+    for n in range(periods * PERIOD):
+        reference = (rng.choice((-1024, 1024)), rng.choice((-1024, 1024)))
+        y         = (reference[0] + rng.randint(-spread, spread), reference[1] + rng.randint(-spread, spread))
+        symbols.append((n % PERIOD, y, reference, n == 0 or n in restarts))
+    return symbols
+
+
+def with_errors(symbols, first, errors):
+    symbols = list(symbols)
+    for offset, (error_re, error_im) in enumerate(errors):
+        sym_index, _, _, restart = symbols[first + offset]
+        symbols[first + offset] = (sym_index, (PILOT[0] - error_re, PILOT[1] - error_im), PILOT, restart)
+    return symbols
+
+
+# Terms that sum exactly to total, each error no larger than a full-scale one
+def errors_for(total):
+    errors = []
+    while total:
+        error_re = min(isqrt(total), LARGEST_ERROR)
+        error_im = min(isqrt(total - error_re ** 2), LARGEST_ERROR)
+        errors.append((error_re, error_im))
+        total -= error_re ** 2 + error_im ** 2
+    return errors
+
+
+# ----------------------------------------------------------------------------
+# Periods, saturation and restarts
+# ----------------------------------------------------------------------------
+
+def test_each_period_is_summed_exactly():
+    symbols = stream(6, 11)
+    values  = register_values(symbols)
+    assert values == direct_error_power(symbols)
+    assert values[PERIOD - 2] == 0
+    for period in range(6):
+        last = period * PERIOD + PERIOD - 1
+        assert values[last] == period_sum(symbols, last - PERIOD + 1) > 0
+        assert values[last + 1 - PERIOD:last] == [values[last - PERIOD] if period else 0] * (PERIOD - 1)
+
+
+def test_sum_saturates_at_all_ones():
+    symbols = stream(5, 12)
+    for period, total in enumerate((SATURATED - 1, SATURATED, SATURATED + 1)):
+        errors  = errors_for(total)
+        symbols = with_errors(symbols, period * PERIOD, errors + [(0, 0)] * (PERIOD - len(errors)))
+    symbols = with_errors(symbols, 3 * PERIOD, [(LARGEST_ERROR, LARGEST_ERROR)] * PERIOD)
+    sums    = [period_sum(symbols, period * PERIOD) for period in range(5)]
+    assert sums[:3] == [SATURATED - 1, SATURATED, SATURATED + 1]
+    assert 2 * LARGEST_ERROR ** 2 == 2283798528
+
+    values = register_values(symbols)
+    assert values == direct_error_power(symbols)
+    lasts  = [values[period * PERIOD + PERIOD - 1] for period in range(5)]
+    assert lasts == [SATURATED - 1, SATURATED, SATURATED, SATURATED, sums[4]]
+
+
+def test_restart_at_index_32_discards_two_periods_of_sums():
+    restart = 2 * PERIOD + 32
+    symbols = stream(6, 13, restarts={restart})
+    values  = register_values(symbols)
+    assert values == direct_error_power(symbols)
+    assert values[restart - 1] == period_sum(symbols, PERIOD) > 0
+    assert values[restart:restart + 96 - 1] == [0] * (96 - 1)
+    assert values[restart + 96 - 1] == period_sum(symbols, 3 * PERIOD) > 0
+
+
+def test_restart_at_index_0_starts_a_period_with_its_own_term():
+    restart = 2 * PERIOD
+    symbols = stream(5, 14, restarts={restart})
+    symbols = with_errors(symbols, restart, [(5000, 0)])
+    values  = register_values(symbols)
+    assert values == direct_error_power(symbols)
+    assert values[restart - 1] == period_sum(symbols, PERIOD) > 0
+    assert values[restart:restart + PERIOD - 1] == [0] * (PERIOD - 1)
+    assert values[restart + PERIOD - 1] == period_sum(symbols, restart) > 5000 ** 2
+
+
+# ----------------------------------------------------------------------------
+# Model runs of the cases
+# ----------------------------------------------------------------------------
+
+def case_symbols(result):
+    return [(entry.sym_index, entry.y, entry.reference, entry.restart) for entry in result.trace]
+
+
+def test_case_runs_match_direct_sum():
+    restarts  = 0
+    saturated = False
+    for build in CASES:
+        case   = build()
+        with faults.applied(faults.selected()):
+            result = LochesIrc(2).run(case.stimulus.branch0, case.stimulus.branch1, case.writes)
+        assert len(result.error_power) == len(result.symbols)
+        assert result.error_power == direct_error_power(case_symbols(result)), case.name
+        restarts  += sum(entry.restart for entry in result.trace)
+        saturated |= SATURATED in result.error_power
+    assert restarts > len(CASES)
+    assert saturated
+
+
+# ----------------------------------------------------------------------------
+# The checks see faulty registers
+# ----------------------------------------------------------------------------
+
+def test_check_sees_restart_keeping_the_period():
+    symbols = stream(6, 13, restarts={2 * PERIOD + 32})
+    assert register_values(symbols, "restart_keeps_period") != direct_error_power(symbols)
+
+
+def test_check_sees_wrapping_sum():
+    symbols = with_errors(stream(2, 12), 0, [(LARGEST_ERROR, LARGEST_ERROR)] * 2)
+    assert register_values(symbols, "wrapping_sum") != direct_error_power(symbols)
