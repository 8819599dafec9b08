diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -36,6 +36,7 @@
   input  logic [255:0]    coef_rdata,
   input  logic            core_busy,
   input  logic            core_idle,
+  input  logic            core_quiet,
   input  logic [16*7-1:0] counters
 );
 
@@ -145,7 +146,7 @@
                     | (wr_strb != 4'hF)
                     | (wr_decode.core_side & core_rst)
                     | ((wr_addr == ADDR_ROWS) & ~rows_ok)
-                    | (wr_coef_op & (run | ~core_idle));
+                    | (wr_coef_op & (run | ~core_quiet));
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/csr_core.sv b/rtl/csr_core.sv
--- a/rtl/csr_core.sv
+++ b/rtl/csr_core.sv
@@ -18,8 +18,10 @@
   input  logic          coef_rvalid,
   input  logic          stripe_busy,
   input  logic          isp_waiting,
+  input  logic          isp_active,
   output logic          busy,
   output logic          idle,
+  output logic          quiet,
   input  logic          ev_row_error,
   input  logic          ev_order_error,
   input  logic          ev_map_miss,
@@ -95,13 +97,18 @@
   // --------------------------------------------------------------------------
   // Status
   // --------------------------------------------------------------------------
+  // quiet admits coefficient accesses. Unlike idle it ignores a packet that
+  // waits at the closed port, and it falls one edge after a start-of-stripe
+  // beat is taken.
   always_ff @(posedge clk) begin
     if (rst) begin
-      busy <= 1'b0;
-      idle <= 1'b0;
+      busy  <= 1'b0;
+      idle  <= 1'b0;
+      quiet <= 1'b0;
     end else begin
-      busy <= stripe_busy;
-      idle <= ~stripe_busy & ~isp_waiting;
+      busy  <= stripe_busy;
+      idle  <= ~stripe_busy & ~isp_waiting;
+      quiet <= ~stripe_busy & ~isp_active;
     end
   end
 
diff -ru a/rtl/isp_rx.sv b/rtl/isp_rx.sv
--- a/rtl/isp_rx.sv
+++ b/rtl/isp_rx.sv
@@ -27,6 +27,7 @@
   input  logic [6:0]    bands_done,
   input  logic          stripe_busy,
   output logic          waiting,
+  output logic          active,
   output logic          row_error,
   output logic          order_error
 );
@@ -139,6 +140,10 @@
   assign row_end_beat  = consume & main_last & packet_is_row;
   assign stripe_end    = (phase == 2'd2) & (chroma_row == chroma_last);
 
+  // A stripe is active from the take of its start-of-stripe beat, which can
+  // wait in the main register for the line buffer before it is consumed.
+  assign active = in_stripe | (main_valid & first_beat & main_user[0]);
+
   // Line-buffer write
   assign wr_valid   = main_valid & beat_write;
   assign wr_macro   = target_macro;
@@ -157,6 +162,8 @@
   logic          start_allowed;
   logic          row_room;
   logic          accept;
+  logic          fresh;
+  logic          halt;
   logic          ready_next;
   logic [11:0]   luma_limit;
   logic [10:0]   chroma_limit;
@@ -177,11 +184,20 @@
     end
   end
 
+  // A port that is open between stripes and has taken no beat closes again
+  // while RUN is 0, unless a beat is taken at this edge. RUN comes straight
+  // from the cfg register, so no start-of-stripe beat is taken later than one
+  // core_clk edge after the edge at which RUN falls.
+  assign fresh = ~between & drained & ~in_stripe & (word == 6'd0);
+  assign halt  = fresh & ~run & ~take;
+
   // The skid register fills only in a cycle without wr_ready, and the port is
   // then closed for the next cycle, so one skid entry always suffices.
   always_comb begin
     if (between) begin
       ready_next = accept;
+    end else if (halt) begin
+      ready_next = 1'b0;
     end else begin
       ready_next = ~(take & isp_tlast) & wr_ready;
     end
@@ -204,7 +220,7 @@
       if (between) begin
         between <= ~accept;
       end else begin
-        between <= take & isp_tlast;
+        between <= (take & isp_tlast) | halt;
       end
     end
   end
diff -ru a/rtl/sru_top.sv b/rtl/sru_top.sv
--- a/rtl/sru_top.sv
+++ b/rtl/sru_top.sv
@@ -123,6 +123,7 @@
   logic [255:0]  core_coef_rdata;
   logic          core_busy;
   logic          core_idle;
+  logic          core_quiet;
   logic [16*7-1:0] core_counters;
 
   csr u_csr (
@@ -160,6 +161,7 @@
     .coef_rdata      (core_coef_rdata),
     .core_busy       (core_busy),
     .core_idle       (core_idle),
+    .core_quiet      (core_quiet),
     .counters        (core_counters)
   );
 
@@ -178,6 +180,7 @@
   logic          ev_stripe_done;
   logic          stripe_busy;
   logic          isp_waiting;
+  logic          isp_active;
 
   csr_core u_csr_core (
     .clk             (core_clk),
@@ -196,8 +199,10 @@
     .coef_rvalid     (lane0_coef_rvalid),
     .stripe_busy     (stripe_busy),
     .isp_waiting     (isp_waiting),
+    .isp_active      (isp_active),
     .busy            (core_busy),
     .idle            (core_idle),
+    .quiet           (core_quiet),
     .ev_row_error    (ev_row_error),
     .ev_order_error  (ev_order_error),
     .ev_map_miss     (ev_map_miss),
@@ -249,6 +254,7 @@
     .bands_done      (bands_done),
     .stripe_busy     (stripe_busy),
     .waiting         (isp_waiting),
+    .active          (isp_active),
     .row_error       (ev_row_error),
     .order_error     (ev_order_error)
   );
