diff --git a/rtl/vfu.sv b/rtl/vfu.sv
index 9545220..9658e36 100644
--- a/rtl/vfu.sv
+++ b/rtl/vfu.sv
@@ -165,6 +165,7 @@ module vfu
 
   vfu_sram_256x128 u_coef_ram (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (coef_chip_enable),
     .write_enable (coef_write_enable),
     .address      (coef_address),
@@ -211,6 +212,7 @@ module vfu
 
   vfu_sram_256x128 u_in_ram_0 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (in_chip_enable[0]),
     .write_enable (in_write_enable[0]),
     .address      (in_address[0]),
@@ -220,6 +222,7 @@ module vfu
 
   vfu_sram_256x128 u_in_ram_1 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (in_chip_enable[1]),
     .write_enable (in_write_enable[1]),
     .address      (in_address[1]),
@@ -673,6 +676,7 @@ module vfu
 
   vfu_sram_256x128 u_out_ram_0 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (out_chip_enable[0]),
     .write_enable (out_write_enable[0]),
     .address      (out_address[0]),
@@ -682,6 +686,7 @@ module vfu
 
   vfu_sram_256x128 u_out_ram_1 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (out_chip_enable[1]),
     .write_enable (out_write_enable[1]),
     .address      (out_address[1]),
diff --git a/rtl/vfu_sram_256x128.sv b/rtl/vfu_sram_256x128.sv
index 606e8a0..db0d3a9 100644
--- a/rtl/vfu_sram_256x128.sv
+++ b/rtl/vfu_sram_256x128.sv
@@ -1,5 +1,6 @@
 module vfu_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         chip_enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -7,13 +8,24 @@ module vfu_sram_256x128 (
   output logic [127:0] read_data
 );
 
+  logic macro_clock;
+
+  // the macro's clock pin draws its energy on every edge, enabled or not, so its clock runs only in cycles with an
+  // access; read data is used only in the cycle after a read, and the held word of an idle cycle is never read
+  vfu_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (scan_en),
+    .gated_clock (macro_clock)
+  );
+
   // read data is valid in the cycle after the address
   fakeram_256x128 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write_enable),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (chip_enable)
   );
 
