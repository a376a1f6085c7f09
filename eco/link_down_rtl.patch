RTL change of release 1.2: LINK_DOWN in IRQ_STATUS and IRQ_ENABLE.
Applied by flow/eco.mk to a copy of the frozen RTL.

diff --git a/rtl/top/dla_regs.sv b/rtl/top/dla_regs.sv
index 2c01a07..b514338 100644
--- a/rtl/top/dla_regs.sv
+++ b/rtl/top/dla_regs.sv
@@ -72,11 +72,11 @@ module dla_regs
   logic [4:0]  win_lo_next;
   logic [4:0]  win_hi_next;
   logic [7:0]  open_syncs_next;
-  logic [8:0]  irq_enable_next;
+  logic [12:0] irq_enable_next;
   logic [3:0]  retrain_q;
-  logic [8:0]  irq_status_q;
-  logic [8:0]  irq_status_next;
-  logic [8:0]  irq_enable_q;
+  logic [12:0] irq_status_q;
+  logic [12:0] irq_status_next;
+  logic [12:0] irq_enable_q;
   logic        irq_q;
   logic        config_write;
   logic [3:0]  retrain_write;
@@ -99,8 +99,10 @@ module dla_regs
   logic [8:0]  spread_q;
   logic        off_period_q;
   logic [15:0] sync_count_q;
-  logic [8:0]  irq_cause;
-  logic [8:0]  irq_clear;
+  logic [3:0]  link_open_now;
+  logic [3:0]  link_open_last;
+  logic [12:0] irq_cause;
+  logic [12:0] irq_clear;
   logic        pending_next;
   dla_link_status_t link_view;
   logic [31:0] read_value;
@@ -117,7 +119,7 @@ module dla_regs
   assign index = addr;
   assign config_write = write_en & (index >= CtrlIndex) & (index <= RetrainIndex);
   assign retrain_write = (write_en & (index == RetrainIndex)) ? wdata[3:0] : 4'd0;
-  assign irq_clear = (write_en & (index == IrqStatusIndex)) ? wdata[8:0] : 9'd0;
+  assign irq_clear = (write_en & (index == IrqStatusIndex)) ? wdata[12:0] : 13'd0;
 
   // Configuration registers
   // The next values also feed the read path, so a read sees a write made
@@ -159,7 +161,7 @@ module dla_regs
           open_syncs_next = wdata[7:0];
         end
         IrqEnableIndex: begin
-          irq_enable_next = wdata[8:0];
+          irq_enable_next = wdata[12:0];
         end
         default: begin
         end
@@ -324,8 +326,16 @@ module dla_regs
     end
   end
 
+  // Compare each link's open bit with the last snapshot's
+  always_comb begin
+    for (int link = 0; link < 4; link++) begin
+      link_open_now[link] = status_hold.link[link].open;
+      link_open_last[link] = link_q[link].open;
+    end
+  end
+
   // Interrupt status, write 1 to clear. A new cause wins over the clear.
-  assign irq_cause = status_capture ? {status_hold.sync_err_event, status_hold.link_up_event, status_hold.link_err_event} : 9'd0;
+  assign irq_cause = status_capture ? {link_open_last & ~link_open_now, status_hold.sync_err_event, status_hold.link_up_event, status_hold.link_err_event} : 13'd0;
 
   assign irq_status_next = (irq_status_q & ~irq_clear) | irq_cause;
 
@@ -378,8 +388,8 @@ module dla_regs
         WindowIndex: read_value = {19'd0, win_hi_next, 3'd0, win_lo_next};
         OpenIndex: read_value = {24'd0, open_syncs_next};
         ConfigStatusIndex: read_value = {30'd0, core_ready_q, pending_next};
-        IrqStatusIndex: read_value = {23'd0, irq_status_next};
-        IrqEnableIndex: read_value = {23'd0, irq_enable_next};
+        IrqStatusIndex: read_value = {19'd0, irq_status_next};
+        IrqEnableIndex: read_value = {19'd0, irq_enable_next};
         SyncIndex: read_value = core_ready_q ? {15'd0, off_period_q, sync_count_q} : 32'd0;
         SkewIndex: read_value = core_ready_q ? {23'd0, spread_q} : 32'd0;
         default: read_value = 32'd0;
