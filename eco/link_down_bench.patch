Testbench and reference model of release 1.2: LINK_DOWN cases.
Applied by flow/eco.mk to a copy of the frozen bench and model.

diff --git a/model/dla_model.sv b/model/dla_model.sv
index f2ea0c2..9c0397f 100644
--- a/model/dla_model.sv
+++ b/model/dla_model.sv
@@ -44,7 +44,7 @@ package dla_model_pkg;
   localparam logic [31:0] LATENCY_MASK    = 32'h000F_01FF;
   localparam logic [31:0] WINDOW_MASK     = 32'h0000_1F1F;
   localparam logic [31:0] OPEN_MASK       = 32'h0000_00FF;
-  localparam logic [31:0] IRQ_MASK        = 32'h0000_01FF;
+  localparam logic [31:0] IRQ_MASK        = 32'h0000_1FFF;
 
   // CTRL fields
   localparam int unsigned CTRL_EN = 0;
@@ -58,6 +58,8 @@ package dla_model_pkg;
   localparam int unsigned IRQ_LINK_ERR = 0;
   localparam int unsigned IRQ_LINK_UP = 4;
   localparam int unsigned IRQ_SYNC_ERR = 8;
+  localparam int unsigned IRQ_LINK_DOWN = 9;
+  localparam logic [31:0] IRQ_LINK_DOWN_MASK = 32'h0000_1E00;
 
   // LINK_STATUS flags, as bits of the register
   localparam int unsigned FLAG_OVERFLOW   = 8;
@@ -236,6 +238,12 @@ package dla_model_pkg;
     return 1;
   endfunction
 
+  // IRQ_STATUS bits that one snapshot sets after another: LINK_DOWN for
+  // every link open before and not open now
+  function automatic logic [31:0] link_down_bits(logic [3:0] open_before, logic [3:0] open_now);
+    return {19'h0, open_before & ~open_now, 9'h0};
+  endfunction
+
   // The open sync rule
   function automatic longint open_sync(longint start_sync, int unsigned syncs);
     return start_sync + longint'(syncs);
diff --git a/tb/dla_tb.sv b/tb/dla_tb.sv
index 1b18932..10fe2f9 100644
--- a/tb/dla_tb.sv
+++ b/tb/dla_tb.sv
@@ -1035,6 +1035,13 @@ module dla_tb;
     end
   end
 
+  // Count hclk cycles with irq high
+  int irq_high_cycles = 0;
+
+  always @(negedge hclk)
+    if (irq === 1'b1)
+      irq_high_cycles++;
+
   // Cases
   // Module tasks are inlined at every call site when the bench is
   // verilated, so the sequencing lives in a class, whose methods are
@@ -1299,6 +1306,38 @@ module dla_tb;
         note($sformatf("%s: link %0d failed, LINK_STATUS %h", what, link, status));
     endtask
 
+    // LINK_DOWN after a change that closed the links in down. irq must
+    // agree with IRQ_ENABLE, and a write of 1 clears LINK_DOWN alone.
+    task automatic check_link_down(logic [3:0] down, string what);
+      logic [31:0] expected;
+      logic [31:0] enable;
+      logic [31:0] status;
+      logic [31:0] cleared;
+      logic [31:0] unused;
+      bit error;
+      int address_waits;
+      int data_waits;
+      expected = link_down_bits(down, 4'h0);
+      wait_snapshot();
+      reg_read(REG_IRQ_ENABLE, enable);
+      reg_read(REG_IRQ_STATUS, status);
+      if (irq !== |(status & enable))
+        fail($sformatf("%s: irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, irq, status, enable));
+      if ((status & IRQ_LINK_DOWN_MASK) != expected)
+        fail($sformatf("%s: IRQ_STATUS %h, expected LINK_DOWN %b", what, status, down));
+      else
+        note($sformatf("%s: IRQ_STATUS %h, LINK_DOWN %b, irq %b", what, status, down, irq));
+
+      // Clear LINK_DOWN and read it back right behind the write
+      @(negedge hclk);
+      ahb_transfer(1'b0, 1'b1, REG_IRQ_STATUS, IRQ_LINK_DOWN_MASK, HSIZE_WORD, unused, error, address_waits, data_waits);
+      ahb_transfer(1'b0, 1'b0, REG_IRQ_STATUS, 32'h0, HSIZE_WORD, cleared, error, address_waits, data_waits);
+      if ((cleared & IRQ_LINK_DOWN_MASK) != 0 || (cleared & status & ~IRQ_LINK_DOWN_MASK) != (status & ~IRQ_LINK_DOWN_MASK))
+        fail($sformatf("%s: IRQ_STATUS %h after a write of 1 to LINK_DOWN, %h before", what, cleared, status));
+      if (irq !== |(cleared & enable))
+        fail($sformatf("%s: irq %b after LINK_DOWN cleared, IRQ_STATUS %h", what, irq, cleared));
+    endtask
+
     // Stay in traffic for some syncs
     task automatic traffic(int unsigned syncs);
       wait_edge(sync_edge(sync_after(core_edge) + longint'(syncs)));
@@ -1731,10 +1770,15 @@ module dla_tb;
       for (int unsigned link = 0; link < LINKS; link++)
         if (link != 2)
           check_running(link);
+      check_link_down(4'hF, "CTRL.EN cleared");
       traffic(4);
 
+      case_begin("a link that never opened sets no LINK_DOWN");
+      disable_links(4'hB);
+      check_link_down(4'hB, "CTRL.EN cleared with link 2 failed before it opened");
+
       case_begin("every lane trains at eight bit offsets");
-      every_offset(4'hB);
+      every_offset(4'h0);
 
       case_begin("false markers are ignored once a lane is locked");
       false_markers();
@@ -1808,15 +1852,53 @@ module dla_tb;
     task automatic run_rate_switch();
       case_begin("rate switch full to half");
       power_on(1'b0, 3);
-      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h0);
+      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET,
+               IRQ_LINK_DOWN_MASK);
       traffic(4);
       rate_switch(1'b1, 1'b0, 2);
+      check_link_down(4'hF, "rate switch from full rate");
       traffic(6);
+      link_down_causes();
       case_begin("rate switch half to full, with a retrain request at the same sync");
       rate_switch(1'b0, 1'b1, 2);
+      check_link_down(4'hF, "rate switch from half rate");
       traffic(6);
     endtask
 
+    // Close links through RETRAIN, LINK_EN and EN at the present rate, one
+    // link at a time where the register allows it
+    task automatic link_down_causes();
+      longint start_index;
+      logic [31:0] ctrl;
+      case_begin($sformatf("RETRAIN of link 3 alone at %s rate", cfg_half() ? "half" : "full"));
+      retrain(4'h8);
+      check_all_running(4'hF);
+      check_link_down(4'h8, "RETRAIN of link 3");
+
+      case_begin("LINK_EN[1] cleared and set again");
+      ctrl = cfg_ctrl;
+      ctrl[CTRL_LINK_EN + 1] = 1'b0;
+      sb_expect_stop(1, core_edge + 300 + longint'(cfg_target()));
+      cfg_write(REG_CTRL, ctrl);
+      wait_config_done();
+      wait_settled(4'h2, 500);
+      expect_quiet(4'h2);
+      check_link_down(4'h2, "LINK_EN[1] cleared");
+      ctrl[CTRL_LINK_EN + 1] = 1'b1;
+      train_with(REG_CTRL, ctrl, 4'h2, start_index);
+      wait_open(4'h2);
+      check_all_running(4'hF);
+      check_link_down(4'h0, "LINK_EN[1] set again");
+
+      case_begin("CTRL.EN cleared and set again");
+      disable_links(4'hF);
+      check_link_down(4'hF, "CTRL.EN cleared");
+      train_with(REG_CTRL, ctrl, 4'hF, start_index);
+      wait_open(4'hF);
+      check_all_running(4'hF);
+      check_link_down(4'h0, "CTRL.EN set again");
+    endtask
+
     // Each reset alone in mid-traffic
     task automatic run_resets(bit half);
       longint start_index;
@@ -1834,7 +1916,7 @@ module dla_tb;
 
       case_begin($sformatf("%s rate bring-up with programmed settings", half ? "half" : "full"));
       power_on(half, 3);
-      bring_up(ctrl, frame, latency, WINDOW_RESET, open, 32'h0);
+      bring_up(ctrl, frame, latency, WINDOW_RESET, open, IRQ_LINK_DOWN_MASK);
       traffic(4);
       for (int unsigned link = 0; link < LINKS; link++)
         release_before[link] = trained_release[link];
@@ -1858,6 +1940,7 @@ module dla_tb;
           note($sformatf("link %0d RELEASE %0d after the core reset, %0d before", link,
                          trained_release[link], release_before[link]));
       reg_expect(REG_SYNC, 32'h0, 32'h1_0000, "SYNC.OFF_PERIOD after core reset");
+      check_link_down(4'hF, "core_rst_n alone");
       traffic(4);
 
       case_begin("rx_rst_n alone in mid-traffic");
@@ -1870,6 +1953,7 @@ module dla_tb;
         check_failed(link, FLAG_LOCK_LOSS, "rx reset");
       retrain(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'hF, "rx_rst_n alone");
       traffic(4);
 
       case_begin("rx_rst_n with AUTO_RETRAIN");
@@ -1880,6 +1964,7 @@ module dla_tb;
       expect_training(4'hF, window_index + 1);
       wait_open(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'hF, "rx_rst_n with AUTO_RETRAIN");
       traffic(4);
 
       case_begin("hresetn alone in mid-traffic");
@@ -1892,13 +1977,19 @@ module dla_tb;
       wait_snapshot();
       for (int unsigned link = 0; link < LINKS; link++)
         check_running(link);
+      check_link_down(4'h0, "links running through hresetn");
 
       for (int unsigned attempt = 0; attempt < 5; attempt++)
         hclk_reset_during_transfer(half, frame, open, attempt);
 
+      // hresetn forgets the snapshot from before the resets, in which every
+      // link was open, so LINK_DOWN stays clear. FRAME is written at once,
+      // because the reset value of K makes the syncs of the half-rate runs
+      // off-period.
       case_begin("core_rst_n and hresetn together, core_rst_n released first");
       both_resets(1'b1);
       bring_up(ctrl, frame, latency, WINDOW_RESET, open, 32'h0);
+      check_link_down(4'h0, "both resets, core_rst_n released first");
       traffic(2);
 
       case_begin("core_rst_n and hresetn together, hresetn released first");
@@ -1908,6 +1999,7 @@ module dla_tb;
       cfg_write(REG_OPEN, open);
       cfg_write(REG_CTRL, ctrl);
       core_release_and_train(4'hF);
+      check_link_down(4'h0, "both resets, hresetn released first");
       traffic(2);
     endtask
 
@@ -2021,6 +2113,7 @@ module dla_tb;
       wait_snapshot();
       for (int unsigned link = 0; link < LINKS; link++)
         check_running(link);
+      check_link_down(4'hF, "rx_rst_n after hresetn");
       traffic(2);
     endtask
 
@@ -2106,7 +2199,7 @@ module dla_tb;
       cfg_write(REG_FRAME, frame);
       retrain(4'hF);
       check_all_running(4'hF);
-      reg_write(REG_IRQ_STATUS, 32'h1FF);
+      reg_write(REG_IRQ_STATUS, IRQ_MASK);
       reg_write(REG_IRQ_ENABLE, 32'h100);
       extra_sync_edge = sync_edge(sync_after(core_edge) + 1) + 30;
       for (int unsigned link = 0; link < LINKS; link++)
@@ -2124,12 +2217,14 @@ module dla_tb;
         fail("irq low with SYNC_ERR set and enabled");
       for (int unsigned link = 0; link < LINKS; link++)
         check_failed(link, FLAG_START_MISS, "off-period sync");
+      check_link_down(4'hF, "START_MISS on every link");
 
       case_begin("core reset clears OFF_PERIOD and retrains");
       core_reset_pulse(4'h0, 1'b0, start_index);
       expect_training(4'hF, start_index);
       wait_open(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'h0, "core reset with every link failed");
       traffic(4);
     endtask
 
@@ -2380,20 +2475,21 @@ module dla_tb;
 
       case_begin("core registers during core reset");
       core_reset_pulse(4'h0, 1'b0, start_index);
+      check_link_down(4'h0, "core reset before any link opened");
 
       case_begin("training raises LINK_UP");
-      reg_write(REG_IRQ_ENABLE, 32'h1FF);
-      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, 32'h1FF);
-      reg_expect(REG_IRQ_STATUS, 32'h0F0, 32'h1FF, "LINK_UP after training");
+      reg_write(REG_IRQ_ENABLE, IRQ_MASK);
+      bring_up(ctrl_value(1'b0, 1'b0, 4'hF), default_frame(), LATENCY_RESET, WINDOW_RESET, OPEN_RESET, IRQ_MASK);
+      reg_expect(REG_IRQ_STATUS, 32'h0F0, IRQ_MASK, "LINK_UP and no LINK_DOWN after training");
       if (irq !== 1'b1)
         fail("irq low with LINK_UP set and enabled");
       reg_write(REG_IRQ_STATUS, 32'h0F0);
       hclk_cycles(2);
-      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1FF, "IRQ_STATUS after write 1 to clear");
+      reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after write 1 to clear");
       if (irq !== 1'b0)
         fail("irq high after IRQ_STATUS cleared");
       hclk_cycles(150);
-      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1FF, "IRQ_STATUS with LINK_UP still true but not rising");
+      reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS with LINK_UP still true but not rising");
       reg_expect(REG_CFG_STATUS, 32'h2, 32'h3, "CFG_STATUS while running");
 
       case_begin("two writes in one transfer");
@@ -2405,6 +2501,7 @@ module dla_tb;
       expect_training(4'hF, start_index);
       wait_open(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'hF, "RETRAIN of every link");
       traffic(2);
 
       case_begin("retrain request during a training");
@@ -2420,6 +2517,7 @@ module dla_tb;
       expect_training(4'hF, start_index);
       wait_open(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'hF, "two RETRAIN requests, the second during the training");
 
       case_begin("LINK_EN cleared stops one link at once");
       sb_expect_stop(2, core_edge + 300 + longint'(cfg_target()));
@@ -2432,11 +2530,20 @@ module dla_tb;
       wait_snapshot();
       reg_expect(link_reg(2, REG_LINK_STATUS), ST_IDLE, 32'h2F, "LINK_STATUS of a disabled link");
 
+      case_begin("irq follows IRQ_ENABLE for LINK_DOWN");
+      reg_write(REG_IRQ_STATUS, IRQ_MASK & ~IRQ_LINK_DOWN_MASK);
+      link_down_enable(2);
+      check_link_down(4'h4, "LINK_EN[2] cleared");
+
       case_begin("LINK_EN set again trains that link alone");
       train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'h4, start_index);
       wait_open(4'h4);
       expect_running(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'h0, "LINK_EN[2] set again");
+
+      case_begin("LINK_DOWN set in the cycle of a write of 1");
+      link_down_against_clear(1);
 
       case_begin("LINK_ERR");
       reg_write(REG_IRQ_STATUS, 32'h1FF);
@@ -2450,14 +2557,15 @@ module dla_tb;
       expect_quiet(4'h1);
       expect_running(4'hE);
       check_failed(0, FLAG_ALIAS, "ARRIVAL_BOUND of 0");
-      reg_expect(REG_IRQ_STATUS, 32'h001, 32'h1FF, "LINK_ERR of link 0");
+      reg_expect(REG_IRQ_STATUS, 32'h001 | link_down_bits(4'h1, 4'h0), IRQ_MASK, "LINK_ERR and LINK_DOWN of link 0");
       if (irq !== 1'b1)
         fail("irq low with LINK_ERR set and enabled");
       reg_write(REG_IRQ_ENABLE, 32'h0F0);
       hclk_cycles(2);
       if (irq !== 1'b0)
-        fail("irq high with LINK_ERR set but not enabled");
-      reg_write(REG_IRQ_STATUS, 32'h001);
+        fail("irq high with LINK_ERR and LINK_DOWN set but not enabled");
+      reg_write(REG_IRQ_STATUS, 32'h001 | link_down_bits(4'h1, 4'h0));
+      reg_write(REG_IRQ_ENABLE, IRQ_MASK);
 
       case_begin("OPEN.SYNCS of 0 fails with LATE");
       cfg_write(REG_OPEN, 32'h0);
@@ -2470,14 +2578,18 @@ module dla_tb;
       expect_quiet(4'h9);
       expect_running(4'h6);
       check_failed(3, FLAG_LATE, "OPEN.SYNCS of 0");
+      check_link_down(4'h8, "RETRAIN of link 3 alone");
 
+      // Links 0 and 3 have failed, so clearing CTRL.EN closes only 1 and 2
       case_begin("CTRL.EN falling and rising brings failed links back");
       cfg_write(REG_OPEN, OPEN_RESET);
       cfg_write(REG_FRAME, default_frame());
       disable_links(4'h6);
+      check_link_down(4'h6, "CTRL.EN cleared with links 0 and 3 failed");
       train_with(REG_CTRL, ctrl_value(1'b0, 1'b0, 4'hF), 4'hF, start_index);
       wait_open(4'hF);
       check_all_running(4'hF);
+      check_link_down(4'h0, "CTRL.EN set again");
       reg_read(REG_SYNC, value);
       note($sformatf("SYNC.COUNT %0d", value[15:0]));
       if (value[15:0] == 0 || value[16])
@@ -2536,6 +2648,72 @@ module dla_tb;
       check_all_running(4'hF);
     endtask
 
+    // With LINK_DOWN of one link set alone, irq is high exactly when
+    // IRQ_ENABLE holds that bit
+    task automatic link_down_enable(int unsigned link);
+      logic [31:0] status;
+      logic [31:0] settings [5];
+
+      // Fill the settings one by one, because function calls inside an
+      // assignment pattern are lost when the bench is verilated
+      settings[0] = 32'h0;
+      settings[1] = link_down_bits(4'h1 << link, 4'h0);
+      settings[2] = link_down_bits(4'h1 << ((link + 1) % LINKS), 4'h0);
+      settings[3] = IRQ_MASK & ~IRQ_LINK_DOWN_MASK;
+      settings[4] = IRQ_MASK;
+      wait_snapshot();
+      reg_read(REG_IRQ_STATUS, status);
+      if (status != link_down_bits(4'h1 << link, 4'h0))
+        fail($sformatf("IRQ_STATUS %h, expected LINK_DOWN of link %0d alone", status, link));
+      foreach (settings[index]) begin
+        reg_write(REG_IRQ_ENABLE, settings[index]);
+        hclk_cycles(2);
+        if (irq !== |(status & settings[index]))
+          fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, settings[index]));
+        else
+          note($sformatf("irq %b with IRQ_ENABLE %h", irq, settings[index]));
+      end
+    endtask
+
+    // Retrain one link with LINK_DOWN alone enabled, and write 1 to
+    // LINK_DOWN in every hclk cycle from before the link leaves RUN until
+    // well after the snapshot that shows it. The snapshot's cause wins over
+    // the write in its cycle, so irq is high for exactly one cycle.
+    task automatic link_down_against_clear(int unsigned link);
+      longint start_index;
+      logic [31:0] status;
+      logic [31:0] unused;
+      bit error;
+      int address_waits;
+      int data_waits;
+      reg_write(REG_IRQ_ENABLE, IRQ_LINK_DOWN_MASK);
+      reg_write(REG_IRQ_STATUS, IRQ_MASK);
+      window_begin();
+      reg_write(REG_RETRAIN, 32'h1 << link);
+      window_end(start_index);
+      expect_training(4'h1 << link, start_index);
+      irq_high_cycles = 0;
+      @(negedge hclk);
+      for (int clear = 0; clear < 250; clear++) begin
+        ahb_transfer(1'b0, 1'b1, REG_IRQ_STATUS, IRQ_LINK_DOWN_MASK, HSIZE_WORD, unused, error, address_waits,
+                     data_waits);
+        if (error || address_waits != 0 || data_waits != 0)
+          fail($sformatf("write of 1 to LINK_DOWN number %0d: error %0d, %0d and %0d waits", clear, error,
+                         address_waits, data_waits));
+      end
+      reg_read(REG_IRQ_STATUS, status);
+      if ((status & IRQ_LINK_DOWN_MASK) != 0)
+        fail($sformatf("bench: IRQ_STATUS %h, the snapshot came after 250 cycles of writes", status));
+      else if (irq_high_cycles != 1)
+        fail($sformatf("irq high for %0d hclk cycles while LINK_DOWN was written 1 in every cycle, expected 1",
+                       irq_high_cycles));
+      else
+        note("LINK_DOWN won over the write of 1 in its cycle: irq high for one cycle");
+      wait_open(4'h1 << link);
+      check_link_down(4'h0, "after the writes of 1");
+      reg_write(REG_IRQ_ENABLE, IRQ_MASK);
+    endtask
+
     task automatic register_pattern(logic [11:0] address, logic [31:0] pattern, logic [31:0] mask);
       reg_write(address, pattern);
       reg_expect(address, pattern, mask, "written fields");
