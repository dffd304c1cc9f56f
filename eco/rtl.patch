diff -ruN a/rtl/top/predecoder.sv b/rtl/top/predecoder.sv
--- a/rtl/top/predecoder.sv
+++ b/rtl/top/predecoder.sv
@@ -56,6 +56,7 @@
   logic [4*BANDS-1:0]                     band_status;
   logic [BANDS-1:0]                       clear_align_error;
   logic [BANDS-1:0]                       clear_bist_drop;
+  logic [BANDS-1:0]                       overflow_word;
 
   logic                                   bist_start;
   logic                                   bist_busy;
@@ -123,6 +124,7 @@
     .band_status(band_status),
     .clear_align_error(clear_align_error),
     .clear_bist_drop(clear_bist_drop),
+    .overflow_word(overflow_word),
     .bist_start(bist_start),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
@@ -130,6 +132,9 @@
     .bist_fail(bist_fail)
   );
 
+  // Overflowed words as the event port sends them
+  assign overflow_word = event_valid & event_overflow;
+
   // BIST
   predecoder_bist u_bist (
     .clk(clk),
diff -ruN a/rtl/top/predecoder_regs.sv b/rtl/top/predecoder_regs.sv
--- a/rtl/top/predecoder_regs.sv
+++ b/rtl/top/predecoder_regs.sv
@@ -2,7 +2,8 @@
 // decoded into a strobe for a tile or the top registers, and performed on the
 // third, and the port acknowledges on the fourth. A core reset or a port
 // reset on the second or third edge drops the acknowledge, and the port then
-// performs the access again once the reset has ended.
+// performs the access again once the reset has ended. The block also counts
+// the overflowed event words of each band.
 
 module predecoder_regs
   import predecoder_pkg::*;
@@ -32,6 +33,7 @@
   input  logic [4*BANDS-1:0]                  band_status,
   output logic [BANDS-1:0]                    clear_align_error,
   output logic [BANDS-1:0]                    clear_bist_drop,
+  input  logic [BANDS-1:0]                    overflow_word,
 
   // BIST
   output logic                                bist_start,
@@ -46,6 +48,7 @@
   localparam logic [2:0] ADDRESS_BIST_FAIL = 3'd2;
   localparam logic [2:0] ADDRESS_GAP = 3'd3;
   localparam logic [2:0] ADDRESS_BAND_STATUS = 3'd4;
+  localparam int COUNT_WIDTH = 16;
 
   logic        access_reset_n;
   logic        latched;
@@ -55,11 +58,14 @@
   logic [11:0] address;
   logic [31:0] wdata;
   logic        top_hit;
+  logic        count_hit;
   logic        band_hit;
   logic [2:0]  band;
   logic        top_write;
   logic [7:0]  gap;
   logic [31:0] top_rdata;
+  logic [BANDS-1:0]                  count_clear;
+  logic [BANDS-1:0][COUNT_WIDTH-1:0] overflow_count;
 
   // Access pipeline
   assign access_reset_n = reset_n && port_reset_n;
@@ -91,6 +97,7 @@
 
   // Decode
   assign top_hit = address[11:3] == 9'd0;
+  assign count_hit = address[11:3] == 9'd1;
   assign band_hit = address[11:7] == 5'b00010;
   assign band = address[6:4];
 
@@ -135,6 +142,22 @@
     assign clear_bist_drop[b] = top_write && address[2:0] == ADDRESS_BAND_STATUS && wdata[4*b+3];
   end
 
+  // Overflow counts. A clear on the edge of an increment leaves 1, so that
+  // no word is lost or counted twice across a clear.
+  for (genvar b = 0; b < BANDS; b++) begin : g_count
+    assign count_clear[b] = decoded && write && count_hit && address[2:0] == 3'(b);
+
+    always_ff @(posedge clk) begin
+      if (!reset_n) begin
+        overflow_count[b] <= '0;
+      end else if (count_clear[b]) begin
+        overflow_count[b] <= COUNT_WIDTH'(overflow_word[b]);
+      end else if (overflow_word[b] && overflow_count[b] != '1) begin
+        overflow_count[b] <= overflow_count[b] + 1'b1;
+      end
+    end
+  end
+
   // Read data
   always_comb begin
     case (address[2:0])
@@ -154,6 +177,8 @@
       access_rdata = config_rdata[band];
     end else if (top_hit) begin
       access_rdata = top_rdata;
+    end else if (count_hit) begin
+      access_rdata = 32'(overflow_count[address[2:0]]);
     end else begin
       access_rdata = '0;
     end
