diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-24 05:34:46.105095390 +0000
+++ b/rtl/csr.sv	2026-12-24 05:34:53.026504873 +0000
@@ -3,6 +3,7 @@
 // ============================================================================
 module csr (
   input  logic            clk,
+  input  logic            core_clk,
   input  logic            rst,
   input  logic            core_rst,
   input  logic [11:0]     axil_awaddr,
@@ -23,6 +24,7 @@
   output logic            axil_rvalid,
   input  logic            axil_rready,
   output logic            run,
+  output logic [3:0]      plain,
   output logic [10:0]     rows,
   output logic [31:0]     luma_taps0,
   output logic [31:0]     luma_taps1,
@@ -59,7 +61,7 @@
   localparam logic [11:0] ADDR_COUNTER0     = 12'h050;
   localparam logic [11:0] ADDR_COUNTER6     = 12'h068;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5352_5501;
+  localparam logic [31:0] ID_VALUE     = 32'h5352_5502;
   localparam logic [10:0] ROWS_RESET   = 11'd1080;
   localparam logic [31:0] TAPS0_RESET  = 32'hF93C_0DFE;
   localparam logic [31:0] TAPS1_RESET  = 32'hFE0D_3CF9;
@@ -245,6 +247,26 @@
   end
 
   // --------------------------------------------------------------------------
+  // CTRL.PLAIN
+  // --------------------------------------------------------------------------
+  // PLAIN is held in core_clk registers, loaded from the registered response
+  // state of a CTRL write answered OKAY. They change one core_clk edge after
+  // axil_bvalid rises, so a read answered at that edge returns the old value.
+  // The reset is the cfg domain's synchronized reset, taken synchronously.
+  logic plain_load;
+
+  assign plain_load = (write_state == WR_RESPOND) & (axil_bresp == RESP_OKAY)
+                    & (wr_addr == ADDR_CTRL);
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      plain <= 4'd0;
+    end else if (plain_load) begin
+      plain <= wr_data[7:4];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read channel
   // --------------------------------------------------------------------------
   logic        arready_reg;
@@ -275,7 +297,7 @@
     rd_value = '0;
     case (rd_addr)
       ADDR_ID:           rd_value = ID_VALUE;
-      ADDR_CTRL:         rd_value = {31'd0, run};
+      ADDR_CTRL:         rd_value = {24'd0, plain, 3'd0, run};
       ADDR_ROWS:         rd_value = {21'd0, rows};
       ADDR_STATUS:       rd_value = {30'd0, core_idle, core_busy};
       ADDR_LUMA_TAPS0:   rd_value = luma_taps0;
diff -ru a/rtl/sru_top.sv b/rtl/sru_top.sv
--- a/rtl/sru_top.sv	2026-12-24 05:34:46.105889941 +0000
+++ b/rtl/sru_top.sv	2026-12-24 05:35:32.630946377 +0000
@@ -111,6 +111,7 @@
   // --------------------------------------------------------------------------
   logic          cfg_run;
   logic [10:0]   cfg_rows;
+  logic [3:0]    cfg_plain;
   logic [31:0]   cfg_luma_taps0;
   logic [31:0]   cfg_luma_taps1;
   logic [31:0]   cfg_chroma_taps0;
@@ -128,6 +129,7 @@
 
   csr u_csr (
     .clk             (cfg_clk),
+    .core_clk        (core_clk),
     .rst             (cfg_rst),
     .core_rst        (core_rst_cfg),
     .axil_awaddr     (axil_awaddr),
@@ -148,6 +150,7 @@
     .axil_rvalid     (axil_rvalid),
     .axil_rready     (axil_rready),
     .run             (cfg_run),
+    .plain           (cfg_plain),
     .rows            (cfg_rows),
     .luma_taps0      (cfg_luma_taps0),
     .luma_taps1      (cfg_luma_taps1),
@@ -387,6 +390,7 @@
     .stripe_rows     (stripe_rows),
     .luma_taps_cfg   ({cfg_luma_taps1, cfg_luma_taps0}),
     .chroma_taps_cfg ({cfg_chroma_taps1, cfg_chroma_taps0}),
+    .plain_cfg       (cfg_plain),
     .chroma_row_done (chroma_row_done),
     .entry_req       (entry_req),
     .entry_band      (entry_band),
diff -ru a/rtl/tile_scheduler.sv b/rtl/tile_scheduler.sv
--- a/rtl/tile_scheduler.sv	2026-12-24 05:34:46.093164540 +0000
+++ b/rtl/tile_scheduler.sv	2026-12-24 05:43:10.071412159 +0000
@@ -15,6 +15,7 @@
   input  logic [10:0]       stripe_rows,
   input  logic [63:0]       luma_taps_cfg,
   input  logic [63:0]       chroma_taps_cfg,
+  input  logic [3:0]        plain_cfg,
   input  logic              chroma_row_done,
   output logic              entry_req,
   output logic [6:0]        entry_band,
@@ -233,6 +234,23 @@
   // --------------------------------------------------------------------------
   // Dispatch to the lowest ready lane
   // --------------------------------------------------------------------------
+  // A tile of a class whose PLAIN bit the stripe took at its start goes out
+  // as a plain tile, whatever its ROI flag.
+  logic [3:0]       sp_plain;
+  logic [3:0]       head_entry;
+  logic             head_roi;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sp_plain <= 4'd0;
+    end else if (stripe_start) begin
+      sp_plain <= plain_cfg;
+    end
+  end
+
+  assign head_entry = fifo_entry[fifo_head];
+  assign head_roi   = head_entry[0] & ~sp_plain[head_entry[2:1]];
+
   logic [LANES-1:0] pick;
 
   always_comb begin
@@ -265,7 +283,7 @@
       if (dispatch) begin
         tile_band  <= next_band;
         tile_col   <= next_col;
-        tile_roi   <= fifo_entry[fifo_head][0];
+        tile_roi   <= head_roi;
         tile_class <= fifo_entry[fifo_head][2:1];
         if (next_col == LAST_COL) begin
           next_col  <= 5'd0;
