--- a/rtl/vfu_output_buffer.sv
+++ b/rtl/vfu_output_buffer.sv
@@ -54,6 +54,8 @@
   logic                            from_held;
   logic                            from_flight;
   logic                            hold_flight;
+  logic                            held_free;
+  logic                            catch_beat;
 
   assign write_ram = write_pointer[0];
   assign read_ram = read_pointer[0];
@@ -63,7 +65,13 @@
   assign stored = write_pointer != read_pointer;
   assign empty = ~stored & ~in_flight & ~held_valid;
   assign bypass = beat_valid & empty & push_ready;
-  assign store = beat_valid & ~bypass;
+
+  // a beat that cannot bypass waits in the held register when no older beat is stored and the register is free at
+  // the next edge. Through an sram it would reach the port two cycles later, which the port's two entries do not
+  // cover while only one or two beats wait.
+  assign held_free = (~held_valid | from_held) & ~hold_flight;
+  assign catch_beat = beat_valid & ~bypass & ~stored & held_free;
+  assign store = beat_valid & ~bypass & ~catch_beat;
 
   // a read is launched only when the held register and the port's two entries have room for it
   // even if the port gives nothing away: at most two of the in-flight read, the held register and
@@ -126,9 +134,9 @@
       beat_taken <= 1'b0;
     end else begin
       write_pointer <= write_pointer + (RESULT_POINTER_BITS + 1)'(beat_valid);
-      read_pointer <= read_pointer + (RESULT_POINTER_BITS + 1)'(launch | bypass);
+      read_pointer <= read_pointer + (RESULT_POINTER_BITS + 1)'(launch | bypass | catch_beat);
       in_flight <= launch;
-      held_valid <= hold_flight | (held_valid & ~from_held);
+      held_valid <= hold_flight | catch_beat | (held_valid & ~from_held);
       pending_valid <= hold_beat;
       beat_taken <= port_taken;
     end
@@ -156,19 +164,19 @@
     pending_data <= beat_data;
   end
 
-  // read data that has to wait for the port
+  // read data or a collector beat that has to wait for the port
   logic held_clock;
 
   vfu_clock_gate u_held_gate (
     .clk         (clk),
-    .enable      (hold_flight),
+    .enable      (hold_flight | catch_beat),
     .test_enable (scan_en),
     .gated_clock (held_clock)
   );
 
   always_ff @(posedge held_clock) begin
-    held_tag <= flight_tag;
-    held_data <= flight_data;
+    held_tag <= catch_beat ? beat_tag : flight_tag;
+    held_data <= catch_beat ? beat_data : flight_data;
   end
 
   // the checks start once the core reset has acted, because a random start can hold any state
