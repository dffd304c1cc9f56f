--- a/rtl/top/predecoder.sv
+++ b/rtl/top/predecoder.sv
@@ -52,7 +52,7 @@
   logic [CONFIG_DATA_WIDTH-1:0]           config_wdata;
   logic [BANDS-1:0][CONFIG_DATA_WIDTH-1:0] config_rdata;
 
-  logic [7:0]                             gap_limit;
+  logic [7:0]                             gap_limit_next;
   logic [4*BANDS-1:0]                     band_status;
   logic [BANDS-1:0]                       clear_align_error;
   logic [BANDS-1:0]                       clear_bist_drop;
@@ -120,7 +120,7 @@
     .config_address(config_address),
     .config_wdata(config_wdata),
     .config_rdata(config_rdata),
-    .gap_limit(gap_limit),
+    .gap_limit_next(gap_limit_next),
     .band_status(band_status),
     .clear_align_error(clear_align_error),
     .clear_bist_drop(clear_bist_drop),
@@ -174,7 +174,7 @@
       .tile_reset_n(tile_reset_n),
       .syndrome_valid(syndrome_valid[b]),
       .syndrome_data(syndrome_data[128*b +: ROW_WIDTH]),
-      .gap_limit(gap_limit),
+      .gap_limit_next(gap_limit_next),
       .clear_align_error(clear_align_error[b]),
       .clear_bist_drop(clear_bist_drop[b]),
       .status(band_status[4*b +: 4]),
--- a/rtl/top/predecoder_band.sv
+++ b/rtl/top/predecoder_band.sv
@@ -16,7 +16,7 @@
   input  logic [ROW_WIDTH-1:0]   syndrome_data,
 
   // Register block
-  input  logic [7:0]             gap_limit,
+  input  logic [7:0]             gap_limit_next,
   input  logic                   clear_align_error,
   input  logic                   clear_bist_drop,
   output logic [3:0]             status,
@@ -59,6 +59,10 @@
 
   logic                   band_reset_n;
   logic [7:0]             idle_count;
+  logic [7:0]             idle_step;
+  logic                   idle_clear;
+  logic                   idle_over;
+  logic                   idle_at_limit;
   logic                   aligned;
   logic [5:0]             row_count;
   logic                   parity;
@@ -66,10 +70,13 @@
   logic                   history;
   logic                   align_error;
   logic                   bist_drop;
+  logic                   gap_row;
+  logic                   gap_idle;
   logic                   gap_reached;
   logic                   take;
   logic                   expect_first;
   logic [5:0]             row_number;
+  logic [5:0]             row_after;
   logic                   first_row;
   logic                   last_row;
   logic                   cut;
@@ -108,21 +115,43 @@
   // Alignment
   // The gap is decided on a row edge too, for a band whose count already
   // stands at or above a GAP that the host has just lowered. An idle edge
-  // counts itself, so gap_limit is G - 1, and a row needs G idle edges
+  // counts itself, so the limit is G - 1, and a row needs G idle edges
   // before it. The row is then row 0, after a cut of the round in progress.
-  assign gap_reached = idle_count > gap_limit || (!syndrome_valid && idle_count == gap_limit);
-  assign take = syndrome_valid && (aligned || gap_reached) && !bist_busy;
+  // The count's comparisons with the limit are registered: each edge
+  // compares the count and the limit that it registers, so idle_over and
+  // idle_at_limit equal idle_count > limit and idle_count == limit between
+  // edges. The gap is found from them for a row edge (gap_row) and for an
+  // idle edge (gap_idle), and syndrome_valid picks one, so that the input
+  // meets no comparator on its way to the band's registers.
+  assign gap_row = idle_over;
+  assign gap_idle = idle_over || idle_at_limit;
+  assign gap_reached = syndrome_valid ? gap_row : gap_idle;
+  assign take = syndrome_valid && (aligned || gap_row) && !bist_busy;
   assign expect_first = row_count == 6'd0;
   assign row_number = gap_reached ? 6'd0 : row_count;
-  assign first_row = row_number == 6'd0;
-  assign last_row = row_number == 6'd63;
+  assign row_after = gap_row ? 6'd1 : row_count + 6'd1;
+  assign first_row = gap_reached || expect_first;
+  assign last_row = !gap_reached && row_count == 6'd63;
   assign cut = gap_reached && aligned && !expect_first && !bist_busy;
 
+  assign idle_clear = !band_reset_n || bist_busy || syndrome_valid;
+  assign idle_step = idle_count == 8'hff ? idle_count : idle_count + 8'd1;
+
   always_ff @(posedge clk) begin
-    if (!band_reset_n || bist_busy || syndrome_valid) begin
+    if (idle_clear) begin
       idle_count <= '0;
-    end else if (idle_count != 8'hff) begin
-      idle_count <= idle_count + 8'd1;
+    end else begin
+      idle_count <= idle_step;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (idle_clear) begin
+      idle_over <= 1'b0;
+      idle_at_limit <= gap_limit_next == 8'd0;
+    end else begin
+      idle_over <= idle_step > gap_limit_next;
+      idle_at_limit <= idle_step == gap_limit_next;
     end
   end
 
@@ -139,7 +168,7 @@
     if (!band_reset_n || bist_busy) begin
       row_count <= '0;
     end else if (take) begin
-      row_count <= row_number + 6'd1;
+      row_count <= row_after;
     end else if (cut) begin
       row_count <= '0;
     end
--- a/rtl/top/predecoder_regs.sv
+++ b/rtl/top/predecoder_regs.sv
@@ -29,7 +29,7 @@
   input  logic [BANDS-1:0][CONFIG_DATA_WIDTH-1:0] config_rdata,
 
   // Bands
-  output logic [7:0]                          gap_limit,
+  output logic [7:0]                          gap_limit_next,
   input  logic [4*BANDS-1:0]                  band_status,
   output logic [BANDS-1:0]                    clear_align_error,
   output logic [BANDS-1:0]                    clear_bist_drop,
@@ -49,7 +49,7 @@
   localparam logic [2:0] ADDRESS_GAP = 3'd3;
   localparam logic [2:0] ADDRESS_BAND_STATUS = 3'd4;
   localparam logic [2:0] ADDRESS_REVISION = 3'd5;
-  localparam logic [7:0] BASE_REVISION = 8'd1;
+  localparam logic [7:0] BASE_REVISION = 8'd2;
   localparam logic [7:0] METAL_REVISION = 8'd0;
   localparam int COUNT_WIDTH = 16;
 
@@ -131,12 +131,15 @@
     end
   end
 
-  // A GAP of 0 acts as 1
-  always_ff @(posedge clk) begin
+  // A GAP of 0 acts as 1. The limit is G - 1 of the GAP that stands before
+  // an edge, and 254 in reset. The bands register their comparisons of the
+  // idle count with it on that edge, so a new GAP is used from the second
+  // edge after its write.
+  always_comb begin
     if (!reset_n) begin
-      gap_limit <= 8'd254;
+      gap_limit_next = 8'd254;
     end else begin
-      gap_limit <= gap == 8'd0 ? 8'd0 : gap - 8'd1;
+      gap_limit_next = gap == 8'd0 ? 8'd0 : gap - 8'd1;
     end
   end
 
