--- a/rtl/ulta_farrow.sv
+++ b/rtl/ulta_farrow.sv
@@ -8,7 +8,6 @@
   input  logic                          clk,
   input  logic                          gated_clk,
   input  logic                          rst_n,
-  input  logic                          enable,
 
   // Window, fraction and tags
   input  logic                          in_valid,
@@ -22,6 +21,10 @@
   input  logic                          in_q,
   input  logic                          in_frame,
   input  logic                          in_zero,
+  input  logic                          in_enable,
+
+  // Gated clock enable
+  output logic                          clock_enable,
 
   // Interpolated word
   output logic                          out_valid,
@@ -51,8 +54,9 @@
   // ==========================================================================
 
   // The tags run on the free clock so that a disabled site keeps its word
-  // timing. A live bit follows each word and drops when the gated clock
-  // stopped on its way, because the data stages then hold an older word.
+  // timing. Each word carries the enable of its timeline value, and the
+  // gated clock runs while an enabled word is in the data stages, so a
+  // change never reaches a word already on its way.
   logic [6:1] valid_pipe;
   logic [6:1] ant_pipe;
   logic [6:1] q_pipe;
@@ -74,10 +78,12 @@
       q_pipe     <= {q_pipe[5:1], in_q};
       frame_pipe <= {frame_pipe[5:1], in_frame};
       zero_pipe  <= {zero_pipe[5:1], in_zero};
-      live       <= {live[5:1] & {5{enable}}, enable};
+      live       <= {live[5:1], in_enable};
     end
   end
 
+  assign clock_enable = in_enable | (|live[5:1]);
+
   // ==========================================================================
   // Stage 1: coefficients
   // ==========================================================================
@@ -233,7 +239,7 @@
       out_ant   <= ant_pipe[6];
       out_q     <= q_pipe[6];
       out_frame <= frame_pipe[6];
-      if (live[6] && enable) begin
+      if (live[6]) begin
         out_zero <= zero_pipe[6];
         out_data <= y_saturated;
       end else begin
