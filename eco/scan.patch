diff -ruN a/tests/xcheck/tb_reset_x.sv b/tests/xcheck/tb_reset_x.sv
--- a/tests/xcheck/tb_reset_x.sv
+++ b/tests/xcheck/tb_reset_x.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDRESS_BAND_STATUS = 12'h004;
   localparam logic [11:0] ADDRESS_COL_EDGE_0 = 12'h100;
   localparam logic [11:0] ADDRESS_COL_ACTIVE_0 = 12'h108;
+  localparam logic [11:0] ADDRESS_OVERFLOW_COUNT_0 = 12'h008;
 
   logic                 clk;
   logic                 rst_n;
@@ -158,6 +159,11 @@
     access(1'b1, ADDRESS_COL_EDGE_0, 32'h5555_aaaa);
     access(1'b0, ADDRESS_COL_EDGE_0, '0);
     access(1'b0, ADDRESS_COL_ACTIVE_0, '0);
+
+    // A count that core reset misses stays unknown, and only its read shows it
+    for (int band = 0; band < BANDS; band++)
+      access(1'b0, ADDRESS_OVERFLOW_COUNT_0 + 12'(band), '0);
+    access(1'b1, ADDRESS_OVERFLOW_COUNT_0, '0);
   endtask
 
   // Traffic after a reset: the bands align on the idle gap, then take a round
