--- a/rtl/l2c_lock_manager.sv
+++ b/rtl/l2c_lock_manager.sv
@@ -29,3 +29,4 @@
   input  logic           clear_log,
-  input  logic           clear_map
+  input  logic           clear_map,
+  input  logic           clear_fell_back
 );
@@ -58,2 +59,4 @@
   logic        lock_failed;
+  logic        fell_back_set;
+  logic        fell_back;
 
@@ -218,2 +221,16 @@
 
+  // stash fell back, sticky
+  // A clear in the cycle of a write-through is applied first, so the write-through is kept.
+  assign fell_back_set = decision_valid && decision.kind == KIND_STASH && decision.outcome == OUT_STASH_THROUGH;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fell_back <= 1'b0;
+    end else if (fell_back_set) begin
+      fell_back <= 1'b1;
+    end else if (clear_fell_back) begin
+      fell_back <= 1'b0;
+    end
+  end
+
   always_comb begin
@@ -224,3 +241,3 @@
 
-  assign overflow_status = {27'd0, log_overrun, log_count};
+  assign overflow_status = {23'd0, fell_back, 3'd0, log_overrun, log_count};
 
--- a/rtl/l2c_regs.sv
+++ b/rtl/l2c_regs.sv
@@ -56,4 +56,4 @@
 
-  // rev A reads the log count and overrun, and bit 8 (stash fell back) as 0
-  localparam logic [31:0] OVERFLOW_READ_MASK = 32'h0000_001f;
+  // log count, overrun and stash fell back
+  localparam logic [31:0] OVERFLOW_READ_MASK = 32'h0000_011f;
 
--- a/rtl/vltava_l2c.sv
+++ b/rtl/vltava_l2c.sv
@@ -245,5 +245,3 @@
   logic          clear_map;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic          clear_fell_back;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic          mem_read_error;
@@ -468,3 +466,4 @@
     .clear_log            (clear_log),
-    .clear_map            (clear_map)
+    .clear_map            (clear_map),
+    .clear_fell_back      (clear_fell_back)
   );
