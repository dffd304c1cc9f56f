diff -ruN a/tb/model/predecoder_model_pkg.sv b/tb/model/predecoder_model_pkg.sv
--- a/tb/model/predecoder_model_pkg.sv
+++ b/tb/model/predecoder_model_pkg.sv
@@ -9,6 +9,11 @@
   localparam int TAIL_FIRST_ROW = 58;
   localparam int WRITE_DELAY = 5;
 
+  localparam int COUNT_MAX = 65535;
+  localparam int ACCESS_EDGES = 3;
+  localparam int HELD_EDGES = 8;
+  localparam longint NO_EDGE = 64'h7fff_ffff_ffff_ffff;
+
   localparam int KIND_TIME_LIKE = 0;
   localparam int KIND_ROW_PAIR = 1;
   localparam int KIND_VERTICAL = 2;
@@ -51,6 +56,15 @@
     bit optional;
   } state_write_t;
 
+  // One access to an overflow count, performed on edge perform unless held through a core reset
+  typedef struct {
+    int id;
+    bit write;
+    longint perform;
+    bit held;
+    bit open;
+  } count_access_t;
+
   // One write seen at a macro of the band
   typedef struct packed {
     bit macro_b;
@@ -505,6 +519,128 @@
     endfunction
   endclass
 
+  // Overflow count of one band. It goes up on every edge at which the band sends an overflowed word
+  // and stops at COUNT_MAX. A read returns the count as it stands after its perform edge, and a clear
+  // leaves the word of that same edge counted.
+  class overflow_count_model;
+    int value;
+    longint live_from;
+    int next_id;
+    count_access_t pending [$];
+    int results [int];
+    string problems [int];
+
+    function new();
+      next_id = 0;
+      value = 0;
+      live_from = 0;
+    endfunction
+
+    // Core reset first sampled on sample_edge. An access that may be performed before the reset reaches the
+    // count can't be judged, so the bench keeps accesses away from that point.
+    function void reset_core(longint sample_edge);
+      foreach (pending[i])
+        if (!pending[i].held && pending[i].perform < sample_edge + ACCESS_EDGES)
+          problems[pending[i].id] = "performed as a core reset starts";
+      value = 0;
+      live_from = NO_EDGE;
+    endfunction
+
+    // First edge on which the count is out of reset
+    function void leave_reset(longint first_edge);
+      live_from = first_edge;
+    endfunction
+
+    function int access(bit write, longint perform);
+      count_access_t entry;
+      entry.id = next_id++;
+      entry.write = write;
+      entry.perform = perform;
+      entry.held = 0;
+      entry.open = 1;
+      pending.push_back(entry);
+      return entry.id;
+    endfunction
+
+    // 1 with the value read (0 for a write), 0 while the access is open; a problem is reported once
+    function bit result(int id, output int read_value, output string problem);
+      problem = "";
+      read_value = 0;
+      if (problems.exists(id)) begin
+        problem = problems[id];
+        problems.delete(id);
+        return 1;
+      end
+      if (!results.exists(id))
+        return 0;
+      read_value = results[id];
+      results.delete(id);
+      return 1;
+    endfunction
+
+    function void finish(int index, int read_value);
+      results[pending[index].id] = read_value;
+      pending[index].open = 0;
+    endfunction
+
+    // One clk edge; word is 1 when the band's overflowed word is taken on it
+    function void step(longint seen, bit word);
+      bit clear;
+      int reads [$];
+      count_access_t kept [$];
+
+      // No access is performed while the core is in reset. One whose last three edges meet the reset
+      // is performed after it, on an edge that the ports don't show, so it is judged only while the
+      // count is sure to hold still.
+      if (seen < live_from) begin
+        value = 0;
+        foreach (pending[i])
+          if (pending[i].open && pending[i].perform < seen + ACCESS_EDGES)
+            pending[i].held = 1;
+        return;
+      end
+
+      clear = 0;
+      reads.delete();
+      foreach (pending[i]) begin
+        if (!pending[i].open || problems.exists(pending[i].id))
+          continue;
+        if (pending[i].held) begin
+          if (seen > live_from + HELD_EDGES)
+            continue;
+          if (word)
+            problems[pending[i].id] = "held through core reset, and a word came before it was surely performed";
+          else if (seen == live_from + HELD_EDGES) begin
+            if (pending[i].write)
+              value = 0;
+            finish(i, pending[i].write ? 0 : value);
+          end
+        end else if (pending[i].perform == seen) begin
+          if (pending[i].write) begin
+            clear = 1;
+            finish(i, 0);
+          end else begin
+            reads.push_back(i);
+          end
+        end else if (pending[i].perform < seen) begin
+          problems[pending[i].id] = $sformatf("perform edge %0d passed unseen", pending[i].perform);
+        end
+      end
+
+      if (clear)
+        value = word ? 1 : 0;
+      else if (word && value < COUNT_MAX)
+        value++;
+      foreach (reads[k])
+        finish(reads[k], value);
+
+      foreach (pending[i])
+        if (pending[i].open && !problems.exists(pending[i].id))
+          kept.push_back(pending[i]);
+      pending = kept;
+    endfunction
+  endclass
+
   // Every band model that the outputs so far allow; more than one only around a commit
   class band_scoreboard;
     int band;
@@ -515,6 +651,7 @@
     longint overflow_words;
     longint full_words;
     longint forks;
+    overflow_count_model overflow_count;
     int max_latency;
     int inject_error;
     string report;
@@ -529,6 +666,7 @@
       overflow_words = 0;
       full_words = 0;
       forks = 0;
+      overflow_count = new();
       foreach (kind_count[k])
         kind_count[k] = 0;
       max_latency = 0;
@@ -564,6 +702,9 @@
         return 0;
       end
 
+      // the count takes the word as sent, which the rest of this check holds to the model
+      overflow_count.step(seen, valid === 1'b1 && overflow === 1'b1);
+
       first_reason = "";
       latency = 0;
       foreach (candidates[i]) begin
@@ -724,6 +865,7 @@
 
     // Core reset seen on edge: words due later may be lost, and the state is cleared
     function void reset_core(longint sample_edge);
+      overflow_count.reset_core(sample_edge);
       foreach (candidates[i]) begin
         band_model model;
         model = candidates[i];
diff -ruN a/tb/model/predecoder_model_selftest_pkg.sv b/tb/model/predecoder_model_selftest_pkg.sv
--- a/tb/model/predecoder_model_selftest_pkg.sv
+++ b/tb/model/predecoder_model_selftest_pkg.sv
@@ -77,6 +77,75 @@
     $display("model self-test: row %0d never taken", last);
   endfunction
 
+  function automatic void expect_count(string name, overflow_count_model model, int id, int value);
+    int got;
+    string problem;
+    if (!model.result(id, got, problem) || problem != "" || got != value) begin
+      failures++;
+      $display("model self-test %s: expected %0d, model %0d %s", name, value, got, problem);
+    end
+  endfunction
+
+  // Overflow counts, one edge at a time from edge 100
+  function automatic void count_cases();
+    overflow_count_model model;
+    int id [4];
+    int got;
+    string problem;
+
+    model = new();
+    id[0] = model.access(1'b0, 102);
+    id[1] = model.access(1'b0, 103);
+    for (longint e = 100; e < 104; e++)
+      model.step(e, 1'b1);
+    expect_count("read on the edge of a word", model, id[0], 3);
+    expect_count("next read", model, id[1], 4);
+
+    id[0] = model.access(1'b1, 105);
+    id[1] = model.access(1'b0, 106);
+    id[2] = model.access(1'b1, 107);
+    id[3] = model.access(1'b0, 109);
+    model.step(104, 1'b1);
+    model.step(105, 1'b1);
+    model.step(106, 1'b0);
+    model.step(107, 1'b0);
+    model.step(108, 1'b1);
+    model.step(109, 1'b0);
+    expect_count("clear with a word on its edge", model, id[1], 1);
+    expect_count("clear without", model, id[3], 1);
+
+    model.value = COUNT_MAX - 2;
+    id[0] = model.access(1'b0, 110);
+    id[1] = model.access(1'b0, 111);
+    id[2] = model.access(1'b0, 112);
+    id[3] = model.access(1'b1, 113);
+    for (longint e = 110; e < 114; e++)
+      model.step(e, 1'b1);
+    expect_count("read an edge before saturation", model, id[0], COUNT_MAX - 1);
+    expect_count("read on the edge that saturates", model, id[1], COUNT_MAX);
+    expect_count("saturated", model, id[2], COUNT_MAX);
+    id[0] = model.access(1'b0, 114);
+    model.step(114, 1'b0);
+    expect_count("cleared at saturation", model, id[0], 1);
+
+    // core reset: held until it ends, nothing counted before edge 130
+    id[0] = model.access(1'b0, 125);
+    model.reset_core(118);
+    model.leave_reset(130);
+    for (longint e = 118; e < 130; e++)
+      model.step(e, 1'b1);
+    id[1] = model.access(1'b1, 140);
+    id[2] = model.access(1'b0, 150);
+    for (longint e = 130; e < 151; e++)
+      model.step(e, e >= 139);
+    expect_count("read held through core reset", model, id[0], 0);
+    expect_count("after core reset", model, id[2], 11);
+
+    id[0] = model.access(1'b0, 152);
+    model.reset_core(151);
+    expect_true("access as core reset starts", model.result(id[0], got, problem) && problem != "");
+  endfunction
+
   function automatic int run_all(int width);
     band_model model;
     vector_t previous;
@@ -218,6 +287,7 @@
     expect_true("copied", model.read_register(6) == 0 && model.read_register(8) == 0 &&
                 model.read_register(9) == 0 && model.read_register(10) == '1);
 
+    count_cases();
     return failures;
   endfunction
 
