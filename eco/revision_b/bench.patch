diff -ruN a/tb/tb_predecoder.sv b/tb/tb_predecoder.sv
--- a/tb/tb_predecoder.sv
+++ b/tb/tb_predecoder.sv
@@ -13,6 +13,7 @@
   localparam bit [11:0] ADDRESS_BIST_FAIL = 12'h002;
   localparam bit [11:0] ADDRESS_GAP = 12'h003;
   localparam bit [11:0] ADDRESS_BAND_STATUS = 12'h004;
+  localparam bit [11:0] ADDRESS_REVISION = 12'h005;
   localparam bit [11:0] ADDRESS_OVERFLOW_COUNT = 12'h008;
   localparam int OFFSET_COL_EDGE = 0;
   localparam int OFFSET_ROW_EDGE = 4;
@@ -166,6 +167,17 @@
   int count_access_id;
   longint count_perform_edge;
 
+  // Acknowledge timing: reg_clk edges from the port's take edge to reg_ack, and the first judged
+  // access, which set them; begins and ends of each reset so far; the perform edge of a request that
+  // the last register port reset lets through on reg_clk edge m+2
+  int acknowledge_edges;
+  bit [11:0] acknowledge_address;
+  longint acknowledge_perform;
+  longint core_changes;
+  longint port_changes;
+  longint port_perform_edge;
+  int revision_resets;
+
   // Values for the design's inputs, set by the bench procedures and applied by the processes below
   logic [7:0] stream_valid;
   logic [1023:0] stream_data;
@@ -608,6 +620,7 @@
       // rst_n changes on this falling edge, so the next rising edge is the first to sample it
       if (core_reset_level) begin
         core_reset_level = 1'b0;
+        core_changes++;
         core_live_from = NEVER;
         for (int b = 0; b < BANDS; b++)
           scoreboard[b].reset_core(edge_count + 1);
@@ -620,6 +633,7 @@
       core_reset_hold--;
       if (core_reset_hold == 0) begin
         core_reset_level = 1'b1;
+        core_changes++;
         core_live_from = edge_count + 1 + 3;
         for (int b = 0; b < BANDS; b++)
           scoreboard[b].overflow_count.leave_reset(core_live_from);
@@ -664,9 +678,68 @@
       return (now_ps() + REG_PERIOD_PS - 1) / REG_PERIOD_PS * REG_PERIOD_PS + 1000;
     endfunction
 
-    function automatic void count_request(bit write, bit [11:0] address);
+    // Time of rising edge number of clk, past or future
+    function automatic longint edge_time_ps(longint number);
+      return last_rise_ps + (number - rises) * clk_period_ps;
+    endfunction
+
+    // 1 when rising edge number of clk comes less than a clk period before a rising edge of reg_clk
+    // (ahead), or less than a period after one
+    function automatic bit beside_reg_edge(longint number, bit ahead);
+      longint since;
+      since = (edge_time_ps(number) - REG_FIRST_RISE_PS) % REG_PERIOD_PS;
+      if (since == 0)
+        return 0;
+      return ahead ? REG_PERIOD_PS - since < clk_period_ps : since < clk_period_ps;
+    endfunction
+
+    // The port takes an access on the clk edge after its perform edge, and reg_ack rises a fixed
+    // number of reg_clk edges after that, with or without a reset before it. Called on the falling edge
+    // of reg_clk on which reg_ack is first seen high.
+    function automatic void check_acknowledge(bit [11:0] address, longint perform, string when);
+      longint take_ps;
+      longint edges;
+      if (perform == 0)
+        return;
+      take_ps = edge_time_ps(perform + 1);
+      if ((take_ps - REG_FIRST_RISE_PS) % REG_PERIOD_PS == 0)
+        return;
+      edges = (now_ps() - REG_FIRST_RISE_PS) / REG_PERIOD_PS - (take_ps - REG_FIRST_RISE_PS) / REG_PERIOD_PS;
+      if (acknowledge_edges < 0) begin
+        acknowledge_edges = int'(edges);
+        acknowledge_address = address;
+        acknowledge_perform = perform;
+      end else if (edges != acknowledge_edges) begin
+        string first;
+        first = $sformatf("%0d for the access to %03h performed on edge %0d", acknowledge_edges, acknowledge_address,
+                          acknowledge_perform);
+        fail($sformatf("access to %03h%s performed on edge %0d: reg_ack rose %0d reg_clk edges after the next edge, %s",
+                       address, when, perform, edges, first));
+      end
+    endfunction
+
+    // An acknowledged access judged by the resets that it met: none, the end of a core reset that it
+    // was raised in, or the end of a register port reset that it was held through. Any other case is
+    // not judged.
+    function automatic void judge_acknowledge(bit [11:0] address, longint planned, longint core_before,
+                                              longint port_before, bit core_down);
+      longint held;
+      if (core_changes != core_before + (core_down ? 1 : 0) || !core_reset_level || core_reset_hold != 0 ||
+          !host_rst_n)
+        return;
+      if (port_changes == port_before && !core_down) begin
+        check_acknowledge(address, planned, "");
+      end else if (port_changes == port_before && core_down) begin
+        held = core_live_from + 2;
+        check_acknowledge(address, (planned > held) ? planned : held, " held through a core reset");
+      end else if (port_changes == port_before + ((port_before % 2 == 0) ? 2 : 1) && !core_down) begin
+        check_acknowledge(address, port_perform_edge, " held through a register port reset");
+      end
+    endfunction
+
+    function automatic void count_request(bit write, bit [11:0] address, bit [31:0] data);
       count_perform_edge = perform_edge(request_time());
-      count_access_id = scoreboard[address[2:0]].overflow_count.access(write, count_perform_edge);
+      count_access_id = scoreboard[address[2:0]].overflow_count.access(write, count_perform_edge, data);
     endfunction
 
     // Value of the count access in flight, once performed
@@ -774,6 +847,8 @@
         wanted = {24'd0, 8'(scoreboard[0].first_candidate().gap)};
       end else if (address == ADDRESS_BAND_STATUS) begin
         wanted = band_status_word();
+      end else if (address == ADDRESS_REVISION) begin
+        wanted = revision_word();
       end else if (is_band_address(address)) begin
         int b;
         b = address[7:4];
@@ -797,6 +872,10 @@
     task automatic reg_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                 output bit [31:0] rdata, input bit check = 1, input bit wait_edge = 1);
       int cycles;
+      longint planned;
+      longint core_before;
+      longint port_before;
+      bit core_down;
       if (check)
         before_access(write, address, data);
       if (wait_edge)
@@ -808,8 +887,12 @@
       host_addr = address;
       host_wdata = data;
       host_req = 1'b1;
+      planned = perform_edge(request_time());
+      core_before = core_changes;
+      port_before = port_changes;
+      core_down = !core_reset_level || core_reset_hold != 0;
       if (check && is_count_address(address))
-        count_request(write, address);
+        count_request(write, address, data);
       cycles = 0;
       do begin
         @(negedge reg_clk);
@@ -819,6 +902,8 @@
       end while (reg_ack !== 1'b1);
       rdata = reg_rdata;
       last_access_cycles = cycles;
+      if (check)
+        judge_acknowledge(address, planned, core_before, port_before, core_down);
       if (write && rdata !== 32'd0)
         fail($sformatf("reg_rdata is %08h on a write acknowledge", rdata));
       if (check) begin
@@ -857,6 +942,8 @@
         end while (reg_ack !== 1'b1);
         data = reg_rdata;
         after_read(address, data);
+        if (pass == 1)
+          check_acknowledge(address, port_perform_edge, " held through a register port reset");
         if (pass == 0) begin
           if (port)
             port_reset(4);
@@ -907,11 +994,65 @@
     // Called on a falling edge of reg_clk
     task automatic port_reset(int cycles);
       host_rst_n = 1'b0;
+      port_changes++;
       repeat (cycles) @(negedge reg_clk);
       host_rst_n = 1'b1;
+      port_changes++;
+
+      // reg_clk edge m+2, two periods after the edge that first samples the pin high
+      port_perform_edge = perform_edge(request_time() + 2 * REG_PERIOD_PS);
     endtask
 
-    task automatic start();
+    // A core reset alone of at least edges edges, with a REVISION read raised as it starts and held
+    // through it. The reset ends where the port's take edge of the read comes next to a reg_clk edge,
+    // just before it and just after it in turn, so that a read started one edge after or before edge
+    // k+3 is acknowledged a reg_clk period late or early.
+    task automatic core_reset_reading_revision(int edges);
+      longint sample_edge;
+      bit ahead;
+
+      ahead = revision_resets % 2 == 0;
+      revision_resets++;
+      @(negedge reg_clk);
+      core_reset_hold = edges + 64;
+      host_write = 1'b0;
+      host_addr = ADDRESS_REVISION;
+      host_wdata = '0;
+      host_req = 1'b1;
+      sample_edge = rises + (now_ps() + REG_PERIOD_PS / 2 - last_rise_ps) / clk_period_ps;
+
+      // released on the next falling edge of clk, so edge k is rises + 2 and the take edge k+6
+      wait_edges(edges);
+      while (rises + 2 < sample_edge + 3 || !beside_reg_edge(rises + 8, ahead))
+        @(cycle_done);
+      core_reset_hold = 1;
+      do
+        @(cycle_done);
+      while (core_reset_hold != 0);
+
+      wait_acknowledge(1'b1, ADDRESS_REVISION);
+      after_read(ADDRESS_REVISION, reg_rdata);
+      check_acknowledge(ADDRESS_REVISION, core_live_from + 2, " held through a core reset");
+      host_req = 1'b0;
+      wait_acknowledge(1'b0, ADDRESS_REVISION);
+    endtask
+
+    // Both resets, then REVISION read on reg_clk edge m+2, the first that the port takes. The measured
+    // runs read it after their figures instead, so that their windows stay where they were.
+    task automatic start(bit measured = 0);
+      // a later test of the same run starts from both resets too, through the models
+      if (checking) begin
+        drain();
+        @(negedge reg_clk);
+        fork
+          port_reset(6);
+          core_reset(6);
+        join
+        @(negedge reg_clk);
+        reg_read_check(ADDRESS_REVISION);
+        return;
+      end
+
       core_reset_level = 1'b0;
       host_rst_n = 1'b0;
       host_req = 1'b0;
@@ -925,7 +1066,12 @@
       core_reset(1);
       checking = 1;
       reg_checking = 1;
-      repeat (3) @(negedge reg_clk);
+      if (measured) begin
+        repeat (3) @(negedge reg_clk);
+        return;
+      end
+      @(negedge reg_clk);
+      reg_read_check(ADDRESS_REVISION);
     endtask
 
     task automatic set_gap(int gap);
@@ -1028,11 +1174,12 @@
         push_generated(b, STYLE_FLOOD);
     endfunction
 
-    // Rounds in every band in which two rows in three are heavy enough to overflow
-    function automatic void push_overflow_traffic(int rounds);
+    // Rounds in every band but skip in which two rows in three are heavy enough to overflow
+    function automatic void push_overflow_traffic(int rounds, int skip = -1);
       for (int b = 0; b < BANDS; b++)
-        for (int j = 0; j < rounds * ROWS; j++)
-          push_generated(b, (j % 3 == 1) ? STYLE_TARGET : STYLE_HEAVY, 8);
+        if (b != skip)
+          for (int j = 0; j < rounds * ROWS; j++)
+            push_generated(b, (j % 3 == 1) ? STYLE_TARGET : STYLE_HEAVY, 8);
     endfunction
 
     // An access to the count of band b, with an overflowed word of that band on each edge
@@ -1063,7 +1210,7 @@
       push_overflow_traffic(8);
       wait_edges(30);
       reg_read_check(count_address(0));
-      reg_write_word(count_address(1), '0);
+      reg_write_word(count_address(1), 32'h0000_0001);
       reg_read_check(count_address(7));
       reg_write_word(count_address(6), 32'hffff_ffff);
       reg_read_check(count_address(1));
@@ -1077,7 +1224,7 @@
       reg_read_check(count_address(2));
       count_access_among(1'b0, 2, '{-1, 0, 1});
       reg_read_check(count_address(2));
-      count_access_among(1'b1, 2, '{-1, 0, 1}, 32'h8000_0000);
+      count_access_among(1'b1, 2, '{-1, 0, 1}, 32'h8000_0001);
       reg_read_check(count_address(2));
 
       // bands 3 and 4 up to 65,530, then a read performed one edge before the word that brings the
@@ -1100,7 +1247,7 @@
       wait_edges(20);
       reg_read_check(count_address(3));
       reg_read_check(count_address(4));
-      reg_write_word(count_address(3), 32'h5a5a_5a5a);
+      reg_write_word(count_address(3), 32'h5a5a_5a5b);
       reg_read_check(count_address(3));
       reg_read_check(count_address(4));
       drain();
@@ -1120,6 +1267,7 @@
           reg_read_check(count_address(2));
         end
       join
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(count_address(4));
 
       // the streams run on through the reset, so each pauses for G before its next rows are taken
@@ -1135,6 +1283,7 @@
           reg_write_word(count_address(5), 32'h0000_ffff);
         end
       join
+      reg_read_check(ADDRESS_REVISION);
       for (int b = 0; b < BANDS; b++)
         push_idle(b, 300);
       push_overflow_traffic(2);
@@ -1142,10 +1291,11 @@
     endtask
 
     // A register port reset in mid-traffic leaves the counts running, and the first access after
-    // it (sampled on reg_clk edge m+2) is a read, then a clear. Then the rest of 0x005 to 0x0FF.
+    // it (sampled on reg_clk edge m+2) is a read, then a clear. Then REVISION and the unmapped rest of
+    // 0x006 to 0x0FF.
     task automatic counts_across_port_reset();
-      bit [11:0] unmapped [12] = '{12'h005, 12'h006, 12'h007, 12'h010, 12'h017, 12'h018, 12'h01f, 12'h028,
-                                   12'h048, 12'h088, 12'h0f8, 12'h0ff};
+      bit [11:0] unmapped [11] = '{12'h006, 12'h007, 12'h010, 12'h017, 12'h018, 12'h01f, 12'h028, 12'h048,
+                                   12'h088, 12'h0f8, 12'h0ff};
       push_overflow_traffic(8);
       wait_edges(40);
       reg_read_check(count_address(1));
@@ -1153,10 +1303,12 @@
       port_reset(4);
       @(negedge reg_clk);
       reg_read_check(count_address(2));
+      reg_read_check(ADDRESS_REVISION);
       @(negedge reg_clk);
       port_reset(4);
       @(negedge reg_clk);
       reg_write_word(count_address(6), 32'hffff_ffff);
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(count_address(6));
       reg_read_check(count_address(2));
       drain();
@@ -1164,12 +1316,14 @@
 
       // a different count in every band
       for (int b = 0; b < BANDS; b++)
-        reg_write_word(count_address(b), '0);
+        reg_write_word(count_address(b), 32'h0000_0001);
       for (int b = 0; b < BANDS; b++)
         push_floods(b, 3 * b + 1);
       drain();
+      reg_write_word(ADDRESS_REVISION, 32'hffff_ffff);
       foreach (unmapped[i])
         reg_write_word(unmapped[i], 32'hffff_ffff);
+      reg_read_check(ADDRESS_REVISION);
       foreach (unmapped[i])
         reg_read_check(unmapped[i]);
       reg_read_check(ADDRESS_GAP);
@@ -1177,6 +1331,102 @@
       read_counts();
     endtask
 
+    // Count writes and REVISION
+
+    // Band b's stream empty and its last word counted, while other bands may still be busy
+    task automatic settle(int b);
+      while (streams[b].size() != 0 || placed_floods[b].size() != 0)
+        @(cycle_done);
+      wait_edges(LATENCY + 4);
+    endtask
+
+    // Every count but that of band skip cleared, then set apart by its own number of words
+    task automatic spread_counts(int base, int skip = -1);
+      for (int b = 0; b < BANDS; b++)
+        if (b != skip)
+          reg_write_word(count_address(b), 32'h0000_0001);
+      for (int b = 0; b < BANDS; b++)
+        if (b != skip)
+          push_floods(b, base + 3 * b + 1);
+      for (int b = 0; b < BANDS; b++)
+        if (b != skip)
+          settle(b);
+      read_counts();
+    endtask
+
+    // A read of the count of band b, which the case has brought to value
+    task automatic read_count_is(int b, int value);
+      reg_read_check(count_address(b));
+      if (scoreboard[b].overflow_count.value != value)
+        fail($sformatf("bench: band %0d counted to %0d in the model, not %0d", b,
+                       scoreboard[b].overflow_count.value, value));
+    endtask
+
+    task automatic wait_acknowledge(bit level, bit [11:0] address);
+      int cycles;
+      cycles = 0;
+      do begin
+        @(negedge reg_clk);
+        cycles++;
+        if (cycles > 300)
+          fail($sformatf("reg_ack never went to %b for the access to %03h", level, address));
+      end while (reg_ack !== level);
+    endtask
+
+    // A count write held through a register port reset is performed before it and again after it.
+    // Words of band b come around the first perform edge and on into the reset. The second perform
+    // edge is placed from the port's reset timing alone, so a clearing write gets no word near it.
+    task automatic count_write_through_port_reset(int b, bit [31:0] data);
+      longint first;
+      longint second;
+      int ids [2];
+      int unused;
+      string problem;
+
+      if (streams[b].size() != 0 || placed_floods[b].size() != 0)
+        fail("bench: words placed around an access on a busy stream");
+      do begin
+        @(negedge reg_clk);
+        first = perform_edge(now_ps() + REG_PERIOD_PS + 1000);
+      end while (first == 0);
+      for (int offset = -1; offset <= 96; offset++)
+        if (offset <= 1 || offset % 4 == 0)
+          placed_floods[b].push_back(first + offset - LATENCY);
+
+      @(negedge reg_clk);
+      host_write = 1'b1;
+      host_addr = count_address(b);
+      host_wdata = data;
+      host_req = 1'b1;
+      ids[0] = scoreboard[b].overflow_count.access(1'b1, first, data);
+      wait_acknowledge(1'b1, count_address(b));
+      check_acknowledge(count_address(b), first, "");
+      if (reg_rdata !== 32'd0)
+        fail($sformatf("reg_rdata is %08h on a write acknowledge", reg_rdata));
+      port_reset(4);
+
+      // the port takes the held request again on reg_clk edge m+2, two periods after this edge
+      second = perform_edge(now_ps() + 2 * REG_PERIOD_PS);
+      if (second == 0)
+        fail("bench: a clk edge meets the reg_clk edge that takes the held write");
+      ids[1] = scoreboard[b].overflow_count.access(1'b1, second, data);
+      for (int offset = data[0] ? 12 : -2; offset <= 40; offset += 2)
+        placed_floods[b].push_back(second + offset - LATENCY);
+      wait_acknowledge(1'b1, count_address(b));
+      check_acknowledge(count_address(b), second, " held through a register port reset");
+      if (reg_rdata !== 32'd0)
+        fail($sformatf("reg_rdata is %08h on a write acknowledge", reg_rdata));
+      host_req = 1'b0;
+      host_write = 1'b0;
+      wait_acknowledge(1'b0, count_address(b));
+      reg_read_check(ADDRESS_REVISION);
+      foreach (ids[k])
+        if (!scoreboard[b].overflow_count.result(ids[k], unused, problem) || problem != "")
+          fail($sformatf("bench: held write %0d of band %0d not judged %s", k, b, problem));
+      settle(b);
+      reg_read_check(count_address(b));
+    endtask
+
     // Runs
 
     // Power virus: every row the complement of the one before, every check toggling every round
@@ -1184,7 +1434,7 @@
       int rounds;
       rounds = 6;
       void'($value$plusargs("rounds=%d", rounds));
-      start();
+      start(1);
       set_gap(2);
       for (int b = 0; b < BANDS; b++)
         for (int r = 0; r < rounds; r++)
@@ -1199,6 +1449,7 @@
           fail($sformatf("band %0d: %0d words for %0d rows", b, scoreboard[b].words_checked, rounds * ROWS));
       reg_read_check(ADDRESS_BAND_STATUS);
       report_figures(1);
+      reg_read_check(ADDRESS_REVISION);
     endtask
 
     // Exactly eight events a row, with time-like and vertical pairs, over the alternating background
@@ -1206,7 +1457,7 @@
       int rounds;
       rounds = 4;
       void'($value$plusargs("rounds=%d", rounds));
-      start();
+      start(1);
       set_gap(2);
       for (int b = 0; b < BANDS; b++)
         set_masks(b, column_patches(13 + 2 * b, b), row_patches(5 + b));
@@ -1219,6 +1470,7 @@
       $display("FIGURE window_end_ns %0d", longint'($realtime));
       reg_read_check(ADDRESS_BAND_STATUS);
       report_figures(1);
+      reg_read_check(ADDRESS_REVISION);
     endtask
 
     // Random rows, patches and idle gaps shorter than G inside rounds
@@ -1302,7 +1554,7 @@
           push_round(b, STYLE_RANDOM);
       end
       wait_edges(2 * ROWS + 23);
-      core_reset(8);
+      core_reset_reading_revision(8);
       drain();
       reg_read_check(ADDRESS_BAND_STATUS);
 
@@ -1314,7 +1566,7 @@
           push_round(b, STYLE_RANDOM);
       end
       wait_edges(70);
-      core_reset(5);
+      core_reset_reading_revision(5);
       wait_edges(10);
       reg_read_check(ADDRESS_BAND_STATUS);
       drain();
@@ -1363,7 +1615,7 @@
         push_round(b, STYLE_PAIRS);
       drain();
       read_band_masks(3);
-      core_reset(6);
+      core_reset_reading_revision(6);
       for (int b = 0; b < BANDS; b++) begin
         push_idle(b, 2);
         push_generated(b, STYLE_PAIRS);
@@ -1462,7 +1714,7 @@
     task automatic test_reset_port();
       bit [31:0] data;
       int latency;
-      bit [11:0] unmapped [7] = '{12'h005, 12'h0ff, 12'h107, 12'h10e, 12'h10f, 12'h180, 12'hfff};
+      bit [11:0] unmapped [6] = '{12'h0ff, 12'h107, 12'h10e, 12'h10f, 12'h180, 12'hfff};
       start();
       set_gap(10);
       set_masks(1, column_patches(12), row_patches(9));
@@ -1479,6 +1731,7 @@
           port_reset(5);
         end
       join
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(band_address(1, OFFSET_COL_EDGE + 2));
 
       // a request sampled on edge m+2 of the port
@@ -1486,6 +1739,7 @@
       port_reset(4);
       @(negedge reg_clk);
       reg_transfer(1'b1, band_address(1, OFFSET_ROW_EDGE), 32'ha5a5_0f0f, data, 1, 1);
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(band_address(1, OFFSET_ROW_EDGE));
       drain();
 
@@ -1497,6 +1751,7 @@
           port_reset(6);
         end
       join
+      reg_read_check(ADDRESS_REVISION);
       for (int poll = 0; poll < 40 && bist_running; poll++)
         reg_transfer(1'b0, ADDRESS_BIST, '0, data);
       reg_read_check(ADDRESS_BIST_PASS);
@@ -1522,6 +1777,7 @@
           core_reset(6);
         end
       join
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(ADDRESS_GAP);
       reg_read_check(ADDRESS_BIST_PASS);
 
@@ -1534,13 +1790,16 @@
           reg_write_word(ADDRESS_GAP, 32'hffff_ff15);
         end
       join
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(ADDRESS_GAP);
 
       // resets while the acknowledge of a read is high and its request held
       reg_write_word(ADDRESS_GAP, 23);
       read_through_reset(ADDRESS_GAP, 1'b0);
+      reg_read_check(ADDRESS_REVISION);
       reg_write_word(ADDRESS_GAP, 29);
       read_through_reset(ADDRESS_GAP, 1'b1);
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(ADDRESS_GAP);
 
       // unmapped and read-only addresses
@@ -1548,10 +1807,12 @@
         reg_write_word(unmapped[i], 32'hdead_beef);
       reg_write_word(ADDRESS_BIST_PASS, 32'hffff_ffff);
       reg_write_word(ADDRESS_BIST_FAIL, 32'hffff_ffff);
+      reg_write_word(ADDRESS_REVISION, 32'hdead_beef);
       foreach (unmapped[i])
         reg_read_check(unmapped[i]);
       reg_read_check(ADDRESS_BIST_PASS);
       reg_read_check(ADDRESS_BIST_FAIL);
+      reg_read_check(ADDRESS_REVISION);
       reg_read_check(ADDRESS_BIST);
 
       // traffic after all of it
@@ -1661,6 +1922,215 @@
       report_figures(0);
     endtask
 
+    // Count writes with bit 0 = 1 and bit 0 = 0 on the edges of words, up to saturation, held through
+    // a port reset, and around each reset alone. Band 3 counts up to saturation meanwhile, because
+    // that alone takes 65,533 edges.
+    task automatic test_count_clear();
+      int full;
+      full = 3;
+      start();
+      set_gap(2);
+      push_floods(full, COUNT_MAX - 2);
+
+      // bit 0 = 1 with a word on the perform edge leaves 1, whatever the count and the other bits
+      count_access_among(1'b1, 0, '{0}, 32'h0000_0001);
+      read_count_is(0, 1);
+      push_floods(0, 40);
+      settle(0);
+      count_access_among(1'b1, 0, '{0}, 32'hffff_ffff);
+      read_count_is(0, 1);
+      push_floods(1, 9);
+      settle(1);
+      count_access_among(1'b1, 1, '{-1, 0, 1}, 32'h0000_0003);
+      read_count_is(1, 2);
+      count_access_among(1'b1, 1, '{-1, 1}, 32'h8000_0001);
+      read_count_is(1, 1);
+
+      // bit 0 = 0 with a word on the perform edge counts it, at 0 and in mid-count
+      count_access_among(1'b1, 2, '{0}, 32'h0000_0000);
+      read_count_is(2, 1);
+      push_floods(2, 36);
+      settle(2);
+      count_access_among(1'b1, 2, '{0}, 32'hffff_fffe);
+      read_count_is(2, 38);
+      count_access_among(1'b1, 2, '{-1, 0, 1}, 32'h0000_0002);
+      read_count_is(2, 41);
+
+      // bit 0 = 0 without a word on its edge changes nothing
+      push_floods(5, 11);
+      settle(5);
+      count_access_among(1'b1, 5, '{-1, 1}, 32'h0000_0000);
+      read_count_is(5, 13);
+      reg_write_word(count_address(5), 32'hffff_fffe);
+      read_count_is(5, 13);
+
+      // each of bits 31:1 alone, on every band's count in turn
+      spread_counts(20, full);
+      for (int k = 1; k < 32; k++) begin
+        reg_write_word(count_address(k % BANDS), 32'(1) << k);
+        reg_read_check(count_address(k % BANDS));
+      end
+      for (int b = 0; b < BANDS; b++)
+        reg_write_word(count_address(b), 32'hffff_fffe);
+      read_counts();
+
+      // held through a register port reset: a clear done twice, and a write of bit 0 = 0 done twice
+      // with words on both perform edges
+      count_write_through_port_reset(6, 32'h0000_0001);
+      count_write_through_port_reset(6, 32'hffff_fffe);
+      count_write_through_port_reset(1, 32'h0000_0000);
+      count_write_through_port_reset(7, 32'h8000_0001);
+      read_counts();
+
+      // a port reset alone in mid-traffic, then a write of each kind sampled on reg_clk edge m+2
+      push_overflow_traffic(16, full);
+      wait_edges(30);
+      reg_write_word(count_address(0), 32'h0000_0000);
+      reg_read_check(count_address(0));
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_write_word(count_address(2), 32'hffff_fffe);
+      reg_read_check(ADDRESS_REVISION);
+      reg_read_check(count_address(2));
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_write_word(count_address(4), 32'h0000_0001);
+      reg_read_check(ADDRESS_REVISION);
+      reg_read_check(count_address(4));
+      reg_read_check(count_address(2));
+      reg_read_check(count_address(full));
+
+      // bit 0 = 0 on the edge that saturates, and at 65,535, then a clear there
+      drain();
+      read_count_is(full, COUNT_MAX - 2);
+      count_access_among(1'b1, full, '{-1, 0, 1}, 32'h7fff_fffe);
+      read_count_is(full, COUNT_MAX);
+      count_access_among(1'b1, full, '{0}, 32'h0000_0000);
+      read_count_is(full, COUNT_MAX);
+      count_access_among(1'b1, full, '{-1, 0}, 32'h0000_0001);
+      read_count_is(full, 1);
+      read_counts();
+
+      // a core reset alone in mid-traffic, with writes of each kind held through it and performed in
+      // the first cycle after it, on cleared counts
+      push_overflow_traffic(2);
+      wait_edges(40);
+      reg_read_check(count_address(4));
+      fork
+        core_reset(60);
+        begin
+          wait_edges(12);
+          reg_write_word(count_address(4), 32'hffff_fffe);
+        end
+      join
+      reg_read_check(ADDRESS_REVISION);
+      read_count_is(4, 0);
+      for (int b = 0; b < BANDS; b++)
+        push_idle(b, 300);
+      push_overflow_traffic(2);
+      drain();
+      read_counts();
+      push_overflow_traffic(2);
+      wait_edges(40);
+      fork
+        core_reset(60);
+        begin
+          wait_edges(12);
+          reg_write_word(count_address(6), 32'h0000_0001);
+        end
+      join
+      reg_read_check(ADDRESS_REVISION);
+      read_count_is(6, 0);
+      for (int b = 0; b < BANDS; b++)
+        push_idle(b, 300);
+      push_overflow_traffic(1);
+      drain();
+      for (int b = 0; b < BANDS; b++)
+        reg_write_word(count_address(b), 32'h0000_0000);
+      read_counts();
+      report_figures(0);
+    endtask
+
+    // REVISION reads the model's word and ignores writes, 0x006 and 0x007 read 0, and no count sees
+    // these accesses
+    task automatic test_revision();
+      bit [31:0] patterns [4] = '{32'h0000_0000, 32'hffff_ffff, 32'h0000_00fe, 32'hdead_beef};
+      bit [11:0] neighbours [12] = '{12'h004, 12'h007, 12'h001, 12'h00d, 12'h015, 12'h025, 12'h045, 12'h085,
+                                     12'h105, 12'h205, 12'h405, 12'h805};
+      start();
+      reg_read_check(ADDRESS_REVISION);
+      reg_read_check(12'h006);
+      reg_read_check(12'h007);
+      set_gap(2);
+
+      // writes change nothing at 0x005 to 0x007, nor at the addresses one bit away from 0x005
+      spread_counts(4);
+      foreach (patterns[i]) begin
+        reg_write_word(ADDRESS_REVISION, patterns[i]);
+        reg_read_check(ADDRESS_REVISION);
+      end
+      for (int address = 5; address <= 7; address++) begin
+        reg_write_word(12'(address), 32'hffff_ffff);
+        reg_write_word(12'(address), 32'h0000_0001);
+        reg_read_check(12'(address));
+      end
+      foreach (neighbours[i])
+        reg_read_check(neighbours[i]);
+      reg_read_check(ADDRESS_GAP);
+      reg_read_check(ADDRESS_BIST);
+      read_counts();
+
+      // the counts go on under traffic through accesses to 0x005 to 0x007
+      push_overflow_traffic(12);
+      wait_edges(30);
+      for (int address = 5; address <= 7; address++) begin
+        reg_write_word(12'(address), 32'hffff_ffff);
+        reg_read_check(12'(address));
+        reg_read_check(count_address(address));
+      end
+      drain();
+      read_counts();
+
+      // a core reset alone in mid-traffic: a read held through it is performed in the first cycle
+      // after it, and one whose acknowledge is up as the reset comes keeps its data
+      push_overflow_traffic(2);
+      wait_edges(40);
+      fork
+        core_reset(60);
+        begin
+          wait_edges(12);
+          reg_read_check(ADDRESS_REVISION);
+        end
+      join
+      reg_read_check(12'h006);
+      read_through_reset(ADDRESS_REVISION, 1'b0);
+      reg_read_check(ADDRESS_REVISION);
+      read_counts();
+
+      // a port reset alone in mid-traffic, then a read and a write sampled on reg_clk edge m+2
+      for (int b = 0; b < BANDS; b++)
+        push_idle(b, 300);
+      push_overflow_traffic(8);
+      wait_edges(330);
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_read_check(ADDRESS_REVISION);
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_write_word(ADDRESS_REVISION, 32'h0000_0000);
+      reg_read_check(ADDRESS_REVISION);
+      read_through_reset(ADDRESS_REVISION, 1'b1);
+      reg_read_check(12'h007);
+      reg_read_check(count_address(5));
+      drain();
+      read_counts();
+      report_figures(0);
+    endtask
+
   endclass
 
   bench_runner runner = new;
@@ -1757,6 +2227,8 @@
   initial begin
     int seed;
     int selftest_failures;
+    string tests [$];
+    string part;
 
     failures = 0;
     checking = 0;
@@ -1775,6 +2247,13 @@
     last_rise_ps = 0;
     count_access_id = -1;
     count_perform_edge = 0;
+    acknowledge_edges = -1;
+    acknowledge_address = '0;
+    acknowledge_perform = 0;
+    core_changes = 0;
+    port_changes = 0;
+    port_perform_edge = 0;
+    revision_resets = 0;
     reg_ack_before = 1'b0;
     reg_rdata_before = '0;
     reg_req_sampled = 1'b0;
@@ -1826,22 +2305,37 @@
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
+        "count_clear": runner.test_count_clear();
+        "revision": runner.test_revision();
+        default: runner.fail($sformatf("unknown test %s", tests[i]));
+      endcase
 
     runner.drain();
     runner.read_counts();
