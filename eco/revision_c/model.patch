--- a/tb/model/predecoder_model_pkg.sv
+++ b/tb/model/predecoder_model_pkg.sv
@@ -378,7 +378,11 @@
           bist_drop = 1;
         return;
       end
+      // A row after G idle edges is row 0 even when the gap was not decided
+      // on an idle edge, because the host lowered G under the count
       if (valid) begin
+        if (idle >= threshold)
+          gap_found();
         idle = 0;
         if (aligned)
           take_row(sample_edge, syndrome);
@@ -386,16 +390,20 @@
       end
       if (idle < 100000)
         idle++;
-      if (idle >= threshold) begin
-        if (!aligned) begin
-          aligned = 1;
-          expect_row = 0;
-        end else if (expect_row != 0) begin
-          align_error = 1;
-          history = 0;
-          armed = 0;
-          expect_row = 0;
-        end
+      if (idle >= threshold)
+        gap_found();
+    endfunction
+
+    // Gap of G idle edges: align, or cut the round in progress
+    function void gap_found();
+      if (!aligned) begin
+        aligned = 1;
+        expect_row = 0;
+      end else if (expect_row != 0) begin
+        align_error = 1;
+        history = 0;
+        armed = 0;
+        expect_row = 0;
       end
     endfunction
 
