--- a/rtl/ulta_site.sv
+++ b/rtl/ulta_site.sv
@@ -50,6 +50,7 @@
 
   logic reset_n;
   logic enable_q;
+  logic farrow_enable;
   logic farrow_clk;
 
   ulta_reset_sync u_reset (
@@ -61,7 +62,7 @@
 
   ulta_clock_gate u_farrow_gate (
     .clk         (clk_core),
-    .enable      (enable_q),
+    .enable      (farrow_enable),
     .test_enable (scan_en | scan_mode),
     .gated_clk   (farrow_clk)
   );
@@ -208,6 +209,7 @@
   logic                          stream_q;
   logic                          stream_frame;
   logic                          stream_zero;
+  logic                          stream_enable;
 
   ulta_read_side u_read_side (
     .clk               (clk_core),
@@ -216,6 +218,7 @@
     .tl_value          (tl_value_q),
     .delay             (delay_q),
     .frac              (frac_q),
+    .enable            (enable_q),
     .read_next         (read_next),
     .read_address_next (read_address_next),
     .read_index        (read_index),
@@ -233,32 +236,34 @@
     .stream_ant        (stream_ant),
     .stream_q          (stream_q),
     .stream_frame      (stream_frame),
-    .stream_zero       (stream_zero)
+    .stream_zero       (stream_zero),
+    .stream_enable     (stream_enable)
   );
 
   // The interpolator's output stage is the smp_* port register
   ulta_farrow u_farrow (
-    .clk        (clk_core),
-    .gated_clk  (farrow_clk),
-    .rst_n      (reset_n),
-    .enable     (enable_q),
-    .in_valid   (stream_valid),
-    .in_z_ahead (stream_z_ahead),
-    .in_z0      (stream_z0),
-    .in_z1      (stream_z1),
-    .in_z2      (stream_z2),
-    .in_mu      (stream_mu),
-    .in_u       (stream_u),
-    .in_ant     (stream_ant),
-    .in_q       (stream_q),
-    .in_frame   (stream_frame),
-    .in_zero    (stream_zero),
-    .out_valid  (smp_valid),
-    .out_data   (smp_data),
-    .out_ant    (smp_ant),
-    .out_q      (smp_q),
-    .out_frame  (smp_frame),
-    .out_zero   (smp_zero)
+    .clk          (clk_core),
+    .gated_clk    (farrow_clk),
+    .rst_n        (reset_n),
+    .in_valid     (stream_valid),
+    .in_z_ahead   (stream_z_ahead),
+    .in_z0        (stream_z0),
+    .in_z1        (stream_z1),
+    .in_z2        (stream_z2),
+    .in_mu        (stream_mu),
+    .in_u         (stream_u),
+    .in_ant       (stream_ant),
+    .in_q         (stream_q),
+    .in_frame     (stream_frame),
+    .in_zero      (stream_zero),
+    .in_enable    (stream_enable),
+    .clock_enable (farrow_enable),
+    .out_valid    (smp_valid),
+    .out_data     (smp_data),
+    .out_ant      (smp_ant),
+    .out_q        (smp_q),
+    .out_frame    (smp_frame),
+    .out_zero     (smp_zero)
   );
 
 endmodule
