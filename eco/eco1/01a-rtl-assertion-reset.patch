Output buffer assertions wait for the core reset (release 1.2): from a random start, an RTL run of the
workload (Verilator, +verilator+rand+reset+2, seed 1) stopped at 0 ns on 'beat tag 6 at stream position 408',
because rst_n of this block is the synchronised core reset, which can start high with random state in the
buffer. A flag set by the first reset now gates the three checks; synthesis drops it, since nothing reads it.
Changes rtl/vfu_output_buffer.sv.

--- a/rtl/vfu_output_buffer.sv
+++ b/rtl/vfu_output_buffer.sv
@@ -171,17 +171,27 @@
     held_data <= flight_data;
   end
 
+  // the checks start once the core reset has acted, because a random start can hold any state
+  // and the reset reaches this block only through its synchroniser
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   // the beats of each op arrive tile 0 first, so the stream position gives the tag
   always_ff @(posedge clk) begin
-    if (rst_n & beat_valid) begin
+    if (reset_seen & rst_n & beat_valid) begin
       assert (beat_tag == write_pointer[TAG_BITS-1:0])
         else $error("output buffer: beat tag %0d at stream position %0d", beat_tag, write_pointer);
     end
-    if (rst_n & hold_flight & held_valid) begin
+    if (reset_seen & rst_n & hold_flight & held_valid) begin
       assert (from_held)
         else $error("output buffer: read data arrived with no room");
     end
-    if (rst_n & pending_valid) begin
+    if (reset_seen & rst_n & pending_valid) begin
       assert (~(launch & (read_ram == pending_ram)) & ~(write_beat & (write_ram == pending_ram)))
         else $error("output buffer: the pending beat found no free sram");
     end
