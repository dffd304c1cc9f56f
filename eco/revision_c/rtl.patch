--- a/rtl/top/predecoder_band.sv
+++ b/rtl/top/predecoder_band.sv
@@ -68,6 +68,8 @@
   logic                   bist_drop;
   logic                   gap_reached;
   logic                   take;
+  logic                   expect_first;
+  logic [5:0]             row_number;
   logic                   first_row;
   logic                   last_row;
   logic                   cut;
@@ -104,11 +106,17 @@
   assign tile_reset_n = band_reset_n;
 
   // Alignment
-  assign gap_reached = !syndrome_valid && idle_count >= gap_limit;
-  assign take = syndrome_valid && aligned && !bist_busy;
-  assign first_row = row_count == 6'd0;
-  assign last_row = row_count == 6'd63;
-  assign cut = gap_reached && aligned && !first_row;
+  // The gap is decided on a row edge too, for a band whose count already
+  // stands at or above a GAP that the host has just lowered. An idle edge
+  // counts itself, so gap_limit is G - 1, and a row needs G idle edges
+  // before it. The row is then row 0, after a cut of the round in progress.
+  assign gap_reached = idle_count > gap_limit || (!syndrome_valid && idle_count == gap_limit);
+  assign take = syndrome_valid && (aligned || gap_reached) && !bist_busy;
+  assign expect_first = row_count == 6'd0;
+  assign row_number = gap_reached ? 6'd0 : row_count;
+  assign first_row = row_number == 6'd0;
+  assign last_row = row_number == 6'd63;
+  assign cut = gap_reached && aligned && !expect_first && !bist_busy;
 
   always_ff @(posedge clk) begin
     if (!band_reset_n || bist_busy || syndrome_valid) begin
@@ -128,10 +136,12 @@
 
   // Row count and round parity
   always_ff @(posedge clk) begin
-    if (!band_reset_n || bist_busy || cut) begin
+    if (!band_reset_n || bist_busy) begin
       row_count <= '0;
     end else if (take) begin
-      row_count <= row_count + 6'd1;
+      row_count <= row_number + 6'd1;
+    end else if (cut) begin
+      row_count <= '0;
     end
   end
 
@@ -145,10 +155,12 @@
 
   // History
   always_ff @(posedge clk) begin
-    if (!band_reset_n || bist_busy || cut) begin
+    if (!band_reset_n || bist_busy) begin
       armed <= 1'b0;
     end else if (take && first_row) begin
       armed <= 1'b1;
+    end else if (cut) begin
+      armed <= 1'b0;
     end
   end
 
@@ -192,9 +204,9 @@
       row_history <= 1'b0;
     end else begin
       row_valid <= take;
-      row_index <= row_count;
+      row_index <= row_number;
       row_parity <= parity;
-      row_history <= history;
+      row_history <= history && !cut;
     end
   end
 
--- a/rtl/top/predecoder_reg_port.sv
+++ b/rtl/top/predecoder_reg_port.sv
@@ -59,8 +59,8 @@
   end
 
   // Core side
-  // A copy of the port reset in the core clears the acknowledge and holds off
-  // new accesses, because the request may still be seen high for two edges.
+  // A copy of the port reset in the core holds off new accesses, because the
+  // request may still be seen high for two edges.
   reset_sync u_port_reset_core_sync (
     .clock(clk),
     .reset_in_n(reg_rst_n),
@@ -78,10 +78,12 @@
   assign access_address = request_address;
   assign access_wdata = request_wdata;
 
-  // Core reset leaves the acknowledge alone, so an access already performed
-  // is still acknowledged
+  // Only the falling request clears the acknowledge and read data. The port
+  // reset reaches the core up to three reg_clk cycles ahead of the port's
+  // reg_clk registers, which still take both in that time. Core reset
+  // leaves them alone too, so an access already performed is acknowledged.
   always_ff @(posedge clk) begin
-    if (!port_reset_core_n || !request_sync) begin
+    if (!request_sync) begin
       acknowledge <= 1'b0;
       read_data <= '0;
     end else if (access_done) begin
