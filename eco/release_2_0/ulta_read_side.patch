--- a/rtl/ulta_read_side.sv
+++ b/rtl/ulta_read_side.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]                   tl_value,
   input  logic [DELAY_BITS-1:0]         delay,
   input  logic [FRAC_BITS-1:0]          frac,
+  input  logic                          enable,
 
   // Queue reads
   output logic                          read_next,
@@ -35,7 +36,8 @@
   output logic                          stream_ant,
   output logic                          stream_q,
   output logic                          stream_frame,
-  output logic                          stream_zero
+  output logic                          stream_zero,
+  output logic                          stream_enable
 );
 
   localparam int STREAMS = 4;
@@ -130,6 +132,7 @@
   logic [1:0]         plan_shift;
   logic               plan_frame;
   logic [MU_BITS-1:0] plan_mu;
+  logic               plan_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -138,14 +141,16 @@
       plan_shift     <= 2'd0;
       plan_frame     <= 1'b0;
       plan_mu        <= '0;
+      plan_enable    <= 1'b0;
       second_pending <= 1'b0;
     end else begin
       second_pending <= tl_tick & slip_forward;
       if (tl_tick) begin
-        last_ahead <= ahead_index;
-        plan_valid <= 1'b1;
-        plan_frame <= (tl_value[4:0] == 5'h00);
-        plan_mu    <= frac[FRAC_BITS-1:FRAC_BITS-MU_BITS];
+        last_ahead  <= ahead_index;
+        plan_valid  <= 1'b1;
+        plan_frame  <= (tl_value[4:0] == 5'h00);
+        plan_mu     <= frac[FRAC_BITS-1:FRAC_BITS-MU_BITS];
+        plan_enable <= enable;
         if (slip_forward) begin
           plan_shift <= 2'd2;
         end else if (slip_back) begin
@@ -298,20 +303,22 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stream_valid <= 1'b0;
-      stream_index <= 2'd0;
-      stream_mu    <= '0;
-      stream_u     <= '0;
-      stream_frame <= 1'b0;
-      stream_zero  <= 1'b1;
+      stream_valid  <= 1'b0;
+      stream_index  <= 2'd0;
+      stream_mu     <= '0;
+      stream_u      <= '0;
+      stream_frame  <= 1'b0;
+      stream_zero   <= 1'b1;
+      stream_enable <= 1'b0;
     end else begin
-      stream_index <= window_update ? 2'd0 : stream_index + 1'b1;
+      stream_index  <= window_update ? 2'd0 : stream_index + 1'b1;
       if (window_update) begin
-        stream_valid <= 1'b1;
-        stream_mu    <= plan_mu;
-        stream_u     <= plan_u;
-        stream_frame <= plan_frame;
-        stream_zero  <= |tap_zero_next;
+        stream_valid  <= 1'b1;
+        stream_mu     <= plan_mu;
+        stream_u      <= plan_u;
+        stream_frame  <= plan_frame;
+        stream_zero   <= |tap_zero_next;
+        stream_enable <= plan_enable;
       end
     end
   end
