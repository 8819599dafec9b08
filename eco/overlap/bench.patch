diff -ru ua/tb/sru_tb.sv ub/tb/sru_tb.sv
--- ua/tb/sru_tb.sv	2026-12-25 08:35:20.329300428 +0000
+++ ub/tb/sru_tb.sv	2026-12-25 08:50:11.698764084 +0000
@@ -13,10 +13,10 @@
   localparam int  ROWS_MAX        = 1080;
   localparam int  STRIPES_MAX     = 8;
   localparam int  PLAN_MAX        = 64;
-  localparam int  STIM_MAX        = 99360;
+  localparam int  STIM_MAX        = 198720;
   localparam int  MAP_MAX         = 4096;
-  localparam int  OUT_Y_MAX       = 132480;
-  localparam int  OUT_C_MAX       = 33120;
+  localparam int  OUT_Y_MAX       = 264960;
+  localparam int  OUT_C_MAX       = 66240;
   localparam int  CONFIG_WORDS    = 13 + STRIPES_MAX;
   localparam int  AXI_TIMEOUT     = 400;
   localparam int  SETTLE_CYCLES   = 200;
@@ -522,10 +522,18 @@
   longint       measure_base    = 0;
   int           measure_last    = -1;
   longint       measure_pixels  = 0;
+  int           first_beat_edge [PLAN_MAX];
+  int           end_beat_edge   [PLAN_MAX];
+  longint       stripe_luma     [PLAN_MAX];
 
   task automatic plan_clear();
     plan_len = 0;
     plan_pos = 0;
+    for (int k = 0; k < PLAN_MAX; k++) begin
+      first_beat_edge[k] = -1;
+      end_beat_edge[k]   = -1;
+      stripe_luma[k]     = 0;
+    end
     clear_seen();
   endtask
 
@@ -562,6 +570,8 @@
   // A stripe cut by a core reset is sent again from its start
   task automatic checker_restart();
     clear_seen();
+    first_beat_edge[plan_pos] = -1;
+    stripe_luma[plan_pos]     = 0;
   endtask
 
   function automatic logic [7:0] expected_pixel(input int plane, input int data_index, input int y, input int x);
@@ -669,12 +679,16 @@
     end
     tag        = plan_tag[plan_pos];
     data_index = plan_data[plan_pos];
+    if (first_beat_edge[plan_pos] < 0) begin
+      first_beat_edge[plan_pos] = edge_index;
+    end
     if (data_index < 0) begin
       sweep_beat(data, keep, user, last);
       return;
     end
 
     if (last === 1'b1) begin
+      end_beat_edge[plan_pos] = edge_index;
       end_of_stripe(data, keep, user);
       return;
     end
@@ -761,6 +775,7 @@
     end
     if (plane == 0) begin
       luma_total += longint'(pixels);
+      stripe_luma[plan_pos] += longint'(pixels);
     end
   endtask
 
@@ -1489,6 +1504,45 @@
     isp_send(stripe * stripe_beats, stripe_beats, frame);
   endtask
 
+  // The whole map, then every stripe in one burst without gaps, so that
+  // each start-of-stripe packet is offered right after the previous
+  // stripe's last beat and every gap on the port comes from the block
+  task automatic send_back_to_back();
+    npu_send(0, case_map_count, -1);
+    wait_map_settled();
+    isp_gap_mode = 0;
+    isp_send(0, case_stripes * stripe_beats, -1);
+  endtask
+
+  // Luma pixels of a stripe over its period, from its first output beat to
+  // the next stripe's first, which holds the stripe change. The goal is the
+  // specification's 2.85 pixels a cycle.
+  task automatic stripe_period(input string prefix, input int stripe);
+    string name;
+    int    cycles;
+    int    idle;
+    real   figure;
+    name   = {prefix, "luma_px_per_cycle"};
+    cycles = first_beat_edge[stripe + 1] - first_beat_edge[stripe];
+    idle   = first_beat_edge[stripe + 1] - end_beat_edge[stripe] - 1;
+    if (first_beat_edge[stripe] < 0 || end_beat_edge[stripe] <= first_beat_edge[stripe] || idle < 0
+        || stripe_luma[stripe] <= 0) begin
+      fail($sformatf("%s: no stripe period, stripe %0d beats at core edges %0d to %0d and the next from %0d",
+                     name, stripe, first_beat_edge[stripe], end_beat_edge[stripe], first_beat_edge[stripe + 1]));
+      return;
+    end
+    figure = real'(stripe_luma[stripe]) / real'(cycles);
+    $display("%s: stripe %0d sent %0d luma pixels in a stripe period of %0d core cycles, %0d of them idle between its end-of-stripe beat and the next stripe's first beat",
+             name, stripe, stripe_luma[stripe], cycles, idle);
+    $display("FIGURE %s %0.4f", name, figure);
+    $display("FIGURE %sstripe_period_cycles %0d", prefix, cycles);
+    $display("FIGURE %sstripe_idle_cycles %0d", prefix, idle);
+    if (stripe_luma[stripe] * 100 < 285 * longint'(cycles)) begin
+      fail($sformatf("%s %0.4f is below 2.85: two lanes must sustain 2.85 luma pixels a cycle over a stripe period (%0d pixels in %0d core cycles)",
+                     name, figure, stripe_luma[stripe], cycles));
+    end
+  endtask
+
   task automatic run_case(input string name, input bit gaps);
     setup_case(name);
     plan_clear();
@@ -1567,18 +1621,22 @@
     run_case("basic", 1'b0);
     roi70_throughput();
     check_counters(0, 0, 0, 0, 0, 0, 3);
+    roi70_plain_period();
+    check_counters(0, 0, 0, 0, 0, 0, 5);
+    check_idle();
   endtask
 
   // --------------------------------------------------------------------------
   // Throughput above the ROI budget
   // --------------------------------------------------------------------------
   // Two stripes with 70% ROI tiles, the second with PLAIN shedding classes
-  // so that fewer than 40% stay ROI tiles. Each figure has a name of its
-  // own, so that luma_px_per_cycle stays the 40% workload's.
+  // so that fewer than 40% stay ROI tiles. Both figures are taken inside
+  // their stripe, from band 2 to the band after the last full one, and
+  // name it, because they leave out the stripe change.
   task automatic roi70_throughput();
     string names [2];
     real   figure;
-    names = '{"roi70_luma_px_per_cycle", "roi70_plain_luma_px_per_cycle"};
+    names = '{"roi70_in_stripe_luma_px_per_cycle", "roi70_plain_in_stripe_luma_px_per_cycle"};
     switch_case("roi70");
     if (case_stripes != 2 || case_plain[0] != 0 || case_plain[1] == 0) begin
       fail("bench: the roi70 case must hold a stripe without PLAIN and one with it");
@@ -1598,12 +1656,28 @@
         return;
       end
       figure = real'(measure_pixels) / real'(measure_last - measure_first);
-      $display("roi70 stripe %0d, PLAIN %h: %0d luma pixels in %0d core cycles", k, case_plain[k][3:0],
-               measure_pixels, measure_last - measure_first);
+      $display("roi70 stripe %0d, PLAIN %h, inside the stripe from band 2 to band %0d: %0d luma pixels in %0d core cycles",
+               k, case_plain[k][3:0], last_full_band(case_rows) + 1, measure_pixels, measure_last - measure_first);
       $display("FIGURE %s %0.3f", names[k], figure);
     end
   endtask
 
+  // Two back-to-back 1080-row stripes with PLAIN 0xC, which leaves 11 of
+  // their 21 ROI columns, measured over the stripe period
+  task automatic roi70_plain_period();
+    switch_case("roi70_pair");
+    if (case_rows != DEFAULT_ROWS || case_stripes != 2 || case_plain[0] != 32'hC || case_plain[1] != 32'hC) begin
+      fail("bench: the roi70_pair case must be two 1080-row stripes with PLAIN 0xC");
+      return;
+    end
+    plan_clear();
+    plan_add_case();
+    reg_write(REG_CTRL, plain_ctrl(0), RESP_OKAY);
+    send_back_to_back();
+    wait_plan(plan_len);
+    stripe_period("roi70_plain_", 0);
+  endtask
+
   // --------------------------------------------------------------------------
   // Tall stripes
   // --------------------------------------------------------------------------
@@ -3235,19 +3309,34 @@
   // --------------------------------------------------------------------------
   // Sustained workload
   // --------------------------------------------------------------------------
+  // From the start-up reset with ROWS and the taps at their reset values:
+  // the coefficients with RUN at 0, then RUN, the whole map and two
+  // back-to-back 1080-row stripes of one frame, 12 ROI columns of 30 in
+  // every band. The window of the figure is the first stripe's period.
   task automatic test_workload();
-    real figure;
-    run_case("workload", 1'b0);
-    if (measure_first < 0 || measure_last <= measure_first || measure_pixels <= 0) begin
-      fail($sformatf("no steady-state window: first beat of band 2 at %0d, first beat of band %0d at %0d",
-                     measure_first, last_full_band(case_rows) + 1, measure_last));
+    reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_LUMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_LUMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_CHROMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_CHROMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
+    load_case("workload_pair");
+    if (case_rows != DEFAULT_ROWS || case_stripes != 2 || case_map_count != 1021 || case_plain[0] != 0
+        || case_plain[1] != 0 || case_config[1] != DEFAULT_TAPS0 || case_config[2] != DEFAULT_TAPS1
+        || case_config[3] != DEFAULT_TAPS0 || case_config[4] != DEFAULT_TAPS1) begin
+      fail("bench: the workload_pair case must be two 1080-row stripes with a full map, the default taps and no PLAIN");
       return;
     end
-    figure = real'(measure_pixels) / real'(measure_last - measure_first);
-    $display("steady state: %0d luma pixels in %0d core cycles", measure_pixels, measure_last - measure_first);
-    $display("FIGURE luma_px_per_cycle %0.3f", figure);
-    $display("FIGURE steady_start_ns %0.3f", real'(measure_first) * period_ns);
-    $display("FIGURE steady_end_ns %0.3f", real'(measure_last) * period_ns);
+    load_coefficients();
+    plan_clear();
+    plan_add_case();
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    send_back_to_back();
+    wait_plan(plan_len);
+    check_case_counters(0, case_stripes);
+    check_idle();
+    $display("FIGURE steady_start_ns %0.3f", real'(first_beat_edge[0]) * period_ns);
+    $display("FIGURE steady_end_ns %0.3f", real'(first_beat_edge[1]) * period_ns);
+    stripe_period("", 0);
   endtask
 
   // --------------------------------------------------------------------------
@@ -3492,8 +3581,11 @@
     // The short-band run also takes the tall stripes, measured at 602,392
     // cycles, so its watchdog grows by those and a quarter more. The product
     // stripe's run took 726,041 cycles, and its watchdog is a quarter more.
+    // On release 2.2 the workload run's two 1080-row stripes took 1,474,129
+    // cycles, and the basic run with the roi70 pair 1,597,765, each with a
+    // quarter more as its watchdog.
     case (test_name)
-      "basic":        watchdog_cycles = 200_000;
+      "basic":        watchdog_cycles = 1_998_000;
       "backpressure": watchdog_cycles = 600_000;
       "seams":        watchdog_cycles = 250_000;
       "short_band":   watchdog_cycles = 1_003_000;
@@ -3503,7 +3595,7 @@
       "reset_npu":    watchdog_cycles = 300_000;
       "reset_all":    watchdog_cycles = 3_000_000;
       "coef":         watchdog_cycles = 1_000_000;
-      "workload":     watchdog_cycles = 600_000;
+      "workload":     watchdog_cycles = 1_843_000;
       "axi":          watchdog_cycles = 250_000;
       "product":      watchdog_cycles = 910_000;
       default:        watchdog_cycles = 1000;
