--- a/tb/tb_predecoder.sv
+++ b/tb/tb_predecoder.sv
@@ -941,6 +941,41 @@
     endtask
 
     task automatic start();
+      // A later test of the same run starts from both resets, taken through the models, and from the
+      // stimulus state of a run of its own. Forcing the reset level instead would leave the models
+      // aligned, masked and holding history as the earlier test left them.
+      if (checking) begin
+        drain();
+        @(negedge reg_clk);
+        fork
+          port_reset(6);
+          core_reset(6);
+        join
+        for (int b = 0; b < BANDS; b++) begin
+          valid_cycles[b] = 0;
+          last_driven_defects[b] = '0;
+          straddle_columns[b] = '0;
+          packed_rows[b] = b;
+          placed_floods[b].delete();
+          hold_until[b] = 0;
+          fill_from[b] = NEVER;
+          for (int j = 0; j < ROWS; j++)
+            round_driven_defects[b][j] = '0;
+          scoreboard[b].words_checked = 0;
+          scoreboard[b].writes_checked = 0;
+          scoreboard[b].overflow_words = 0;
+          scoreboard[b].full_words = 0;
+          scoreboard[b].forks = 0;
+          scoreboard[b].max_latency = 0;
+          foreach (scoreboard[b].kind_count[k])
+            scoreboard[b].kind_count[k] = 0;
+        end
+        gap_from = NEVER;
+        held_read_checking = 1'b0;
+        repeat (3) @(negedge reg_clk);
+        return;
+      end
+
       core_reset_level = 1'b0;
       host_rst_n = 1'b0;
       host_req = 1'b0;
@@ -2010,6 +2045,8 @@
   initial begin
     int seed;
     int selftest_failures;
+    string tests [$];
+    string part;
 
     failures = 0;
     checking = 0;
@@ -2087,22 +2124,37 @@
     if (selftest_failures != 0)
       runner.fail($sformatf("model self-test: %0d failures", selftest_failures));
 
+    // +test= may list several tests, separated by commas, which run one after the other
+    tests.delete();
+    part = "";
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(part);
+        part = "";
+      end else begin
+        part = {part, test_name.substr(i, i)};
+      end
+    end
+
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
-      "workload": runner.test_workload();
-      "peak": runner.test_peak();
-      "random": runner.test_random();
-      "overflow": runner.test_overflow();
-      "reset_traffic": runner.test_reset_traffic();
-      "bist_gap": runner.test_bist_gap();
-      "reset_masks": runner.test_reset_masks();
-      "commit": runner.test_commit();
-      "reset_port": runner.test_reset_port();
-      "cut_round": runner.test_cut_round();
-      "bist_pass": runner.test_bist_pass();
-      "bist_fault": runner.test_bist_fault();
-      default: runner.fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload": runner.test_workload();
+        "peak": runner.test_peak();
+        "random": runner.test_random();
+        "overflow": runner.test_overflow();
+        "reset_traffic": runner.test_reset_traffic();
+        "bist_gap": runner.test_bist_gap();
+        "reset_masks": runner.test_reset_masks();
+        "commit": runner.test_commit();
+        "reset_port": runner.test_reset_port();
+        "cut_round": runner.test_cut_round();
+        "bist_pass": runner.test_bist_pass();
+        "bist_fault": runner.test_bist_fault();
+        "reset_read": runner.test_reset_read();
+        "gap_lower": runner.test_gap_lower();
+        default: runner.fail($sformatf("unknown test %s", tests[i]));
+      endcase
 
     runner.drain();
     runner.read_counts();
