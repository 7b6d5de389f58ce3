--- a/tb/ulta_top_tb.sv
+++ b/tb/ulta_top_tb.sv
@@ -2248,11 +2248,27 @@
     start_streams(4'hF, first);
     settle(first);
     write_loop(255, 16, 7, 1'b1);
+
+    // Site 1 to lag -15 for the second update. The write lands while the
+    // first correlation runs, after its capture, so only the next capture sees
+    // it. The fraction changes too, or the checker would see two equal
+    // candidates around the write.
+    while (cyc < capture_expect_cycle + UPDATE_INTERVAL / 2)
+      core_step();
+    set_delay(1, 71, 16'h2000);
+
     wait_updates(1, UPDATE_INTERVAL + 3000);
     if (flag_count[1][0] == 0 || flag_count[2][0] == 0)
       fail("offsets of 16 samples did not land on the edge");
     if (reg_delay[3] !== {7'h0, 9'd40, 16'hFFFF})
       fail($sformatf("an offset of 15 samples moved the delay to %08h", reg_delay[3]));
+
+    // Lowest lag of the acquisition range
+    wait_updates(2, UPDATE_INTERVAL + 3000);
+    if (flag_count[1][0] != 1)
+      fail("an offset of -15 samples landed on the edge");
+    if (reg_delay[1] !== {7'h0, 9'd70, 16'h2001})
+      fail($sformatf("an offset of -15 samples moved the delay to %08h", reg_delay[1]));
     check_shadow();
   endtask
 
@@ -2942,7 +2958,7 @@
       "crc":           watchdog_cycles = 12000;
       "queue":         watchdog_cycles = 12000;
       "lane_loss":     watchdog_cycles = UPDATE_INTERVAL + 10000;
-      "edge":          watchdog_cycles = UPDATE_INTERVAL + 8000;
+      "edge":          watchdog_cycles = 2 * UPDATE_INTERVAL + 8000;
       "limits":        watchdog_cycles = UPDATE_INTERVAL + 8000;
       "noise":         watchdog_cycles = UPDATE_INTERVAL + 8000;
       "threshold":     watchdog_cycles = 3 * UPDATE_INTERVAL + 16000;
