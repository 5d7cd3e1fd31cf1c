--- a/rtl/vfu_top_pkg.sv
+++ b/rtl/vfu_top_pkg.sv
@@ -16,8 +16,10 @@
   localparam int POSITION_BITS = 6;
   localparam int WRITE_BUFFER_ENTRIES = 4;
 
-  // fill counts relative to the window, signed, so a tile may fall up to 8 swaps behind
+  // fill counts relative to the window, signed. Issue holds a SWAP while a tile's count, less a SWAP still on its way
+  // to the counts, is below -LAG_LIMIT, so no count falls below -(LAG_LIMIT + 32)
   localparam int FILL_BITS = 9;
+  localparam int LAG_LIMIT = 192;
 
   // sram words
   localparam int RAM_ADDRESS_BITS = 8;
--- a/rtl/vfu_sample_store.sv
+++ b/rtl/vfu_sample_store.sv
@@ -15,6 +15,7 @@
 
   input  logic                                      swap_issued,
   output logic [TILES-1:0][FILL_BITS-1:0]           filled,
+  output logic                                      lagging,
 
   input  logic                                      read_valid,
   input  logic [TAG_BITS-1:0]                       read_tile,
@@ -31,6 +32,8 @@
   localparam int SLOTS = WRITE_BUFFER_ENTRIES;
   localparam logic [FILL_BITS-1:0] FULL = FILL_BITS'(STORE_VECTORS);
   localparam logic [FILL_BITS-1:0] ALMOST_FULL = FILL_BITS'(STORE_VECTORS - 1);
+  localparam logic signed [FILL_BITS-1:0] LAG_FLOOR = FILL_BITS'(-LAG_LIMIT);
+  localparam logic signed [FILL_BITS-1:0] LAG_FLOOR_SWAPPED = FILL_BITS'(HALF_VECTORS - LAG_LIMIT);
 
   // fill count after new vectors and a swap; a count below zero means a tile whose vectors the
   // window has passed
@@ -183,8 +186,14 @@
   end
 
   // per-tile counts: pending counts vectors taken by the port, filled those written to the sram,
-  // both relative to the window start; swap_issued comes the cycle after the issue
+  // both relative to the window start; swap_issued comes the cycle after the issue. For issue's hold of
+  // the next SWAP, behind marks a count below LAG_FLOOR, and behind_swapped one that the swap in
+  // flight will take below it
   logic [FILL_BITS-1:0]       pending [TILES];
+  logic [TILES-1:0]           behind;
+  logic [TILES-1:0]           behind_swapped;
+
+  assign lagging = swap_issued ? |behind_swapped : |behind;
 
   for (genvar t = 0; t < TILES; t++) begin : g_tile
     localparam logic [TAG_BITS-1:0] THIS_TILE = TAG_BITS'(t);
@@ -193,6 +202,7 @@
     logic                   written;
     logic [FILL_BITS-1:0]   pending_kept;
     logic [FILL_BITS-1:0]   pending_taken;
+    logic [FILL_BITS-1:0]   filled_next;
 
     assign taken = accept & (tile == THIS_TILE);
     assign pending_kept = fill_step(pending[t], 1'b0, swap_issued);
@@ -204,6 +214,7 @@
     end
 
     assign written = |(drained & of_tile);
+    assign filled_next = fill_step(filled[t], written, swap_issued);
 
     always_ff @(posedge clk) begin
       if (rst_n) begin
@@ -217,11 +228,15 @@
         position[t] <= '0;
         pending[t] <= '0;
         filled[t] <= '0;
+        behind[t] <= 1'b0;
+        behind_swapped[t] <= 1'b0;
         full[t] <= 1'b0;
       end else begin
         position[t] <= position[t] + POSITION_BITS'(taken);
         pending[t] <= taken ? pending_taken : pending_kept;
-        filled[t] <= fill_step(filled[t], written, swap_issued);
+        filled[t] <= filled_next;
+        behind[t] <= $signed(filled_next) < LAG_FLOOR;
+        behind_swapped[t] <= $signed(filled_next) < LAG_FLOOR_SWAPPED;
         full[t] <= ~swap_issued & ((pending[t] == FULL) | ((pending[t] == ALMOST_FULL) & taken));
       end
     end
--- a/rtl/vfu_issue.sv
+++ b/rtl/vfu_issue.sv
@@ -14,6 +14,7 @@
 
   input  logic                                 loadc_active,
   input  logic [TILES-1:0][FILL_BITS-1:0]      filled,
+  input  logic                                 lagging,
   input  logic                                 beat_taken,
 
   output logic                                 tile_issue,
@@ -286,7 +287,7 @@
   assign hold_load_slot = has_loads & load_slot_busy;
   assign hold_sample = has_loads & |tile_missing;
   assign hold_coefficients = loadc_active | loadc_issued | (is_loadc & tile_busy);
-  assign hold_swap = is_swap & half_busy[window_half_now];
+  assign hold_swap = is_swap & (half_busy[window_half_now] | lagging);
 
   assign hold = pause
               | hold_entries
--- a/rtl/vfu.sv
+++ b/rtl/vfu.sv
@@ -79,6 +79,7 @@
   // issue
   logic                          loadc_active;
   logic [TILES-1:0][FILL_BITS-1:0] filled;
+  logic                          lagging;
   logic                          beat_taken;
   logic                          tile_issue;
   logic                          fir_issue;
@@ -98,6 +99,7 @@
     .pop          (pop),
     .loadc_active (loadc_active),
     .filled       (filled),
+    .lagging      (lagging),
     .beat_taken   (beat_taken),
     .tile_issue   (tile_issue),
     .fir_issue    (fir_issue),
@@ -199,6 +201,7 @@
     .tag_error        (tag_error),
     .swap_issued      (swap_issued),
     .filled           (filled),
+    .lagging          (lagging),
     .read_valid       (feed_read_valid),
     .read_tile        (feed_read_tile),
     .read_position    (feed_read_position),
