--- a/rtl/vfu_snapshot.sv
+++ b/rtl/vfu_snapshot.sv
@@ -62,33 +62,28 @@
     end
   end
 
-  // holding register, stable from the acknowledge toggle until the next request
+  // holding register, loaded only in the cycle in which the acknowledge toggles and then stable until the next
+  // request. The acknowledge follows the synchronised request in a core reset too, so a reset neither rewrites the
+  // register nor toggles the acknowledge while the ring may be copying it; a request seen in reset copies the
+  // counters as the reset leaves them
   logic copy;
   logic snapshot_clock;
 
   assign copy = request_synced != snap_acknowledge;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      snap_acknowledge <= 1'b0;
-    end else begin
-      snap_acknowledge <= request_synced;
-    end
+    snap_acknowledge <= request_synced;
   end
 
   vfu_clock_gate u_snapshot_gate (
     .clk         (clk),
-    .enable      (copy | ~rst_n),
+    .enable      (copy),
     .test_enable (scan_en),
     .gated_clock (snapshot_clock)
   );
 
   always_ff @(posedge snapshot_clock) begin
-    if (!rst_n) begin
-      snapshot <= '0;
-    end else begin
-      snapshot <= {errors, beats, ops};
-    end
+    snapshot <= {errors, beats, ops};
   end
 
 endmodule
