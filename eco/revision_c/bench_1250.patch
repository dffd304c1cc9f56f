--- a/tb/tb_predecoder.sv
+++ b/tb/tb_predecoder.sv
@@ -2595,6 +2595,8 @@
         "bist_fault": runner.test_bist_fault();
         "count_clear": runner.test_count_clear();
         "revision": runner.test_revision();
+        "reset_read": runner.test_reset_read();
+        "gap_lower": runner.test_gap_lower();
         default: runner.fail($sformatf("unknown test %s", tests[i]));
       endcase
 
