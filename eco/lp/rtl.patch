diff -ru a/rtl/coef_store.sv b/rtl/coef_store.sv
--- a/rtl/coef_store.sv	2026-12-24 15:11:31.197628513 +0000
+++ b/rtl/coef_store.sv	2026-12-24 15:11:31.412786068 +0000
@@ -4,6 +4,7 @@
 module coef_store (
   input  logic         clk,
   input  logic         gated_clk,
+  input  logic         scan_en,
   input  logic         rst,
   input  logic         pipe_read,
   input  logic [7:0]   pipe_address,
@@ -50,6 +51,7 @@
   for (genvar h = 0; h < 2; h++) begin : g_half
     sram_256x128 u_ram (
       .clk    (clk),
+      .scan_en (scan_en),
       .enable (enable_q),
       .write  (write_q),
       .addr   (address_q),
diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv	2026-12-24 15:11:31.197841673 +0000
+++ b/rtl/lane.sv	2026-12-24 15:11:31.412979992 +0000
@@ -302,6 +302,7 @@
   coef_store u_coef_store (
     .clk          (clk),
     .gated_clk    (gated_clk),
+    .scan_en      (scan_en),
     .rst          (rst),
     .pipe_read    (coef_lookup),
     .pipe_address (coef_address),
diff -ru a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv	2026-12-24 15:11:31.198513473 +0000
+++ b/rtl/line_buffer.sv	2026-12-24 15:11:31.411373639 +0000
@@ -7,6 +7,7 @@
   parameter int LANES = 2
 ) (
   input  logic                  clk,
+  input  logic                  scan_en,
   input  logic                  rst,
   input  logic                  wr_valid,
   output logic                  wr_ready,
@@ -230,6 +231,7 @@
   for (genvar i = 0; i < LUMA_MACROS; i++) begin : g_luma
     sram_256x64 u_ram (
       .clk    (clk),
+      .scan_en (scan_en),
       .enable (ram_enable[i]),
       .write  (ram_write[i]),
       .addr   (ram_addr[i]),
@@ -243,6 +245,7 @@
   for (genvar i = 0; i < CHROMA_MACROS; i++) begin : g_chroma
     sram_256x64 u_ram (
       .clk    (clk),
+      .scan_en (scan_en),
       .enable (ram_enable[LUMA_MACROS+i]),
       .write  (ram_write[LUMA_MACROS+i]),
       .addr   (ram_addr[LUMA_MACROS+i]),
diff -ru a/rtl/seam_blender.sv b/rtl/seam_blender.sv
--- a/rtl/seam_blender.sv	2026-12-24 15:11:31.198808406 +0000
+++ b/rtl/seam_blender.sv	2026-12-24 15:11:31.411812813 +0000
@@ -7,6 +7,7 @@
   parameter int LANES = 2
 ) (
   input  logic                  clk,
+  input  logic                  scan_en,
   input  logic                  rst,
   input  logic                  stripe_start,
   input  logic [10:0]           sp_rows,
@@ -807,6 +808,7 @@
   for (genvar m = 0; m < 3; m++) begin : g_strip
     sram_256x64 u_ram (
       .clk    (clk),
+      .scan_en (scan_en),
       .enable (strip_enable[m]),
       .write  (strip_write[m]),
       .addr   (strip_addr[m]),
diff -ru a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv	2026-12-24 15:11:31.198935425 +0000
+++ b/rtl/sram_256x128.sv	2026-12-24 15:11:31.410117853 +0000
@@ -1,8 +1,9 @@
 // ============================================================================
-// sram_256x128.sv : single-port 256 x 128 memory wrapper
+// sram_256x128.sv : single-port 256 x 128 memory wrapper with its clock gate
 // ============================================================================
 module sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -10,8 +11,22 @@
   output logic [127:0] rdata
 );
 
+  // The macro's clock passes a gate of its own, opened by the registered
+  // request that drives the macro's enable, so that the macro sees a clock
+  // edge only in a cycle in which it is read or written. In scan shift the
+  // request registers hold chain data, so scan_en closes the gate, and its
+  // test enable stays low: shifting never clocks or writes a memory.
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable & ~scan_en),
+    .test_enable (1'b0),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv	2026-12-24 15:11:31.198983154 +0000
+++ b/rtl/sram_256x64.sv	2026-12-24 15:11:31.409545650 +0000
@@ -1,8 +1,9 @@
 // ============================================================================
-// sram_256x64.sv : single-port 256 x 64 memory wrapper
+// sram_256x64.sv : single-port 256 x 64 memory wrapper with its clock gate
 // ============================================================================
 module sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -10,8 +11,22 @@
   output logic [63:0] rdata
 );
 
+  // The macro's clock passes a gate of its own, opened by the registered
+  // request that drives the macro's enable, so that the macro sees a clock
+  // edge only in a cycle in which it is read or written. In scan shift the
+  // request registers hold chain data, so scan_en closes the gate, and its
+  // test enable stays low: shifting never clocks or writes a memory.
+  logic gated_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable & ~scan_en),
+    .test_enable (1'b0),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/sru_top.sv b/rtl/sru_top.sv
--- a/rtl/sru_top.sv	2026-12-24 15:11:31.206307724 +0000
+++ b/rtl/sru_top.sv	2026-12-24 15:11:31.413261410 +0000
@@ -276,6 +276,7 @@
     .LANES (LANES)
   ) u_line_buffer (
     .clk             (core_clk),
+    .scan_en         (scan_en),
     .rst             (core_rst),
     .wr_valid        (lb_wr_valid),
     .wr_ready        (lb_wr_ready),
@@ -338,6 +339,7 @@
 
   tile_map u_tile_map (
     .clk             (core_clk),
+    .scan_en         (scan_en),
     .rst             (core_rst),
     .npu_rst         (npu_rst_core),
     .rows_cfg        (cfg_rows),
@@ -488,6 +490,7 @@
     .LANES (LANES)
   ) u_seam_blender (
     .clk             (core_clk),
+    .scan_en         (scan_en),
     .rst             (core_rst),
     .stripe_start    (stripe_start),
     .sp_rows         (sp_rows),
diff -ru a/rtl/tile_map.sv b/rtl/tile_map.sv
--- a/rtl/tile_map.sv	2026-12-24 15:11:31.199235427 +0000
+++ b/rtl/tile_map.sv	2026-12-24 15:11:31.412354369 +0000
@@ -3,6 +3,7 @@
 // ============================================================================
 module tile_map (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        rst,
   input  logic        npu_rst,
   input  logic [10:0] rows_cfg,
@@ -380,6 +381,7 @@
   for (genvar i = 0; i < 4; i++) begin : g_bank
     sram_256x64 u_ram (
       .clk    (clk),
+      .scan_en (scan_en),
       .enable (ram_enable[i]),
       .write  (ram_write),
       .addr   (ram_addr),
