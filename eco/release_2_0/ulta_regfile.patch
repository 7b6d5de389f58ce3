--- a/rtl/ulta_regfile.sv
+++ b/rtl/ulta_regfile.sv
@@ -56,8 +56,9 @@
 
   // Release 1.1 register, kept out of ulta_pkg, which the partition shares
   localparam logic [11:0] REG_REVISION   = 12'h00C;
-  localparam logic [7:0]  REVISION_MAJOR = 8'd1;
-  localparam logic [7:0]  REVISION_MINOR = 8'd2;
+  localparam logic [7:0]  REVISION_MAJOR = 8'd2;
+  localparam logic [7:0]  REVISION_MINOR = 8'd0;
+  localparam logic [15:0] REVISION_VALUE = {REVISION_MAJOR, REVISION_MINOR};
 
   // Loop results held per site (site 0 has none)
   logic [15:0]                  update_count;
@@ -75,6 +76,24 @@
   logic [3:0]                   lock_last;
   logic [3:0]                   lock_lost;
 
+  // REVISION ties
+  // Each bit comes from a tie cell of its own, with a spare tie of the
+  // other value beside it, so that a later release can change the bit by
+  // moving one connection in metal. Synthesis cannot fold a cell's output,
+  // so no other logic holds the value, and the keep stops it from removing
+  // the spare ties, whose outputs are open.
+  logic [15:0] revision_value;
+
+  for (genvar b = 0; b < 16; b++) begin : revision_bit
+    if (REVISION_VALUE[b]) begin : one
+      (* keep *) sg13g2_tiehi tie (.L_HI(revision_value[b]));
+      (* keep *) sg13g2_tielo alt (.L_LO());
+    end else begin : zero
+      (* keep *) sg13g2_tielo tie (.L_LO(revision_value[b]));
+      (* keep *) sg13g2_tiehi alt (.L_HI());
+    end
+  end
+
   // Decode
   logic [31:0] write_mask;
   logic [11:0] word_address;
@@ -310,10 +329,7 @@
           read_value = ID_VALUE;
         end
         REG_REVISION: begin
-          // Every bit comes from its own tie cell in the layout, placed beside
-          // a spare of the other value to allow a metal-only change.
-          read_value[15:8] = REVISION_MAJOR;
-          read_value[7:0] = REVISION_MINOR;
+          read_value[15:0] = revision_value;
         end
         REG_SITE_ENABLE: begin
           read_value[3:0] = site_enable;
