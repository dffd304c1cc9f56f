diff -ruN a/rtl/top/predecoder_regs.sv b/rtl/top/predecoder_regs.sv
--- a/rtl/top/predecoder_regs.sv
+++ b/rtl/top/predecoder_regs.sv
@@ -3,7 +3,7 @@
 // third, and the port acknowledges on the fourth. A core reset or a port
 // reset on the second or third edge drops the acknowledge, and the port then
 // performs the access again once the reset has ended. The block also counts
-// the overflowed event words of each band.
+// the overflowed event words of each band, and names the mask set.
 
 module predecoder_regs
   import predecoder_pkg::*;
@@ -48,6 +48,9 @@
   localparam logic [2:0] ADDRESS_BIST_FAIL = 3'd2;
   localparam logic [2:0] ADDRESS_GAP = 3'd3;
   localparam logic [2:0] ADDRESS_BAND_STATUS = 3'd4;
+  localparam logic [2:0] ADDRESS_REVISION = 3'd5;
+  localparam logic [7:0] BASE_REVISION = 8'd1;
+  localparam logic [7:0] METAL_REVISION = 8'd0;
   localparam int COUNT_WIDTH = 16;
 
   logic        access_reset_n;
@@ -142,10 +145,11 @@
     assign clear_bist_drop[b] = top_write && address[2:0] == ADDRESS_BAND_STATUS && wdata[4*b+3];
   end
 
-  // Overflow counts. A clear on the edge of an increment leaves 1, so that
-  // no word is lost or counted twice across a clear.
+  // Overflow counts. Only a write of bit 0 = 1 clears, as for the other
+  // action registers, and a clear on the edge of an increment leaves 1, so
+  // that no word is lost or counted twice across a clear.
   for (genvar b = 0; b < BANDS; b++) begin : g_count
-    assign count_clear[b] = decoded && write && count_hit && address[2:0] == 3'(b);
+    assign count_clear[b] = decoded && write && count_hit && address[2:0] == 3'(b) && wdata[0];
 
     always_ff @(posedge clk) begin
       if (!reset_n) begin
@@ -166,6 +170,7 @@
       ADDRESS_BIST_FAIL: top_rdata = 32'(bist_fail);
       ADDRESS_GAP: top_rdata = {24'd0, gap};
       ADDRESS_BAND_STATUS: top_rdata = band_status;
+      ADDRESS_REVISION: top_rdata = {16'd0, BASE_REVISION, METAL_REVISION};
       default: top_rdata = '0;
     endcase
   end
