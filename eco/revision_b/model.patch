diff -ruN a/tb/model/predecoder_model_pkg.sv b/tb/model/predecoder_model_pkg.sv
--- a/tb/model/predecoder_model_pkg.sv
+++ b/tb/model/predecoder_model_pkg.sv
@@ -14,6 +14,11 @@
   localparam int HELD_EDGES = 8;
   localparam longint NO_EDGE = 64'h7fff_ffff_ffff_ffff;
 
+  // REVISION at 0x005 names the mask set: base layers in bits 15:8, metal
+  // revision in bits 7:0
+  localparam int BASE_REVISION = 1;
+  localparam int METAL_REVISION = 0;
+
   localparam int KIND_TIME_LIKE = 0;
   localparam int KIND_ROW_PAIR = 1;
   localparam int KIND_VERTICAL = 2;
@@ -60,6 +65,7 @@
   typedef struct {
     int id;
     bit write;
+    bit clear;
     longint perform;
     bit held;
     bit open;
@@ -72,6 +78,10 @@
     bit [255:0] data;
   } seen_write_t;
 
+  function automatic bit [31:0] revision_word();
+    return {16'd0, 8'(BASE_REVISION), 8'(METAL_REVISION)};
+  endfunction
+
   function automatic vector_t width_mask(int width);
     vector_t mask;
     mask = '0;
@@ -520,8 +530,9 @@
   endclass
 
   // Overflow count of one band. It goes up on every edge at which the band sends an overflowed word
-  // and stops at COUNT_MAX. A read returns the count as it stands after its perform edge, and a clear
-  // leaves the word of that same edge counted.
+  // and stops at COUNT_MAX. A read returns the count as it stands after its perform edge. Only a write
+  // with data bit 0 = 1 clears, and the clear leaves the word of that same edge counted. A write with
+  // bit 0 = 0 changes nothing, so the count goes on as if there were no access.
   class overflow_count_model;
     int value;
     longint live_from;
@@ -551,10 +562,11 @@
       live_from = first_edge;
     endfunction
 
-    function int access(bit write, longint perform);
+    function int access(bit write, longint perform, bit [31:0] data);
       count_access_t entry;
       entry.id = next_id++;
       entry.write = write;
+      entry.clear = write && data[0];
       entry.perform = perform;
       entry.held = 0;
       entry.open = 1;
@@ -611,13 +623,14 @@
           if (word)
             problems[pending[i].id] = "held through core reset, and a word came before it was surely performed";
           else if (seen == live_from + HELD_EDGES) begin
-            if (pending[i].write)
+            if (pending[i].clear)
               value = 0;
             finish(i, pending[i].write ? 0 : value);
           end
         end else if (pending[i].perform == seen) begin
           if (pending[i].write) begin
-            clear = 1;
+            if (pending[i].clear)
+              clear = 1;
             finish(i, 0);
           end else begin
             reads.push_back(i);
diff -ruN a/tb/model/predecoder_model_selftest_pkg.sv b/tb/model/predecoder_model_selftest_pkg.sv
--- a/tb/model/predecoder_model_selftest_pkg.sv
+++ b/tb/model/predecoder_model_selftest_pkg.sv
@@ -94,17 +94,17 @@
     string problem;
 
     model = new();
-    id[0] = model.access(1'b0, 102);
-    id[1] = model.access(1'b0, 103);
+    id[0] = model.access(1'b0, 102, '0);
+    id[1] = model.access(1'b0, 103, '0);
     for (longint e = 100; e < 104; e++)
       model.step(e, 1'b1);
     expect_count("read on the edge of a word", model, id[0], 3);
     expect_count("next read", model, id[1], 4);
 
-    id[0] = model.access(1'b1, 105);
-    id[1] = model.access(1'b0, 106);
-    id[2] = model.access(1'b1, 107);
-    id[3] = model.access(1'b0, 109);
+    id[0] = model.access(1'b1, 105, 32'h0000_0001);
+    id[1] = model.access(1'b0, 106, '0);
+    id[2] = model.access(1'b1, 107, 32'h0000_0001);
+    id[3] = model.access(1'b0, 109, '0);
     model.step(104, 1'b1);
     model.step(105, 1'b1);
     model.step(106, 1'b0);
@@ -115,37 +115,90 @@
     expect_count("clear without", model, id[3], 1);
 
     model.value = COUNT_MAX - 2;
-    id[0] = model.access(1'b0, 110);
-    id[1] = model.access(1'b0, 111);
-    id[2] = model.access(1'b0, 112);
-    id[3] = model.access(1'b1, 113);
+    id[0] = model.access(1'b0, 110, '0);
+    id[1] = model.access(1'b0, 111, '0);
+    id[2] = model.access(1'b0, 112, '0);
+    id[3] = model.access(1'b1, 113, 32'h0000_0001);
     for (longint e = 110; e < 114; e++)
       model.step(e, 1'b1);
     expect_count("read an edge before saturation", model, id[0], COUNT_MAX - 1);
     expect_count("read on the edge that saturates", model, id[1], COUNT_MAX);
     expect_count("saturated", model, id[2], COUNT_MAX);
-    id[0] = model.access(1'b0, 114);
+    id[0] = model.access(1'b0, 114, '0);
     model.step(114, 1'b0);
     expect_count("cleared at saturation", model, id[0], 1);
 
     // core reset: held until it ends, nothing counted before edge 130
-    id[0] = model.access(1'b0, 125);
+    id[0] = model.access(1'b0, 125, '0);
     model.reset_core(118);
     model.leave_reset(130);
     for (longint e = 118; e < 130; e++)
       model.step(e, 1'b1);
-    id[1] = model.access(1'b1, 140);
-    id[2] = model.access(1'b0, 150);
+    id[1] = model.access(1'b1, 140, 32'h0000_0001);
+    id[2] = model.access(1'b0, 150, '0);
     for (longint e = 130; e < 151; e++)
       model.step(e, e >= 139);
     expect_count("read held through core reset", model, id[0], 0);
     expect_count("after core reset", model, id[2], 11);
 
-    id[0] = model.access(1'b0, 152);
+    id[0] = model.access(1'b0, 152, '0);
     model.reset_core(151);
     expect_true("access as core reset starts", model.result(id[0], got, problem) && problem != "");
   endfunction
 
+  // Count writes with data bit 0 = 0 from edge 200, beside clears with other bits set
+  function automatic void count_write_cases();
+    overflow_count_model model;
+    int id [3];
+
+    model = new();
+    id[0] = model.access(1'b1, 200, 32'h0000_0000);
+    id[1] = model.access(1'b0, 201, '0);
+    model.step(200, 1'b1);
+    model.step(201, 1'b0);
+    expect_count("bit 0 = 0 at 0 with a word", model, id[1], 1);
+
+    model.value = 37;
+    id[0] = model.access(1'b1, 202, 32'hffff_fffe);
+    id[1] = model.access(1'b0, 203, '0);
+    model.step(202, 1'b1);
+    model.step(203, 1'b0);
+    expect_count("bit 0 = 0 in mid-count with a word", model, id[1], 38);
+
+    id[0] = model.access(1'b1, 204, 32'h8000_0000);
+    id[1] = model.access(1'b0, 205, '0);
+    model.step(204, 1'b0);
+    model.step(205, 1'b0);
+    expect_count("bit 0 = 0 without a word", model, id[1], 38);
+
+    model.value = COUNT_MAX - 1;
+    id[0] = model.access(1'b1, 206, 32'h0000_0002);
+    id[1] = model.access(1'b1, 207, 32'h0000_0000);
+    id[2] = model.access(1'b0, 208, '0);
+    for (longint e = 206; e < 209; e++)
+      model.step(e, 1'b1);
+    expect_count("bit 0 = 0 up to saturation", model, id[2], COUNT_MAX);
+
+    id[0] = model.access(1'b1, 209, 32'h0000_0003);
+    id[1] = model.access(1'b0, 210, '0);
+    model.step(209, 1'b0);
+    model.step(210, 1'b0);
+    expect_count("clear with bit 1 set", model, id[1], 0);
+
+    // held through core reset: performed once after it, on a cleared count
+    model.value = 5;
+    id[0] = model.access(1'b1, 215, 32'h0000_fffe);
+    model.reset_core(212);
+    model.leave_reset(220);
+    for (longint e = 212; e < 220; e++)
+      model.step(e, 1'b1);
+    id[1] = model.access(1'b0, 240, '0);
+    for (longint e = 220; e < 241; e++)
+      model.step(e, e >= 230);
+    expect_count("bit 0 = 0 held through core reset", model, id[0], 0);
+    expect_count("counted after it", model, id[1], 11);
+  endfunction
+
   function automatic int run_all(int width);
     band_model model;
     vector_t previous;
@@ -288,6 +341,7 @@
                 model.read_register(9) == 0 && model.read_register(10) == '1);
 
     count_cases();
+    count_write_cases();
     return failures;
   endfunction
 
