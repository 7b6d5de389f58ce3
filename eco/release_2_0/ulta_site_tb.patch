--- a/tb/ulta_site_tb.sv
+++ b/tb/ulta_site_tb.sv
@@ -130,6 +130,7 @@
   // Scheduled changes by period number after tick_base
   int          delay_change [int];
   bit          enable_change [int];
+  int          enable_phase [int];
   int          reset_at;
   int          reset_length;
   int          resume_at;
@@ -226,8 +227,10 @@
   int          change_delay;
   int          change_frac;
   bit          enable_now;
-  int          skip_from;
-  int          skip_until;
+  bit          enable_port [4];
+  int          enable_cycle;
+  bit          enable_next;
+  int          enable_changes [4];
   longint      tau;
   int          last_tick;
 
@@ -386,6 +389,26 @@
         enable_change[560] = 1;
       end
 
+      // Enable changes at every cycle of the sample period, some for a
+      // single timeline value, with every word compared
+      "enable": begin
+        v0          = 32'h0000_1200;
+        arrival     = 12;
+        delay_start = 48;
+        frac_start  = 16'h6A5D;
+        frames      = 36;
+        for (int i = 0; i < 40; i++) begin
+          enable_change[120 + 23 * i] = i % 2 == 0 ? 0 : 1;
+          enable_phase[120 + 23 * i]  = i % 4;
+        end
+        for (int i = 0; i < 8; i++) begin
+          enable_change[1050 + 9 * i]     = 0;
+          enable_phase[1050 + 9 * i]      = i % 4;
+          enable_change[1050 + 9 * i + 1] = 1;
+          enable_phase[1050 + 9 * i + 1]  = (i / 4 + i) % 4;
+        end
+      end
+
       // Core reset in mid-traffic, with start words at both reset releases
       "reset": begin
         v0            = 32'h0000_4000;
@@ -519,7 +542,7 @@
     have_last_index = 1;
   endtask
 
-  task automatic read_period(int period, int delay, int frac);
+  task automatic read_period(int period, int delay, int frac, bit enable);
     logic [31:0] v;
     logic [31:0] m;
     logic [31:0] first;
@@ -543,10 +566,8 @@
     end
     window.commit(m);
 
-    window.outputs(16'(frac), enable_now, data, zero);
+    window.outputs(16'(frac), enable, data, zero);
     out_cycle = tick_base + 4 * period + OUTPUT_AFTER_TICK;
-    if (out_cycle >= skip_from && out_cycle <= skip_until)
-      return;
     for (int s = 0; s < 4; s++) begin
       expected_t word;
       word.data  = data[s];
@@ -787,8 +808,6 @@
     measuring         = 0;
     measure_from      = -1;
     measure_until     = run_cycles - PULSE_SLACK;
-    skip_from         = -1;
-    skip_until        = -1;
     ticks_from        = tick_base;
     frame_number      = 0;
     word_number       = FRAME_WORDS;
@@ -812,6 +831,11 @@
     tl_value   = '0;
     tl_tick    = 1'b0;
     cfg_enable = enable_now;
+    foreach (enable_port[c])
+      enable_port[c] = enable_now;
+    enable_cycle = -1;
+    foreach (enable_changes[c])
+      enable_changes[c] = 0;
     cfg_delay  = DELAY_BITS'(delay_start);
     cfg_frac   = FRAC_BITS'(frac_start);
 
@@ -871,7 +895,8 @@
         int period;
         period = (cycle - tick_base + READ_AFTER_TICK) / 4;
         read_period(period, delay_port[(cycle - CONFIG_BEFORE_READ) % 4],
-                    frac_port[(cycle - CONFIG_BEFORE_READ) % 4]);
+                    frac_port[(cycle - CONFIG_BEFORE_READ) % 4],
+                    enable_port[(cycle - CONFIG_BEFORE_READ) % 4]);
 
         if (!measuring && first_good_read >= 0 && cycle >= first_good_read + 16) begin
           measuring = 1;
@@ -900,16 +925,19 @@
           change_config(tau);
         end
         if (enable_change.exists(period)) begin
-          enable_now = enable_change[period];
-          skip_from  = cycle - 8;
-          skip_until = cycle + 40;
-          for (int c = skip_from; c <= skip_until; c++)
-            if (expected.exists(c))
-              expected.delete(c);
+          enable_cycle = cycle + (enable_phase.exists(period) ? enable_phase[period] : 0);
+          enable_next  = enable_change[period];
         end
-        cfg_enable <= enable_now;
       end
 
+      // Site enable at the port
+      if (cycle == enable_cycle) begin
+        enable_now = enable_next;
+        enable_changes[(cycle - tick_base) % 4]++;
+      end
+      cfg_enable <= enable_now;
+      enable_port[cycle % 4] = enable_now;
+
       // Delay and fraction change together at the port
       if (cycle == change_cycle) begin
         delay_drive = change_delay;
@@ -998,6 +1026,11 @@
       if (queue.overruns == 0)
         fail("no frame overwrote an unread sample");
     end
+    if (test_name == "enable")
+      foreach (enable_changes[c])
+        if (enable_changes[c] < 8)
+          fail($sformatf("%0d enable changes at cycle %0d of the sample period, at least 8 planned",
+                         enable_changes[c], c));
     if (test_name == "ahead" && model_zero_reads != 0)
       fail("the zero-delay run lost samples in the model");
     if (test_name == "workload") begin
