diff -ru a/rtl/cac_axil_regs.sv b/rtl/cac_axil_regs.sv
--- a/rtl/cac_axil_regs.sv
+++ b/rtl/cac_axil_regs.sv
@@ -40,7 +40,7 @@
   output logic [31:0] staged_coef_blue
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4341_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4303;
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
@@ -98,11 +98,14 @@
   logic        commit_requested;
   logic        reset_armed;
   logic [4:0]  status_errors;
+  logic        lock_seen;
+  logic        lock_lost;
+  logic        lock_lost_clear;
 
   // register read values
   assign register_value[WORD_ID] = ID_VALUE;
   assign register_value[WORD_CTRL] = {29'd0, commit_pending, staged_bypass, ctrl_enable};
-  assign register_value[WORD_STATUS] = {19'd0, status_errors, 6'd0, busy, pll_lock_sync};
+  assign register_value[WORD_STATUS] = {18'd0, lock_lost, status_errors, 6'd0, busy, pll_lock_sync};
   assign register_value[WORD_WIDTH] = {20'd0, staged_width};
   assign register_value[WORD_HEIGHT] = {19'd0, staged_height};
   assign register_value[WORD_CFA_PHASE] = {30'd0, staged_cfa_phase};
@@ -274,6 +277,25 @@
       end
     end
   end
+
+  // lock loss
+  // LOCK_LOST lives on the AXI clock, because the core reset that a lock loss causes must
+  // not clear it. A set at the same edge as a clear wins.
+  assign lock_lost_clear = write_perform && write_word == 6'(WORD_STATUS) && write_strobe[1] && write_data[13];
+
+  always_ff @(posedge axil_clk) begin
+    if (axil_rst) begin
+      lock_seen <= 1'b0;
+      lock_lost <= 1'b0;
+    end else begin
+      lock_seen <= pll_lock_sync;
+      if (lock_seen && !pll_lock_sync) begin
+        lock_lost <= 1'b1;
+      end else if (lock_lost_clear) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
 
   // core side strobes
   always_ff @(posedge core_clk) begin
