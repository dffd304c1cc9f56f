--- a/tb/model/predecoder_model_pkg.sv
+++ b/tb/model/predecoder_model_pkg.sv
@@ -16,7 +16,7 @@
 
   // REVISION at 0x005 names the mask set: base layers in bits 15:8, metal
   // revision in bits 7:0
-  localparam int BASE_REVISION = 1;
+  localparam int BASE_REVISION = 2;
   localparam int METAL_REVISION = 0;
 
   localparam int KIND_TIME_LIKE = 0;
