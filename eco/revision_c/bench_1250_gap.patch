--- a/tb/tb_predecoder.sv
+++ b/tb/tb_predecoder.sv
@@ -2310,7 +2310,8 @@
 
     // GAP lowered under the idle count of bands that are not aligned, and of aligned bands in a pause
     // inside a round, with the next row on the second edge after the perform edge (the first that
-    // uses the new G), beside bands with one idle edge too few and bands whose row comes an edge early
+    // uses the new G), beside bands with one idle edge too few and bands whose row comes an edge early;
+    // then once more with every band still idle when BAND_STATUS is read
     task automatic test_gap_lower();
       int rows_before [BANDS];
       int idle_edges [BANDS];
@@ -2376,6 +2377,45 @@
       reg_write_word(ADDRESS_BAND_STATUS, 32'hcccc_cccc);
       read_status_is(32'h3333_3133);
       reg_read_check(ADDRESS_GAP);
+
+      // A BIST, with a row on every edge of bands 0 and 1 from its start on; bands 2 to 7 align again
+      // and take a round, and G goes back to 255
+      reg_write_word(ADDRESS_BIST, 1);
+      for (int b = 0; b < 2; b++) begin
+        fill_from[b] = 0;
+        hold_until[b] = NEVER;
+      end
+      for (int poll = 0; poll < 40 && bist_running; poll++)
+        reg_transfer(1'b0, ADDRESS_BIST, '0, data);
+      if (bist_running)
+        fail("BIST never reports done");
+      for (int b = 2; b < BANDS; b++) begin
+        push_idle(b, 8);
+        push_round(b, STYLE_RANDOM);
+      end
+      drain();
+      read_status_is(32'h3333_3388);
+      set_gap(255);
+
+      // G from 255 to 9, and every band left idle after its idle edges until BAND_STATUS has been
+      // read. The gap must show on edge perform + 2, the first that uses the new G, where the count
+      // reached G before it as well as where it reaches G on it (band 6). Bands 0 and 1 align,
+      // band 2 keeps its history at row 0, and bands 3 to 7 are cut after rows 0, 0 to 19, 0 to 62,
+      // 0 to 36 and 0 to 39.
+      rows_before = '{-1, -1, 0, 1, 20, 63, 37, 40};
+      idle_edges = '{9, 40, 30, 9, 40, 12, 8, 20};
+      first_offset = '{2, 2, 2, 2, 2, 2, 2, 2};
+      rows_after = '{0, 0, 0, 0, 0, 0, 0, 0};
+      lower_gap(9, rows_before, idle_edges, first_offset, rows_after);
+      read_status_is(32'h5555_5399);
+
+      // the next row of every band is row 0
+      for (int b = 0; b < BANDS; b++)
+        push_round(b, STYLE_RANDOM);
+      drain();
+      read_status_is(32'h7777_73bb);
+      reg_write_word(ADDRESS_BAND_STATUS, 32'hcccc_cccc);
+      read_status_is(32'h3333_3333);
       report_figures(0);
     endtask
 
