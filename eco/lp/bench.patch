diff -ru ua/tests/unit/input_tb.sv ub/tests/unit/input_tb.sv
--- ua/tests/unit/input_tb.sv	2026-12-24 15:11:31.223097860 +0000
+++ ub/tests/unit/input_tb.sv	2026-12-24 15:11:36.975713429 +0000
@@ -116,6 +116,7 @@
     .LANES (LANES)
   ) u_line_buffer (
     .clk             (clk),
+    .scan_en         (1'b0),
     .rst             (rst),
     .wr_valid        (wr_valid),
     .wr_ready        (wr_ready),
diff -ru ua/tests/unit/map_tb.sv ub/tests/unit/map_tb.sv
--- ua/tests/unit/map_tb.sv	2026-12-24 15:11:31.216188589 +0000
+++ ub/tests/unit/map_tb.sv	2026-12-24 15:11:36.976079706 +0000
@@ -152,6 +152,7 @@
 
   tile_map u_tile_map (
     .clk           (core_clk),
+    .scan_en       (1'b0),
     .rst           (core_rst),
     .npu_rst       (npu_rst_core),
     .rows_cfg      (rows_cfg),
diff -ru ua/tests/unit/seam_tb.sv ub/tests/unit/seam_tb.sv
--- ua/tests/unit/seam_tb.sv	2026-12-24 15:11:31.216372274 +0000
+++ ub/tests/unit/seam_tb.sv	2026-12-24 15:11:36.976308636 +0000
@@ -66,6 +66,7 @@
     .LANES (LANES)
   ) dut (
     .clk          (clk),
+    .scan_en      (1'b0),
     .rst          (rst),
     .stripe_start (stripe_start),
     .sp_rows      (sp_rows),
