--- a/rtl/vfu_reset_control.sv
+++ b/rtl/vfu_reset_control.sv
@@ -44,8 +44,10 @@
     end
   end
 
-  // the ports open once the released reset has reached the last spine stage
-  assign accept_enable = core_rst_n & spine_done;
+  // the ports open once the released reset has reached the last spine stage. They close from the edge after the
+  // synchroniser's output falls, one edge before the internal reset, so that no transfer is taken at the edge at
+  // which the registers behind the ports are already in reset
+  assign accept_enable = core_rst_n & spine_done & core_synced_n;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
