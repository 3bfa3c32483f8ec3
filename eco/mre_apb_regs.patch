# =============================================================================
# mre_apb_regs.patch  Release 1.1 core reset status bit and its enable
# =============================================================================

--- a/rtl/mre_apb_regs.sv
+++ b/rtl/mre_apb_regs.sv
@@ -114,6 +114,11 @@
   logic [1:0]             status_next;
   logic [1:0]             irq_enable;
   logic [1:0]             irq_enable_next;
+  logic                   seen_clear;
+  logic                   core_reset_seen;
+  logic                   core_reset_seen_next;
+  logic                   irq_enable_seen;
+  logic                   irq_enable_seen_next;
 
   logic                   readback_request;
   logic                   readback_map;
@@ -221,8 +226,8 @@
         THR_GREEN_WORD: register_data = {18'd0, shadow_thr_green};
         THR_CARR_WORD:  register_data = {16'd0, shadow_thr_carrier};
         UPDATE_WORD:    register_data = {31'd0, pending};
-        STATUS_WORD:    register_data = {28'd0, pending, core_reset_apb, status};
-        IRQ_EN_WORD:    register_data = {30'd0, irq_enable};
+        STATUS_WORD:    register_data = {27'd0, core_reset_seen, pending, core_reset_apb, status};
+        IRQ_EN_WORD:    register_data = {27'd0, irq_enable_seen, 2'b00, irq_enable};
         DEPTH_WORD:     register_data = 32'(DEPTH);
       endcase
     end
@@ -348,27 +353,40 @@
 
   // status and interrupt
   assign write_bits   = apb_pwdata[1:0];
+  assign seen_clear   = write_access & (register_word == STATUS_WORD) & apb_pwdata[4];
 
   always_comb begin
-    status_next     = status | event_arrival;
-    irq_enable_next = irq_enable;
+    status_next          = status | event_arrival;
+    irq_enable_next      = irq_enable;
+    irq_enable_seen_next = irq_enable_seen;
     if (write_access & (register_word == STATUS_WORD)) begin
       status_next = (status & ~write_bits) | event_arrival;
     end
     if (write_access & (register_word == IRQ_EN_WORD)) begin
-      irq_enable_next = write_bits;
+      irq_enable_next      = write_bits;
+      irq_enable_seen_next = apb_pwdata[4];
     end
   end
 
+  // The core reset level sets CORE_RESET_SEEN in every cycle, so a clear
+  // written while the level lasts is lost
+  assign core_reset_seen_next = core_reset_apb | (core_reset_seen & ~seen_clear);
+
+  // The seen term takes the current core reset level, so irq rises at the
+  // end of the first cycle in which STATUS.CORE_RESET reads 0
   always_ff @(posedge pclk) begin
     if (prst) begin
-      status     <= 2'b00;
-      irq_enable <= 2'b00;
-      irq        <= 1'b0;
+      status          <= 2'b00;
+      irq_enable      <= 2'b00;
+      core_reset_seen <= 1'b0;
+      irq_enable_seen <= 1'b0;
+      irq             <= 1'b0;
     end else begin
-      status     <= status_next;
-      irq_enable <= irq_enable_next;
-      irq        <= |(status_next & irq_enable_next);
+      status          <= status_next;
+      irq_enable      <= irq_enable_next;
+      core_reset_seen <= core_reset_seen_next;
+      irq_enable_seen <= irq_enable_seen_next;
+      irq             <= |(status_next & irq_enable_next) | (core_reset_seen_next & irq_enable_seen_next & ~core_reset_apb);
     end
   end
 
