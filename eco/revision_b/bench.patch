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
@@ -664,9 +665,9 @@
       return (now_ps() + REG_PERIOD_PS - 1) / REG_PERIOD_PS * REG_PERIOD_PS + 1000;
     endfunction
 
-    function automatic void count_request(bit write, bit [11:0] address);
+    function automatic void count_request(bit write, bit [11:0] address, bit [31:0] data);
       count_perform_edge = perform_edge(request_time());
-      count_access_id = scoreboard[address[2:0]].overflow_count.access(write, count_perform_edge);
+      count_access_id = scoreboard[address[2:0]].overflow_count.access(write, count_perform_edge, data);
     endfunction
 
     // Value of the count access in flight, once performed
@@ -774,6 +775,8 @@
         wanted = {24'd0, 8'(scoreboard[0].first_candidate().gap)};
       end else if (address == ADDRESS_BAND_STATUS) begin
         wanted = band_status_word();
+      end else if (address == ADDRESS_REVISION) begin
+        wanted = revision_word();
       end else if (is_band_address(address)) begin
         int b;
         b = address[7:4];
@@ -809,7 +812,7 @@
       host_wdata = data;
       host_req = 1'b1;
       if (check && is_count_address(address))
-        count_request(write, address);
+        count_request(write, address, data);
       cycles = 0;
       do begin
         @(negedge reg_clk);
@@ -912,6 +915,18 @@
     endtask
 
     task automatic start();
+      // a later test of the same run starts from both resets too, through the models
+      if (checking) begin
+        drain();
+        @(negedge reg_clk);
+        fork
+          port_reset(6);
+          core_reset(6);
+        join
+        repeat (3) @(negedge reg_clk);
+        return;
+      end
+
       core_reset_level = 1'b0;
       host_rst_n = 1'b0;
       host_req = 1'b0;
@@ -1028,11 +1043,12 @@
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
@@ -1063,7 +1079,7 @@
       push_overflow_traffic(8);
       wait_edges(30);
       reg_read_check(count_address(0));
-      reg_write_word(count_address(1), '0);
+      reg_write_word(count_address(1), 32'h0000_0001);
       reg_read_check(count_address(7));
       reg_write_word(count_address(6), 32'hffff_ffff);
       reg_read_check(count_address(1));
@@ -1077,7 +1093,7 @@
       reg_read_check(count_address(2));
       count_access_among(1'b0, 2, '{-1, 0, 1});
       reg_read_check(count_address(2));
-      count_access_among(1'b1, 2, '{-1, 0, 1}, 32'h8000_0000);
+      count_access_among(1'b1, 2, '{-1, 0, 1}, 32'h8000_0001);
       reg_read_check(count_address(2));
 
       // bands 3 and 4 up to 65,530, then a read performed one edge before the word that brings the
@@ -1100,7 +1116,7 @@
       wait_edges(20);
       reg_read_check(count_address(3));
       reg_read_check(count_address(4));
-      reg_write_word(count_address(3), 32'h5a5a_5a5a);
+      reg_write_word(count_address(3), 32'h5a5a_5a5b);
       reg_read_check(count_address(3));
       reg_read_check(count_address(4));
       drain();
@@ -1142,10 +1158,11 @@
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
@@ -1164,12 +1181,14 @@
 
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
@@ -1177,6 +1196,99 @@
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
+      if (reg_rdata !== 32'd0)
+        fail($sformatf("reg_rdata is %08h on a write acknowledge", reg_rdata));
+      host_req = 1'b0;
+      host_write = 1'b0;
+      wait_acknowledge(1'b0, count_address(b));
+      foreach (ids[k])
+        if (!scoreboard[b].overflow_count.result(ids[k], unused, problem) || problem != "")
+          fail($sformatf("bench: held write %0d of band %0d not judged %s", k, b, problem));
+      settle(b);
+      reg_read_check(count_address(b));
+    endtask
+
     // Runs
 
     // Power virus: every row the complement of the one before, every check toggling every round
@@ -1462,7 +1574,7 @@
     task automatic test_reset_port();
       bit [31:0] data;
       int latency;
-      bit [11:0] unmapped [7] = '{12'h005, 12'h0ff, 12'h107, 12'h10e, 12'h10f, 12'h180, 12'hfff};
+      bit [11:0] unmapped [6] = '{12'h0ff, 12'h107, 12'h10e, 12'h10f, 12'h180, 12'hfff};
       start();
       set_gap(10);
       set_masks(1, column_patches(12), row_patches(9));
@@ -1548,10 +1660,12 @@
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
@@ -1661,6 +1775,209 @@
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
+      reg_read_check(count_address(2));
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_write_word(count_address(4), 32'h0000_0001);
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
+    // REVISION reads 1 and ignores writes, 0x006 and 0x007 read 0, and no count sees these accesses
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
@@ -1757,6 +2074,8 @@
   initial begin
     int seed;
     int selftest_failures;
+    string tests [$];
+    string part;
 
     failures = 0;
     checking = 0;
@@ -1826,22 +2145,37 @@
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
