--- a/tb/tb_predecoder.sv
+++ b/tb/tb_predecoder.sv
@@ -146,6 +146,22 @@
   int packed_rows [BANDS];
   longint placed_floods [BANDS][$];
 
+  // Stream plans tied to edges: band b's items wait through edge hold_until[b], and from edge
+  // fill_from[b] until then the band gets a generated row on every edge
+  longint hold_until [BANDS];
+  longint fill_from [BANDS];
+
+  // A GAP write with a known perform edge, whose value the models take from edge gap_from on
+  longint gap_from;
+  int gap_next;
+
+  // A read held through a register port reset: its value, the case for messages, and the rises of
+  // reg_ack that it has had
+  bit held_read_checking;
+  bit [31:0] held_read_value;
+  string held_read_case;
+  int held_read_acknowledges;
+
   int core_reset_hold;
   longint core_live_from;
 
@@ -552,7 +568,14 @@
           valid = 1'b1;
           data = generate_row(b, item);
         end
-        while (!valid && streams[b].size() > 0) begin
+        if (!valid && edge_count + 1 >= fill_from[b] && edge_count + 1 <= hold_until[b]) begin
+          item_t item;
+          item.kind = ITEM_GENERATED;
+          item.style = STYLE_RANDOM;
+          valid = 1'b1;
+          data = generate_row(b, item);
+        end
+        while (!valid && streams[b].size() > 0 && edge_count + 1 > hold_until[b]) begin
           item_t item;
           item = streams[b].pop_front();
           if (item.kind == ITEM_IDLE) begin
@@ -610,6 +633,12 @@
     function automatic void step_models(longint sample_edge);
       if (sample_edge < core_live_from)
         return;
+      if (sample_edge >= gap_from) begin
+        for (int b = 0; b < BANDS; b++)
+          foreach (scoreboard[b].candidates[i])
+            scoreboard[b].candidates[i].gap = gap_next;
+        gap_from = NEVER;
+      end
       for (int b = 0; b < BANDS; b++)
         scoreboard[b].step(sample_edge, syndrome_valid[b], syndrome_data[128*b +: 128]);
     endfunction
@@ -2131,6 +2160,225 @@
       report_figures(0);
     endtask
 
+    // Revision C
+
+    // A read of address, which holds value, with reg_req held through a register port reset. The pin
+    // falls lead_ps ahead of reg_clk edge r + edges, r being the edge that samples the request, and r
+    // is of the given parity. Early tells whether reg_ack rose before the reset ended.
+    task automatic read_across_port_reset(bit [11:0] address, bit [31:0] value, int parity, int edges,
+                                          int lead_ps, output bit early);
+      longint fall_ps;
+      int cycles;
+
+      @(negedge reg_clk);
+      if ((now_ps() + REG_PERIOD_PS / 2 - REG_FIRST_RISE_PS) / REG_PERIOD_PS % 2 != parity)
+        @(negedge reg_clk);
+      host_write = 1'b0;
+      host_addr = address;
+      host_wdata = '0;
+      host_req = 1'b1;
+      held_read_value = value;
+      held_read_case = $sformatf("the read of %03h held through a port reset falling %0d ps before edge r+%0d",
+                                 address, lead_ps, edges);
+      held_read_acknowledges = 0;
+      held_read_checking = 1'b1;
+
+      // The pin is driven here, not by the port process, so that it can fall at any clk phase. It
+      // falls after the port's inputs change, so that the monitor counts the reset from edge f.
+      fall_ps = now_ps() + REG_PERIOD_PS / 2 + edges * REG_PERIOD_PS - lead_ps;
+      #((fall_ps - now_ps()) / 1000.0);
+      reg_rst_n <= 1'b0;
+      host_rst_n = 1'b0;
+
+      // five edges sample it low, and it rises 1 ns after a falling edge, on the port process
+      repeat (5) @(posedge reg_clk);
+      @(negedge reg_clk);
+      early = held_read_acknowledges > 0;
+      host_rst_n = 1'b1;
+
+      // the held read is taken on edge m+2, and reg_ack rises on edge m+5
+      cycles = 0;
+      do begin
+        @(negedge reg_clk);
+        cycles++;
+        if (cycles > 300)
+          fail($sformatf("no acknowledge after the reset for the held read of %03h", address));
+      end while (reg_ack !== 1'b1);
+      if (cycles != 6)
+        fail($sformatf("held read of %03h acknowledged on reg_clk edge m+%0d, not m+5", address, cycles - 1));
+      after_read(address, reg_rdata);
+
+      host_req = 1'b0;
+      cycles = 0;
+      do begin
+        @(negedge reg_clk);
+        cycles++;
+        if (cycles > 300)
+          fail($sformatf("acknowledge of %03h never falls", address));
+      end while (reg_ack !== 1'b0);
+      held_read_checking = 1'b0;
+    endtask
+
+    // Reads of GAP and of a band register held through a register port reset whose pin falls from
+    // just before the request is sampled to after the acknowledge, at six clk phases and both phases
+    // of the request, under traffic
+    task automatic test_reset_read();
+      bit [11:0] addresses [2];
+      bit [31:0] values [2];
+      int leads [6] = '{3700, 3000, 2300, 1600, 900, 200};
+      int early_count;
+      int late_count;
+      bit early;
+
+      start();
+      addresses[0] = ADDRESS_GAP;
+      addresses[1] = band_address(2, OFFSET_COL_EDGE + 1);
+      values[0] = 32'h0000_003d;
+      values[1] = 32'h5a3c_e187;
+      foreach (addresses[i])
+        reg_write_word(addresses[i], values[i]);
+      foreach (addresses[i])
+        reg_read_check(addresses[i]);
+      for (int b = 0; b < BANDS; b++)
+        push_idle(b, 70);
+
+      early_count = 0;
+      late_count = 0;
+      for (int parity = 0; parity < 2; parity++)
+        for (int edges = 0; edges <= 4; edges++)
+          foreach (leads[k]) begin
+            for (int b = 0; b < BANDS; b++)
+              if (streams[b].size() < ROWS)
+                push_round(b, STYLE_RANDOM);
+            read_across_port_reset(addresses[k % 2], values[k % 2], parity, edges, leads[k], early);
+            if (early)
+              early_count++;
+            else
+              late_count++;
+          end
+      $display("held reads: %0d acknowledged before the reset ended, %0d only after it", early_count,
+               late_count);
+      if (early_count == 0 || late_count == 0)
+        fail("bench: the resets never fell on both sides of the acknowledge");
+
+      drain();
+      foreach (addresses[i])
+        reg_read_check(addresses[i]);
+      reg_read_check(ADDRESS_BAND_STATUS);
+      report_figures(0);
+    endtask
+
+    // A read of BAND_STATUS, which the case has brought to word
+    task automatic read_status_is(bit [31:0] word);
+      reg_read_check(ADDRESS_BAND_STATUS);
+      if (band_status_word() != word)
+        fail($sformatf("bench: the models' BAND_STATUS is %08h, not %08h", band_status_word(), word));
+    endtask
+
+    // GAP written with gap, its request raised on the eighth falling edge of reg_clk from here. Band b
+    // gets idle_edges[b] idle edges, then rows_after[b] rows back to back from edge perform +
+    // first_offset[b]. Before the idle edges it gets rows_before[b] rows back to back, or with
+    // rows_before[b] < 0 keeps its row on every edge. Each band's stream must be empty.
+    task automatic lower_gap(int gap, int rows_before[BANDS], int idle_edges[BANDS], int first_offset[BANDS],
+                             int rows_after[BANDS]);
+      longint perform;
+      bit [31:0] unused;
+
+      do begin
+        @(negedge reg_clk);
+        perform = perform_edge(now_ps() + 8 * REG_PERIOD_PS + 1000);
+      end while (perform == 0);
+      for (int b = 0; b < BANDS; b++) begin
+        longint first_idle;
+        first_idle = perform + first_offset[b] - idle_edges[b];
+        if (streams[b].size() != 0)
+          fail($sformatf("bench: band %0d has rows waiting as GAP is lowered", b));
+        if (first_idle - (rows_before[b] > 0 ? rows_before[b] : 0) <= edge_count + 2)
+          fail($sformatf("bench: band %0d has no room for its rows before edge %0d", b, first_idle));
+        if (rows_before[b] >= 0)
+          fill_from[b] = first_idle - rows_before[b];
+        hold_until[b] = first_idle - 1;
+        push_idle(b, idle_edges[b]);
+        for (int j = 0; j < rows_after[b]; j++)
+          push_generated(b, STYLE_RANDOM);
+      end
+      gap_next = gap;
+      gap_from = perform + 2;
+      repeat (7) @(negedge reg_clk);
+      reg_transfer(1'b1, ADDRESS_GAP, gap, unused);
+    endtask
+
+    // GAP lowered under the idle count of bands that are not aligned, and of aligned bands in a pause
+    // inside a round, with the next row on the second edge after the perform edge (the first that
+    // uses the new G), beside bands with one idle edge too few and bands whose row comes an edge early
+    task automatic test_gap_lower();
+      int rows_before [BANDS];
+      int idle_edges [BANDS];
+      int first_offset [BANDS];
+      int rows_after [BANDS];
+      bit [31:0] data;
+
+      // bands 0 to 3 get a row on every edge from core reset on and stay not aligned; bands 4 to 7
+      // align and take two rounds, so that they have history
+      start();
+      for (int b = 0; b < 4; b++) begin
+        fill_from[b] = 0;
+        hold_until[b] = NEVER;
+      end
+      for (int b = 4; b < BANDS; b++) begin
+        push_idle(b, 260);
+        for (int r = 0; r < 2; r++)
+          push_round(b, STYLE_RANDOM);
+      end
+      drain();
+      read_status_is(32'h3333_0000);
+
+      // G from 255 to 12. Bands 4 and 5 are cut after rows 0 to 36 and row 0, band 6 is not, band 7
+      // expects row 0.
+      rows_before = '{-1, -1, -1, -1, 37, 1, 20, 0};
+      idle_edges = '{13, 12, 11, 14, 13, 12, 11, 15};
+      first_offset = '{2, 2, 2, 1, 2, 2, 2, 2};
+      rows_after = '{64, 64, 64, 64, 64, 64, 108, 64};
+      lower_gap(12, rows_before, idle_edges, first_offset, rows_after);
+      drain();
+      read_status_is(32'h3377_1133);
+      reg_write_word(ADDRESS_BAND_STATUS, 32'h4444_4444);
+      read_status_is(32'h3333_1133);
+
+      // G back to 255 and a BIST, with a row on every edge of bands 0 to 2 from its start on; bands 3
+      // to 7 align again and take a round
+      set_gap(255);
+      reg_write_word(ADDRESS_BIST, 1);
+      for (int b = 0; b < 3; b++) begin
+        fill_from[b] = 0;
+        hold_until[b] = NEVER;
+      end
+      for (int poll = 0; poll < 40 && bist_running; poll++)
+        reg_transfer(1'b0, ADDRESS_BIST, '0, data);
+      if (bist_running)
+        fail("BIST never reports done");
+      for (int b = 3; b < BANDS; b++) begin
+        push_idle(b, 260);
+        push_round(b, STYLE_RANDOM);
+      end
+      drain();
+      read_status_is(32'h3333_3888);
+
+      // G from 255 to 7. Band 0 has 8 idle edges before its round. Bands 4 and 5 are cut after rows
+      // 0 to 61 and rows 0 to 4, bands 3 and 7 are not, band 6 expects row 0.
+      rows_before = '{-1, -1, -1, 30, 62, 5, 0, 1};
+      idle_edges = '{8, 7, 6, 8, 7, 9, 8, 6};
+      first_offset = '{2, 2, 2, 1, 2, 2, 2, 2};
+      rows_after = '{64, 64, 64, 98, 64, 64, 64, 127};
+      lower_gap(7, rows_before, idle_edges, first_offset, rows_after);
+      drain();
+      read_status_is(32'h3377_39bb);
+      reg_write_word(ADDRESS_BAND_STATUS, 32'hcccc_cccc);
+      read_status_is(32'h3333_3133);
+      reg_read_check(ADDRESS_GAP);
+      report_figures(0);
+    endtask
+
   endclass
 
   bench_runner runner = new;
@@ -2206,6 +2454,11 @@
         runner.fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is 1", reg_rdata_before, reg_rdata));
       if (reg_reset_cycles >= 3 && reg_ack !== 1'b0)
         runner.fail("reg_ack is not 0 during the register port reset");
+      if (held_read_checking && reg_ack === 1'b1 && reg_rdata !== held_read_value)
+        runner.fail($sformatf("reg_rdata is %08h, not %08h, while reg_ack is 1 in %s", reg_rdata,
+                              held_read_value, held_read_case));
+      if (held_read_checking && reg_ack === 1'b1 && reg_ack_before === 1'b0)
+        held_read_acknowledges++;
     end
     reg_ack_before = reg_ack;
     reg_rdata_before = reg_rdata;
@@ -2258,6 +2511,12 @@
     reg_rdata_before = '0;
     reg_req_sampled = 1'b0;
     reg_reset_cycles = 0;
+    gap_from = NEVER;
+    gap_next = 0;
+    held_read_checking = 1'b0;
+    held_read_value = '0;
+    held_read_case = "";
+    held_read_acknowledges = 0;
     rst_n = 1'b0;
     reg_rst_n = 1'b0;
     reg_req = 1'b0;
@@ -2291,6 +2550,8 @@
       last_driven_defects[b] = '0;
       straddle_columns[b] = '0;
       packed_rows[b] = b;
+      hold_until[b] = 0;
+      fill_from[b] = NEVER;
       for (int j = 0; j < ROWS; j++)
         round_driven_defects[b][j] = '0;
     end
