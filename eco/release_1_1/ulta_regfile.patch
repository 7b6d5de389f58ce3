--- a/rtl/ulta_regfile.sv
+++ b/rtl/ulta_regfile.sv
@@ -54,6 +54,11 @@
   localparam int COUNT_BITS = 16;
   localparam int OFFSET_FLAGS = 4;
 
+  // Release 1.1 register, kept out of ulta_pkg, which the partition shares
+  localparam logic [11:0] REG_REVISION   = 12'h00C;
+  localparam logic [7:0]  REVISION_MAJOR = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR = 8'd1;
+
   // Loop results held per site (site 0 has none)
   logic [15:0]                  update_count;
   logic [31:0]                  capture_tl;
@@ -285,6 +290,12 @@
         REG_ID: begin
           read_value = ID_VALUE;
         end
+        REG_REVISION: begin
+          // Every bit comes from its own tie cell in the layout, placed beside
+          // a spare of the other value to allow a metal-only change.
+          read_value[15:8] = REVISION_MAJOR;
+          read_value[7:0] = REVISION_MINOR;
+        end
         REG_SITE_ENABLE: begin
           read_value[3:0] = site_enable;
         end
