diff -ruN a/tb/tb_predecoder.sv b/tb/tb_predecoder.sv
--- a/tb/tb_predecoder.sv
+++ b/tb/tb_predecoder.sv
@@ -13,6 +13,7 @@
   localparam bit [11:0] ADDRESS_BIST_FAIL = 12'h002;
   localparam bit [11:0] ADDRESS_GAP = 12'h003;
   localparam bit [11:0] ADDRESS_BAND_STATUS = 12'h004;
+  localparam bit [11:0] ADDRESS_OVERFLOW_COUNT = 12'h008;
   localparam int OFFSET_COL_EDGE = 0;
   localparam int OFFSET_ROW_EDGE = 4;
   localparam int OFFSET_COMMIT = 6;
@@ -35,10 +36,14 @@
   localparam int STYLE_STRADDLE = 7;
   localparam int STYLE_PACKED = 8;
   localparam int STYLE_RUNS = 9;
+  localparam int STYLE_FLOOD = 10;
 
   localparam int GROUP_SIZE = 16;
   localparam int PACKED_PATTERNS = 7;
 
+  // The port's request register, two synchronizer stages and the three edges of an access
+  localparam int PERFORM_EDGES = 5;
+
   typedef struct {
     int kind;
     int count;
@@ -55,18 +60,23 @@
   real high_ns;
   real low_ns;
   longint edge_count;
+  longint clk_period_ps;
 
   initial begin
     period_ns = 0.943;
     void'($value$plusargs("period_ns=%f", period_ns));
     high_ns = $floor(period_ns * 1000.0 / 2.0 + 0.5) / 1000.0;
     low_ns = period_ns - high_ns;
+    clk_period_ps = longint'(high_ns * 1000.0) + longint'(low_ns * 1000.0);
     forever begin
       #(low_ns) clk = 1'b1;
       #(high_ns) clk = 1'b0;
     end
   end
 
+  localparam longint REG_FIRST_RISE_PS = 5000;
+  localparam longint REG_PERIOD_PS = 10000;
+
   initial
     forever #5 reg_clk = ~reg_clk;
 
@@ -133,6 +143,7 @@
   vector_t round_driven_defects [BANDS][ROWS];
   vector_t straddle_columns [BANDS];
   int packed_rows [BANDS];
+  longint placed_floods [BANDS][$];
 
   int core_reset_hold;
   longint core_live_from;
@@ -147,6 +158,14 @@
   bit [31:0] read_mask;
   int last_access_cycles;
 
+  // rising edges of clk so far, and the time of the last one
+  longint rises;
+  longint last_rise_ps;
+
+  // the count access in flight
+  int count_access_id;
+  longint count_perform_edge;
+
   // Values for the design's inputs, set by the bench procedures and applied by the processes below
   logic [7:0] stream_valid;
   logic [1023:0] stream_data;
@@ -449,6 +468,7 @@
         STYLE_STRADDLE: defects = pair_defects(model, straddle_columns[b], 3, 2);
         STYLE_PACKED: defects = packed_defects(b);
         STYLE_RUNS: defects = run_defects();
+        STYLE_FLOOD: defects = width_mask(WIDTH);
         default: defects = '0;
       endcase
       defects &= width_mask(WIDTH);
@@ -511,7 +531,16 @@
         vector_t data;
         valid = 1'b0;
         data = '0;
-        while (streams[b].size() > 0) begin
+        if (placed_floods[b].size() > 0 && placed_floods[b][0] <= edge_count + 1) begin
+          item_t item;
+          if (placed_floods[b].pop_front() < edge_count + 1)
+            fail($sformatf("bench: band %0d had no room for a row on edge %0d", b, edge_count));
+          item.kind = ITEM_GENERATED;
+          item.style = STYLE_FLOOD;
+          valid = 1'b1;
+          data = generate_row(b, item);
+        end
+        while (!valid && streams[b].size() > 0) begin
           item_t item;
           item = streams[b].pop_front();
           if (item.kind == ITEM_IDLE) begin
@@ -592,6 +621,8 @@
       if (core_reset_hold == 0) begin
         core_reset_level = 1'b1;
         core_live_from = edge_count + 1 + 3;
+        for (int b = 0; b < BANDS; b++)
+          scoreboard[b].overflow_count.leave_reset(core_live_from);
       end
       return core_reset_level;
     endfunction
@@ -602,6 +633,57 @@
       return address[11:8] == 4'h1 && address[7:4] < BANDS;
     endfunction
 
+    function automatic bit is_count_address(bit [11:0] address);
+      return address[11:3] == 9'd1;
+    endfunction
+
+    function automatic bit [11:0] count_address(int b);
+      return ADDRESS_OVERFLOW_COUNT + 12'(b);
+    endfunction
+
+    // Through a variable, because one simulator took $realtime in this product as whole ns
+    function automatic longint now_ps();
+      real now_ns;
+      now_ns = $realtime;
+      return longint'(now_ns * 1000.0);
+    endfunction
+
+    // Perform edge of a request that reaches reg_req at request_ps: the next rising edge of reg_clk
+    // samples it, and the access is performed PERFORM_EDGES clk edges after that. Returns 0 when a clk
+    // edge falls on that reg_clk edge, since the side on which the request lands is then a race.
+    function automatic longint perform_edge(longint request_ps);
+      longint sample_ps;
+      sample_ps = REG_FIRST_RISE_PS + ((request_ps - REG_FIRST_RISE_PS) / REG_PERIOD_PS + 1) * REG_PERIOD_PS;
+      if ((sample_ps - last_rise_ps) % clk_period_ps == 0)
+        return 0;
+      return rises + (sample_ps - last_rise_ps) / clk_period_ps + PERFORM_EDGES;
+    endfunction
+
+    // The port pins follow the bench 1 ns after a falling edge of reg_clk
+    function automatic longint request_time();
+      return (now_ps() + REG_PERIOD_PS - 1) / REG_PERIOD_PS * REG_PERIOD_PS + 1000;
+    endfunction
+
+    function automatic void count_request(bit write, bit [11:0] address);
+      count_perform_edge = perform_edge(request_time());
+      count_access_id = scoreboard[address[2:0]].overflow_count.access(write, count_perform_edge);
+    endfunction
+
+    // Value of the count access in flight, once performed
+    function automatic bit count_outcome(bit [11:0] address, output int value);
+      string problem;
+      if (!scoreboard[address[2:0]].overflow_count.result(count_access_id, value, problem)) begin
+        fail($sformatf("bench: access to %03h acknowledged before its perform edge %0d", address,
+                       count_perform_edge));
+        return 0;
+      end
+      if (problem != "") begin
+        fail($sformatf("bench: access to %03h for edge %0d %s", address, count_perform_edge, problem));
+        return 0;
+      end
+      return 1;
+    endfunction
+
     function automatic void before_access(bit write, bit [11:0] address, bit [31:0] data);
       int b;
       b = address[7:4];
@@ -616,7 +698,10 @@
     endfunction
 
     task automatic after_write(bit [11:0] address, bit [31:0] data);
-      if (address == ADDRESS_GAP) begin
+      int unused;
+      if (is_count_address(address)) begin
+        void'(count_outcome(address, unused));
+      end else if (address == ADDRESS_GAP) begin
         for (int b = 0; b < BANDS; b++)
           foreach (scoreboard[b].candidates[i])
             scoreboard[b].candidates[i].gap = data[7:0];
@@ -696,6 +781,12 @@
           fail($sformatf("read of %03h: expected %08h, got %08h", address, wanted, data));
         end
         return;
+      end else if (is_count_address(address)) begin
+        int value;
+        if (count_outcome(address, value) && data != 32'(value))
+          fail($sformatf("read of OVERFLOW_COUNT_%0d performed on edge %0d: expected %0d, got %0d",
+                         address[2:0], count_perform_edge, value, data));
+        return;
       end else begin
         wanted = '0;
       end
@@ -710,10 +801,15 @@
         before_access(write, address, data);
       if (wait_edge)
         @(negedge reg_clk);
+      if (check && is_count_address(address))
+        while (perform_edge(request_time()) == 0)
+          @(negedge reg_clk);
       host_write = write;
       host_addr = address;
       host_wdata = data;
       host_req = 1'b1;
+      if (check && is_count_address(address))
+        count_request(write, address);
       cycles = 0;
       do begin
         @(negedge reg_clk);
@@ -920,6 +1016,167 @@
       $display("FIGURE cycles %0d", edge_count);
     endfunction
 
+    // Overflow counts
+
+    task automatic read_counts();
+      for (int b = 0; b < BANDS; b++)
+        reg_read_check(count_address(b));
+    endtask
+
+    function automatic void push_floods(int b, int count);
+      for (int k = 0; k < count; k++)
+        push_generated(b, STYLE_FLOOD);
+    endfunction
+
+    // Rounds in every band in which two rows in three are heavy enough to overflow
+    function automatic void push_overflow_traffic(int rounds);
+      for (int b = 0; b < BANDS; b++)
+        for (int j = 0; j < rounds * ROWS; j++)
+          push_generated(b, (j % 3 == 1) ? STYLE_TARGET : STYLE_HEAVY, 8);
+    endfunction
+
+    // An access to the count of band b, with an overflowed word of that band on each edge
+    // perform + offset. The rows are placed by the per-edge process, which knows the edge it drives
+    // for. The band's stream must be empty and the band aligned.
+    task automatic count_access_among(bit write, int b, int offsets[$], bit [31:0] data = '0);
+      longint planned;
+      bit [31:0] unused;
+
+      if (streams[b].size() != 0 || placed_floods[b].size() != 0)
+        fail("bench: words placed around an access on a busy stream");
+      do begin
+        @(negedge reg_clk);
+        planned = perform_edge(now_ps() + REG_PERIOD_PS + 1000);
+      end while (planned == 0);
+      foreach (offsets[k])
+        placed_floods[b].push_back(planned + offsets[k] - LATENCY);
+
+      reg_transfer(write, count_address(b), data, unused);
+      if (count_perform_edge != planned)
+        fail($sformatf("bench: access planned for edge %0d performed on %0d", planned, count_perform_edge));
+    endtask
+
+    // Reads under traffic, clears in mid-traffic, accesses on the edge of a word, and two bands
+    // counted up to saturation
+    task automatic counts_under_traffic();
+      read_counts();
+      push_overflow_traffic(8);
+      wait_edges(30);
+      reg_read_check(count_address(0));
+      reg_write_word(count_address(1), '0);
+      reg_read_check(count_address(7));
+      reg_write_word(count_address(6), 32'hffff_ffff);
+      reg_read_check(count_address(1));
+      reg_read_check(count_address(6));
+      drain();
+      read_counts();
+
+      // band 2 alone: a clear on the edge of a lone word leaves 1, then a read and a clear with words
+      // on the edges before, on and after their perform edge
+      count_access_among(1'b1, 2, '{0}, 32'h0000_0001);
+      reg_read_check(count_address(2));
+      count_access_among(1'b0, 2, '{-1, 0, 1});
+      reg_read_check(count_address(2));
+      count_access_among(1'b1, 2, '{-1, 0, 1}, 32'h8000_0000);
+      reg_read_check(count_address(2));
+
+      // bands 3 and 4 up to 65,530, then a read performed one edge before the word that brings the
+      // count to 65,535, and one on that edge
+      for (int b = 3; b <= 4; b++)
+        push_floods(b, COUNT_MAX - 5 - scoreboard[b].overflow_count.value);
+      drain();
+      for (int b = 3; b <= 4; b++) begin
+        reg_read_check(count_address(b));
+        if (scoreboard[b].overflow_count.value != COUNT_MAX - 5)
+          fail($sformatf("bench: band %0d counted to %0d, not %0d", b, scoreboard[b].overflow_count.value,
+                         COUNT_MAX - 5));
+      end
+      count_access_among(1'b0, 3, '{-3, -2, -1, 0, 1});
+      count_access_among(1'b0, 4, '{-4, -3, -2, -1, 0});
+
+      // both held at 65,535 under more words, then band 3 cleared while they still come
+      for (int b = 3; b <= 4; b++)
+        push_floods(b, 400);
+      wait_edges(20);
+      reg_read_check(count_address(3));
+      reg_read_check(count_address(4));
+      reg_write_word(count_address(3), 32'h5a5a_5a5a);
+      reg_read_check(count_address(3));
+      reg_read_check(count_address(4));
+      drain();
+      read_counts();
+    endtask
+
+    // Core reset in mid-traffic clears the counts. A read and a clear held through a core reset are
+    // performed as it ends.
+    task automatic counts_across_core_reset();
+      push_overflow_traffic(2);
+      wait_edges(40);
+      reg_read_check(count_address(4));
+      fork
+        core_reset(60);
+        begin
+          wait_edges(12);
+          reg_read_check(count_address(2));
+        end
+      join
+      reg_read_check(count_address(4));
+
+      // the streams run on through the reset, so each pauses for G before its next rows are taken
+      for (int b = 0; b < BANDS; b++)
+        push_idle(b, 300);
+      push_overflow_traffic(2);
+      wait_edges(300);
+      read_counts();
+      fork
+        core_reset(60);
+        begin
+          wait_edges(12);
+          reg_write_word(count_address(5), 32'h0000_ffff);
+        end
+      join
+      for (int b = 0; b < BANDS; b++)
+        push_idle(b, 300);
+      push_overflow_traffic(2);
+      drain();
+    endtask
+
+    // A register port reset in mid-traffic leaves the counts running, and the first access after
+    // it (sampled on reg_clk edge m+2) is a read, then a clear. Then the rest of 0x005 to 0x0FF.
+    task automatic counts_across_port_reset();
+      bit [11:0] unmapped [12] = '{12'h005, 12'h006, 12'h007, 12'h010, 12'h017, 12'h018, 12'h01f, 12'h028,
+                                   12'h048, 12'h088, 12'h0f8, 12'h0ff};
+      push_overflow_traffic(8);
+      wait_edges(40);
+      reg_read_check(count_address(1));
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_read_check(count_address(2));
+      @(negedge reg_clk);
+      port_reset(4);
+      @(negedge reg_clk);
+      reg_write_word(count_address(6), 32'hffff_ffff);
+      reg_read_check(count_address(6));
+      reg_read_check(count_address(2));
+      drain();
+      read_counts();
+
+      // a different count in every band
+      for (int b = 0; b < BANDS; b++)
+        reg_write_word(count_address(b), '0);
+      for (int b = 0; b < BANDS; b++)
+        push_floods(b, 3 * b + 1);
+      drain();
+      foreach (unmapped[i])
+        reg_write_word(unmapped[i], 32'hffff_ffff);
+      foreach (unmapped[i])
+        reg_read_check(unmapped[i]);
+      reg_read_check(ADDRESS_GAP);
+      reg_read_check(ADDRESS_BAND_STATUS);
+      read_counts();
+    endtask
+
     // Runs
 
     // Power virus: every row the complement of the one before, every check toggling every round
@@ -1029,6 +1286,7 @@
             endcase
       drain();
       reg_read_check(ADDRESS_BAND_STATUS);
+      counts_under_traffic();
       report_figures(0);
     endtask
 
@@ -1062,6 +1320,7 @@
       drain();
       reg_read_check(ADDRESS_BAND_STATUS);
       reg_read_check(ADDRESS_GAP);
+      counts_across_core_reset();
       report_figures(0);
     endtask
 
@@ -1302,6 +1561,7 @@
           push_round(b, STYLE_RANDOM);
       drain();
       reg_read_check(ADDRESS_BAND_STATUS);
+      counts_across_port_reset();
       report_figures(0);
     endtask
 
@@ -1405,6 +1665,16 @@
 
   bench_runner runner = new;
 
+  // Rising edges of clk, which place the perform edge of a count access
+  always @(posedge clk) begin
+    longint now;
+    now = runner.now_ps();
+    if (rises > 0 && now - last_rise_ps != clk_period_ps)
+      runner.fail($sformatf("bench: clk rose %0d ps after the last edge, not %0d", now - last_rise_ps, clk_period_ps));
+    rises++;
+    last_rise_ps = now;
+  end
+
   // Per-edge work: compare, model, reset control, drive. The design's inputs are assigned
   // nonblocking, because a blocking write here was missed by logic that reads them combinationally
   // in one simulator. The new values come back from the procedures as arguments, because the same
@@ -1501,6 +1771,10 @@
     fault_mask = '0;
     read_mask = '1;
     last_access_cycles = 0;
+    rises = 0;
+    last_rise_ps = 0;
+    count_access_id = -1;
+    count_perform_edge = 0;
     reg_ack_before = 1'b0;
     reg_rdata_before = '0;
     reg_req_sampled = 1'b0;
@@ -1570,6 +1844,7 @@
     endcase
 
     runner.drain();
+    runner.read_counts();
     for (int b = 0; b < BANDS; b++)
       if (scoreboard[b].candidates.size() > 1)
         $display("band %0d: %0d mask histories still fit the words", b, scoreboard[b].candidates.size());
