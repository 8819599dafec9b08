diff -ru ua/rtl/isp_rx.sv ub/rtl/isp_rx.sv
--- ua/rtl/isp_rx.sv	2026-12-25 08:34:45.010929213 +0000
+++ ub/rtl/isp_rx.sv	2026-12-25 08:50:54.074952554 +0000
@@ -26,6 +26,7 @@
   output logic [10:0]   stripe_rows,
   input  logic [6:0]    bands_done,
   input  logic          stripe_busy,
+  input  logic          stripe_pending,
   output logic          waiting,
   output logic          active,
   output logic          row_error,
@@ -167,9 +168,19 @@
   logic          ready_next;
   logic [11:0]   luma_limit;
   logic [10:0]   chroma_limit;
+  logic [10:0]   luma_first;
+  logic [9:0]    chroma_first;
+  logic [11:0]   luma_place;
+  logic [11:0]   luma_wrap;
+  logic [10:0]   chroma_place;
+  logic [10:0]   chroma_wrap;
+  logic          first_room;
+  logic          behind;
+  logic          behind_q;
+  logic          stripe_take;
 
   assign drained       = ~main_valid & ~skid_valid;
-  assign start_allowed = run & ~stripe_busy;
+  assign start_allowed = run & ~stripe_pending & (~stripe_busy | first_room);
 
   // A start-of-stripe beat is only known once it is shown, so outside a stripe
   // the port opens either when a new stripe may start or when the waiting
@@ -231,6 +242,55 @@
     peek_start <= isp_tuser[0];
   end
 
+  // --------------------------------------------------------------------------
+  // Ring places of a stripe that follows a running one
+  // --------------------------------------------------------------------------
+  // Rows of the next stripe start again at ring place 0 while the running
+  // stripe's last bands still read the ring. Each place is measured by the
+  // running stripe's row that it holds, plus the ring size, so that it is
+  // free exactly when that sum is within the running stripe's ring limit.
+  assign stripe_take = consume & first_beat & ~in_stripe & main_user[0];
+
+  // The ring limit lags a new stripe's first band count by a cycle, so rows
+  // stay within the first ring turn, and the next start waits, for one more
+  // cycle.
+  assign behind = stripe_pending | behind_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      luma_first   <= 11'd0;
+      chroma_first <= 10'd0;
+      luma_place   <= 12'd0;
+      luma_wrap    <= 12'd0;
+      chroma_place <= 11'd0;
+      chroma_wrap  <= 11'd0;
+      first_room   <= 1'b0;
+      behind_q     <= 1'b0;
+    end else begin
+      behind_q   <= stripe_pending;
+      first_room <= ~behind & ({1'b0, luma_first} + 12'd40 <= luma_limit);
+      if (stripe_take) begin
+        luma_place   <= {1'b0, luma_first} + 12'd40;
+        luma_wrap    <= {1'b0, stripe_rows} + 12'd39;
+        chroma_place <= {1'b0, chroma_first} + 11'd20;
+        chroma_wrap  <= {2'b0, stripe_rows[10:1]} + 11'd19;
+      end
+      if (row_end_beat) begin
+        if (phase == 2'd2) begin
+          if ((chroma_macro == 3'd0) && (chroma_base == 8'd0)) begin
+            chroma_first <= chroma_row;
+          end
+          chroma_place <= (chroma_place == chroma_wrap) ? chroma_place - 11'd19 : chroma_place + 11'd1;
+        end else begin
+          if ((luma_macro == 4'd0) && (luma_base == 8'd0)) begin
+            luma_first <= luma_row;
+          end
+          luma_place <= (luma_place == luma_wrap) ? luma_place - 12'd39 : luma_place + 12'd1;
+        end
+      end
+    end
+  end
+
   // Ring limits from the bands already done, and room for the next row
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -245,7 +305,13 @@
         luma_limit   <= {1'b0, bands_done, 4'd0} + 12'd37;
         chroma_limit <= {1'b0, bands_done, 3'd0} + 11'd17;
       end
-      if (phase == 2'd2) begin
+      if (behind) begin
+        if (phase == 2'd2) begin
+          row_room <= (chroma_row <= 10'd19) & (chroma_place <= chroma_limit);
+        end else begin
+          row_room <= (luma_row <= 11'd39) & (luma_place <= luma_limit);
+        end
+      end else if (phase == 2'd2) begin
         row_room <= ({1'b0, chroma_row} <= chroma_limit);
       end else begin
         row_room <= ({1'b0, luma_row} <= luma_limit);
diff -ru ua/rtl/sru_top.sv ub/rtl/sru_top.sv
--- ua/rtl/sru_top.sv	2026-12-25 08:34:45.011949202 +0000
+++ ub/rtl/sru_top.sv	2026-12-25 08:35:15.053192563 +0000
@@ -182,6 +182,8 @@
   logic          ev_map_extra;
   logic          ev_stripe_done;
   logic          stripe_busy;
+  logic          stripe_pending;
+  logic          stripe_begin;
   logic          isp_waiting;
   logic          isp_active;
 
@@ -256,6 +258,7 @@
     .stripe_rows     (stripe_rows),
     .bands_done      (bands_done),
     .stripe_busy     (stripe_busy),
+    .stripe_pending  (stripe_pending),
     .waiting         (isp_waiting),
     .active          (isp_active),
     .row_error       (ev_row_error),
@@ -346,7 +349,7 @@
     .fifo_valid      (fifo_rd_valid),
     .fifo_ready      (fifo_rd_ready),
     .fifo_data       (fifo_rd_data),
-    .stripe_start    (stripe_start),
+    .stripe_start    (stripe_begin),
     .stripe_stream   (stripe_stream),
     .stripe_frame    (stripe_frame),
     .stripe_number   (stripe_number),
@@ -411,6 +414,8 @@
     .stripe_done     (ev_stripe_done),
     .bands_done      (bands_done),
     .stripe_busy     (stripe_busy),
+    .stripe_pending  (stripe_pending),
+    .stripe_begin    (stripe_begin),
     .sp_rows         (sp_rows),
     .sp_luma_taps    (sp_luma_taps),
     .sp_chroma_taps  (sp_chroma_taps),
@@ -492,7 +497,7 @@
     .clk             (core_clk),
     .scan_en         (scan_en),
     .rst             (core_rst),
-    .stripe_start    (stripe_start),
+    .stripe_start    (stripe_begin),
     .sp_rows         (sp_rows),
     .sp_stream       (sp_stream),
     .sp_frame        (sp_frame),
diff -ru ua/rtl/tile_scheduler.sv ub/rtl/tile_scheduler.sv
--- ua/rtl/tile_scheduler.sv	2026-12-25 08:34:45.010980088 +0000
+++ ub/rtl/tile_scheduler.sv	2026-12-25 08:34:54.804490595 +0000
@@ -34,6 +34,8 @@
   input  logic              stripe_done,
   output logic [6:0]        bands_done,
   output logic              stripe_busy,
+  output logic              stripe_pending,
+  output logic              stripe_begin,
   output logic [10:0]       sp_rows,
   output logic [63:0]       sp_luma_taps,
   output logic [63:0]       sp_chroma_taps,
@@ -45,14 +47,58 @@
   localparam logic [4:0] LAST_COL = 5'(TILE_COLUMNS - 1);
 
   // --------------------------------------------------------------------------
+  // Stripe start and the stripe held behind the running one
+  // --------------------------------------------------------------------------
+  // A stripe taken while another runs keeps its taps and PLAIN here, and its
+  // tiles begin once the running stripe's end-of-stripe beat has been taken.
+  // The stripe fields from the receiver hold until the next start.
+  logic          running;
+  logic          held;
+  logic [63:0]   held_luma_taps;
+  logic [63:0]   held_chroma_taps;
+  logic [3:0]    held_plain;
+  logic [4:0]    held_chroma_rows;
+  logic          begin_now;
+  logic          begin_held;
+  logic          held_row;
+
+  assign begin_now      = stripe_start & ~running;
+  assign begin_held     = held & ~running;
+  assign stripe_begin   = begin_now | begin_held;
+  assign stripe_busy    = running | held;
+  assign stripe_pending = held;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held <= 1'b0;
+    end else if (stripe_start & running) begin
+      held <= 1'b1;
+    end else if (begin_held) begin
+      held <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (stripe_start) begin
+      held_luma_taps   <= luma_taps_cfg;
+      held_chroma_taps <= chroma_taps_cfg;
+      held_plain       <= plain_cfg;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Stripe parameters and row counts
   // --------------------------------------------------------------------------
   logic [6:0]    band_count;
   logic [9:0]    chroma_rows;
 
+  // Chroma rows written once the running stripe has all of its own belong to
+  // the held stripe.
+  assign held_row = held & (chroma_rows == sp_rows[10:1]);
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      stripe_busy    <= 1'b0;
+      running        <= 1'b0;
       sp_rows        <= 11'd0;
       sp_luma_taps   <= 64'd0;
       sp_chroma_taps <= 64'd0;
@@ -61,26 +107,36 @@
       sp_stripe      <= 2'd0;
       band_count     <= 7'd0;
       chroma_rows    <= 10'd0;
-    end else if (stripe_start) begin
-      stripe_busy    <= 1'b1;
+    end else if (stripe_begin) begin
+      running        <= 1'b1;
       sp_rows        <= stripe_rows;
-      sp_luma_taps   <= luma_taps_cfg;
-      sp_chroma_taps <= chroma_taps_cfg;
+      sp_luma_taps   <= begin_now ? luma_taps_cfg : held_luma_taps;
+      sp_chroma_taps <= begin_now ? chroma_taps_cfg : held_chroma_taps;
       sp_stream      <= stripe_stream;
       sp_frame       <= stripe_frame;
       sp_stripe      <= stripe_number;
       band_count     <= stripe_rows[10:4] + 7'(stripe_rows[3]);
-      chroma_rows    <= 10'd0;
+      chroma_rows    <= begin_now ? 10'd0 : 10'(held_chroma_rows) + 10'(chroma_row_done);
     end else begin
       if (stripe_done) begin
-        stripe_busy <= 1'b0;
+        running <= 1'b0;
       end
-      if (chroma_row_done) begin
+      if (chroma_row_done & ~held_row) begin
         chroma_rows <= chroma_rows + 10'd1;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_chroma_rows <= 5'd0;
+    end else if (stripe_start | begin_held) begin
+      held_chroma_rows <= 5'd0;
+    end else if (chroma_row_done & held_row) begin
+      held_chroma_rows <= held_chroma_rows + 5'd1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Retire bookkeeping, two bands in flight
   // --------------------------------------------------------------------------
@@ -96,7 +152,7 @@
       retired[0] <= '0;
       retired[1] <= '0;
       done_count <= 7'd0;
-    end else if (stripe_start) begin
+    end else if (stripe_begin) begin
       retired[0] <= '0;
       retired[1] <= '0;
       done_count <= 7'd0;
@@ -125,7 +181,7 @@
   logic          dispatch;
 
   // Requests start once the first chroma row is in, well after the map is chosen.
-  assign fetch = stripe_busy & (chroma_rows != 10'd0) & (fetch_band != band_count) & ~outstanding
+  assign fetch = running & (chroma_rows != 10'd0) & (fetch_band != band_count) & ~outstanding
                & ~fifo_count[1];
 
   always_ff @(posedge clk) begin
@@ -139,7 +195,7 @@
       fifo_head   <= 1'b0;
       fifo_tail   <= 1'b0;
       fifo_count  <= 2'd0;
-    end else if (stripe_start) begin
+    end else if (stripe_begin) begin
       entry_req   <= 1'b0;
       fetch_band  <= 7'd0;
       fetch_col   <= 5'd0;
@@ -215,7 +271,7 @@
       chroma_need <= (chroma_span < sp_rows[10:1]) ? chroma_span : sp_rows[10:1];
       above_done  <= (next_band == 7'd0) | (done_count >= next_band);
       seam_clear  <= above[above_right] & ((next_col != 5'd0) | above[0]);
-      fresh       <= ~dispatch & ~stripe_start;
+      fresh       <= ~dispatch & ~stripe_begin;
     end
   end
 
@@ -226,7 +282,7 @@
     if (rst) begin
       go <= 1'b0;
     end else begin
-      go <= fresh & ~dispatch & ~stripe_start & (above_done | seam_clear)
+      go <= fresh & ~dispatch & ~stripe_begin & (above_done | seam_clear)
           & (chroma_rows >= chroma_need);
     end
   end
@@ -243,8 +299,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       sp_plain <= 4'd0;
-    end else if (stripe_start) begin
-      sp_plain <= plain_cfg;
+    end else if (stripe_begin) begin
+      sp_plain <= begin_now ? plain_cfg : held_plain;
     end
   end
 
@@ -274,7 +330,7 @@
       tile_col   <= 5'd0;
       tile_roi   <= 1'b0;
       tile_class <= 2'd0;
-    end else if (stripe_start) begin
+    end else if (stripe_begin) begin
       next_band  <= 7'd0;
       next_col   <= 5'd0;
       tile_valid <= '0;
@@ -311,6 +367,10 @@
 
   always_ff @(posedge clk) begin
     if (!rst && reset_seen) begin
+      assert (!(stripe_start && held))
+        else $error("tile_scheduler: stripe taken while another is held");
+      assert (!(held && chroma_row_done && held_row && (held_chroma_rows == 5'd20)))
+        else $error("tile_scheduler: held stripe past 20 chroma rows");
       assert ($onehot0(tile_valid))
         else $error("tile_scheduler: tile_valid not one-hot");
       assert (!(dispatch && ({1'b0, done_count} + 8'd1 < {1'b0, next_band})))
