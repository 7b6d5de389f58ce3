--- a/model/ulta_model_pkg.sv
+++ b/model/ulta_model_pkg.sv
@@ -35,8 +35,8 @@
   // Release
   // ==========================================================================
 
-  localparam int RELEASE_MAJOR = 1;
-  localparam int RELEASE_MINOR = 2;
+  localparam int RELEASE_MAJOR = 2;
+  localparam int RELEASE_MINOR = 0;
 
   // REVISION register: major in bits 15:8, minor in bits 7:0
   function automatic logic [31:0] revision_value();
