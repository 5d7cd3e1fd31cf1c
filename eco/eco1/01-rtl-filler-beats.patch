Filler beats on the sample port (release 1.2): a beat tagged 15 pops at the head of the port like an illegal
tag, but is not counted in ERRORS. Changes rtl/vfu_top_pkg.sv (FILLER_TAG) and rtl/vfu_sample_store.sv.

--- a/rtl/vfu_top_pkg.sv
+++ b/rtl/vfu_top_pkg.sv
@@ -5,6 +5,9 @@
   // sample-port tag of a coefficient word
   localparam logic [3:0] COEF_TAG = 4'd8;
 
+  // sample-port tag of a filler beat, which pads a burst and is dropped uncounted
+  localparam logic [3:0] FILLER_TAG = 4'd15;
+
   // internal core reset after the synchroniser releases
   localparam int RESET_HOLD_CYCLES = 12;
 
--- a/rtl/vfu_sample_store.sv
+++ b/rtl/vfu_sample_store.sv
@@ -44,6 +44,7 @@
 
   // sample port head
   logic                       is_sample;
+  logic                       is_filler;
   logic                       is_illegal;
   logic [TAG_BITS-1:0]        tile;
   logic [TILES-1:0]           full;
@@ -51,10 +52,11 @@
   logic                       accept;
 
   assign is_sample = ~head_tag[3];
-  assign is_illegal = head_tag > COEF_TAG;
+  assign is_filler = head_tag == FILLER_TAG;
+  assign is_illegal = (head_tag > COEF_TAG) & ~is_filler;
   assign tile = head_tag[TAG_BITS-1:0];
   assign accept = head_valid & is_sample & ~full[tile] & ~&slot_valid;
-  assign head_pop = accept | coef_take | (head_valid & is_illegal);
+  assign head_pop = accept | coef_take | (head_valid & (is_illegal | is_filler));
   assign tag_error = head_valid & is_illegal;
 
   // write buffer: a vector takes the lowest free slot
