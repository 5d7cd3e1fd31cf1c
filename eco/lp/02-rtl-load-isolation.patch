diff --git a/rtl/vfu_register_file.sv b/rtl/vfu_register_file.sv
index cab0e58..0620e63 100644
--- a/rtl/vfu_register_file.sv
+++ b/rtl/vfu_register_file.sv
@@ -22,6 +22,11 @@ module vfu_register_file
 );
 
   logic [ENTRIES-1:0][VECTOR_WIDTH-1:0] stored;
+  logic [VECTOR_WIDTH-1:0]              load_word;
+
+  // the spine moves load_data in cycles without a load for this tile, and each move reached every entry's write
+  // multiplexer and flip-flops; the word is held at 0 outside a load, and only a load writes it
+  assign load_word = load_data & {VECTOR_WIDTH{load_valid}};
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
     logic                    load_hit;
@@ -33,7 +38,7 @@ module vfu_register_file
     // write-back wins over a load to the same entry
     assign load_hit = load_valid & (load_entry == ENTRY_WIDTH'(e));
     assign write_enable = load_hit | writeback_select[e];
-    assign write_data = writeback_select[e] ? writeback_data : load_data;
+    assign write_data = writeback_select[e] ? writeback_data : load_word;
 
     vfu_clock_gate u_gate (
       .clk         (clk),
