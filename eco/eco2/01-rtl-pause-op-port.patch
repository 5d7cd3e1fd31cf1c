Metal revision 1 of the top (release 1.4): the op port closes while the core sees CTRL.pause, and PARAM bits 7:4
read the metal revision. The op_ready register's next state gains ~pause beside the op buffer's enable, where pause
is the output of the synchroniser that already holds issue, so op_ready still comes straight from its flip-flop and
is low from the first edge after the core sees pause. Changes rtl/vfu_op_buffer.sv, rtl/vfu.sv (pause declared
ahead of the op buffer and connected to it), rtl/vfu_top_pkg.sv (METAL_REVISION) and rtl/vfu_ring_node.sv.

--- a/rtl/vfu.sv
+++ b/rtl/vfu.sv
@@ -54,6 +54,7 @@
   assign spine_reset_n[0] = core_rst_n;
 
   // op port
+  logic                          pause;
   logic                          head_valid;
   logic [OP_WIDTH-1:0]           head_op;
   logic                          pop;
@@ -66,6 +67,7 @@
     .rst_n      (core_rst_n),
     .scan_en    (scan_en),
     .enable     (accept_enable),
+    .pause      (pause),
     .op_valid   (op_valid),
     .op_data    (op_data),
     .op_ready   (op_ready),
@@ -75,7 +77,6 @@
   );
 
   // issue
-  logic                          pause;
   logic                          loadc_active;
   logic [TILES-1:0][FILL_BITS-1:0] filled;
   logic                          beat_taken;
--- a/rtl/vfu_op_buffer.sv
+++ b/rtl/vfu_op_buffer.sv
@@ -5,6 +5,7 @@
   input  logic                 rst_n,
   input  logic                 scan_en,
   input  logic                 enable,
+  input  logic                 pause,
 
   input  logic                 op_valid,
   input  logic [OP_WIDTH-1:0]  op_data,
@@ -42,7 +43,7 @@
       read_pointer <= read_pointer ^ taken;
       count <= count_next;
       head_valid <= count_next != '0;
-      op_ready <= enable & (count_next != 2'd2);
+      op_ready <= enable & ~pause & (count_next != 2'd2);
     end
   end
 
--- a/rtl/vfu_ring_node.sv
+++ b/rtl/vfu_ring_node.sv
@@ -58,7 +58,7 @@
   always_comb begin
     case (address)
       RING_ADDRESS_ID:         read_value = RING_IDENTITY;
-      RING_ADDRESS_PARAM:      read_value = 8'(VFU_ENTRIES);
+      RING_ADDRESS_PARAM:      read_value = {METAL_REVISION, 4'(VFU_ENTRIES)};
       RING_ADDRESS_CTRL:       read_value = {6'b0, snap, pause};
       RING_ADDRESS_STATUS:     read_value = {6'b0, active_synced, paused_synced};
       RING_ADDRESS_OPS_LOW:    read_value = ops[7:0];
--- a/rtl/vfu_top_pkg.sv
+++ b/rtl/vfu_top_pkg.sv
@@ -43,6 +43,7 @@
 
   // ring registers
   localparam logic [7:0] RING_IDENTITY = 8'h57;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
   localparam logic [7:0] RING_ADDRESS_ID = 8'h00;
   localparam logic [7:0] RING_ADDRESS_PARAM = 8'h01;
   localparam logic [7:0] RING_ADDRESS_CTRL = 8'h02;
