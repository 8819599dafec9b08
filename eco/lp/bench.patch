diff -ru ua/tb/sru_tb.sv ub/tb/sru_tb.sv
--- ua/tb/sru_tb.sv	2026-12-24 21:14:43.603843921 +0000
+++ ub/tb/sru_tb.sv	2026-12-24 21:35:33.582066082 +0000
@@ -10,13 +10,13 @@
   // --------------------------------------------------------------------------
   // Limits
   // --------------------------------------------------------------------------
-  localparam int  ROWS_MAX        = 256;
+  localparam int  ROWS_MAX        = 1080;
   localparam int  STRIPES_MAX     = 8;
   localparam int  PLAN_MAX        = 64;
-  localparam int  STIM_MAX        = 32768;
+  localparam int  STIM_MAX        = 99360;
   localparam int  MAP_MAX         = 4096;
-  localparam int  OUT_Y_MAX       = 32768;
-  localparam int  OUT_C_MAX       = 16384;
+  localparam int  OUT_Y_MAX       = 132480;
+  localparam int  OUT_C_MAX       = 33120;
   localparam int  CONFIG_WORDS    = 13 + STRIPES_MAX;
   localparam int  AXI_TIMEOUT     = 400;
   localparam int  SETTLE_CYCLES   = 200;
@@ -88,9 +88,15 @@
     forever begin
       #(period_ns / 2.0);
       core_clk = 1'b1;
+`ifndef PIXELS_ONLY
+      memory_clock_pkg::core_clk = 1'b1;
+`endif
       cfg_clk  = ~cfg_clk;
       #(period_ns / 2.0);
       core_clk = 1'b0;
+`ifndef PIXELS_ONLY
+      memory_clock_pkg::core_clk = 1'b0;
+`endif
     end
   end
 
@@ -193,6 +199,66 @@
     .scan_out      (scan_out)
   );
 
+`ifndef PIXELS_ONLY
+  // ==========================================================================
+  // Memory clocks
+  // ==========================================================================
+  // The memory models judge every cycle once reset has acted: a macro's clock
+  // must rise at the end of a core_clk cycle exactly when its ce_in is high
+  // in that cycle.
+  int          memory_violations = 0;
+  int unsigned memory_mark [memory_clock_pkg::MACROS];
+
+  always @(negedge core_clk) begin
+    if (memory_clock_pkg::violations != memory_violations) begin
+      memory_violations = memory_clock_pkg::violations;
+      fail($sformatf("memory clock and ce_in disagree in %0d cycles, first %s", memory_violations,
+                     memory_clock_pkg::first_violation));
+    end
+  end
+
+  task automatic start_memory_judgement();
+    if (memory_clock_pkg::unknown_macros != 0) begin
+      fail($sformatf("%0d memory models outside the 26 macros", memory_clock_pkg::unknown_macros));
+    end
+    for (int m = 0; m < memory_clock_pkg::MACROS; m++) begin
+      if (memory_clock_pkg::attached[m] != 1) begin
+        fail($sformatf("macro %0d (%s) has %0d memory models, 1 expected", m,
+                       memory_clock_pkg::group_name(memory_clock_pkg::group_of(m)), memory_clock_pkg::attached[m]));
+      end
+    end
+    memory_clock_pkg::judging = 1'b1;
+  endtask
+
+  task automatic mark_memory_accesses();
+    memory_mark = memory_clock_pkg::accesses;
+  endtask
+
+  // A single map fills slot 0 alone, so slot 1's banks may stay idle
+  task automatic expect_memory_accesses(input string phase, input bit one_slot);
+    string line;
+    bit    idle_allowed;
+    line = "";
+    for (int m = 0; m < memory_clock_pkg::MACROS; m++) begin
+      idle_allowed = one_slot && m >= memory_clock_pkg::FIRST_TILE_MAP + 2 && m < memory_clock_pkg::FIRST_SEAM;
+      line = {line, $sformatf(" %0d", memory_clock_pkg::accesses[m] - memory_mark[m])};
+      if (memory_clock_pkg::accesses[m] == memory_mark[m] && !idle_allowed) begin
+        fail($sformatf("%s: %s had no clock edge with ce_in high", phase, memory_clock_pkg::macro_name[m]));
+      end
+    end
+    $display("%s: accesses of the 26 macros:%s", phase, line);
+  endtask
+`else
+  task automatic start_memory_judgement();
+  endtask
+
+  task automatic mark_memory_accesses();
+  endtask
+
+  task automatic expect_memory_accesses(input string phase, input bit one_slot);
+  endtask
+`endif
+
   // ==========================================================================
   // Test cases
   // ==========================================================================
@@ -1538,6 +1604,67 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Tall stripes
+  // --------------------------------------------------------------------------
+  // One 552-row stripe in each map slot, after a core reset that empties both
+  // slots and clears the counters. Map entries from 4096 on sit in the
+  // second bank of a slot and hold ROI tiles over plain ones 4,096 entries
+  // lower, so that a lost bank, a wrong slot or a missing map changes pixels.
+  task automatic tall_stripes();
+    reset_pulse(1'b1, 1'b0, 1'b0, reset_min_ns());
+    core_cycles(30);
+    mark_memory_accesses();
+    switch_case("tall");
+    if (case_rows < 552 || case_stripes != 2 || case_plain[0] != 0 || case_plain[1] != 0) begin
+      fail("bench: the tall case must hold two stripes of at least 552 rows without PLAIN");
+      return;
+    end
+    plan_clear();
+    plan_add_case();
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    send_case();
+    wait_plan(plan_len);
+    check_counters(0, 0, 0, 0, 0, 0, case_stripes);
+    check_idle();
+    expect_memory_accesses("tall stripes", 1'b0);
+  endtask
+
+  task automatic test_short_band();
+    int start;
+    run_case("short_band", 1'b0);
+    start = core_edges;
+    tall_stripes();
+    $display("tall stripes: %0d core cycles", core_edges - start);
+  endtask
+
+  // The product's stripe: 1080 rows and the taps at their reset values, with
+  // a full map of 1,020 words
+  task automatic test_product();
+    reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_LUMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_LUMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_CHROMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_CHROMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
+    load_case("product");
+    if (case_rows != DEFAULT_ROWS || case_stripes != 1 || case_map_count != 1021
+        || case_config[1] != DEFAULT_TAPS0 || case_config[2] != DEFAULT_TAPS1
+        || case_config[3] != DEFAULT_TAPS0 || case_config[4] != DEFAULT_TAPS1) begin
+      fail("bench: the product case must be one 1080-row stripe with a full map and the default taps");
+      return;
+    end
+    load_coefficients();
+    mark_memory_accesses();
+    plan_clear();
+    plan_add_case();
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    send_case();
+    wait_plan(plan_len);
+    check_counters(0, 0, 0, 0, 0, 0, 1);
+    check_idle();
+    expect_memory_accesses("product stripe", 1'b1);
+  endtask
+
   task automatic test_backpressure();
     out_ready_random = 1'b1;
     run_case("basic", 1'b1);
@@ -3362,11 +3489,14 @@
       test_name = "basic";
     end
 
+    // The short-band run also takes the tall stripes, measured at 602,392
+    // cycles, so its watchdog grows by those and a quarter more. The product
+    // stripe's run took 726,041 cycles, and its watchdog is a quarter more.
     case (test_name)
       "basic":        watchdog_cycles = 200_000;
       "backpressure": watchdog_cycles = 600_000;
       "seams":        watchdog_cycles = 250_000;
-      "short_band":   watchdog_cycles = 250_000;
+      "short_band":   watchdog_cycles = 1_003_000;
       "maps":         watchdog_cycles = 700_000;
       "reset_core":   watchdog_cycles = 300_000;
       "reset_cfg":    watchdog_cycles = 300_000;
@@ -3375,6 +3505,7 @@
       "coef":         watchdog_cycles = 1_000_000;
       "workload":     watchdog_cycles = 600_000;
       "axi":          watchdog_cycles = 250_000;
+      "product":      watchdog_cycles = 910_000;
       default:        watchdog_cycles = 1000;
     endcase
     watchdog_ns = real'(watchdog_cycles) * period_ns;
@@ -3385,6 +3516,7 @@
     #(reset_min_ns() + 4.0);
     pins_up(1'b1, 1'b1, 1'b1);
     started = 1'b1;
+    start_memory_judgement();
     core_cycles(20);
     $display("[%0.3f ns] run %s, core_clk %0.3f ns, seed %0d", $realtime, test_name, period_ns, seed);
 
@@ -3392,7 +3524,7 @@
       "basic":        test_basic();
       "backpressure": test_backpressure();
       "seams":        run_case("seams", 1'b0);
-      "short_band":   run_case("short_band", 1'b0);
+      "short_band":   test_short_band();
       "maps":         test_maps();
       "reset_core":   test_reset_core();
       "reset_cfg":    test_reset_cfg();
@@ -3401,6 +3533,7 @@
       "coef":         test_coef();
       "workload":     test_workload();
       "axi":          test_axi();
+      "product":      test_product();
       default:        fail($sformatf("unknown run +test=%s", test_name));
     endcase
 
diff -ru ua/tests/unit/input_tb.sv ub/tests/unit/input_tb.sv
--- ua/tests/unit/input_tb.sv	2026-12-24 21:14:43.601486218 +0000
+++ ub/tests/unit/input_tb.sv	2026-12-24 21:14:43.614028105 +0000
@@ -116,6 +116,7 @@
     .LANES (LANES)
   ) u_line_buffer (
     .clk             (clk),
+    .scan_en         (1'b0),
     .rst             (rst),
     .wr_valid        (wr_valid),
     .wr_ready        (wr_ready),
diff -ru ua/tests/unit/map_tb.sv ub/tests/unit/map_tb.sv
--- ua/tests/unit/map_tb.sv	2026-12-24 21:14:43.584827479 +0000
+++ ub/tests/unit/map_tb.sv	2026-12-24 21:14:43.614458322 +0000
@@ -152,6 +152,7 @@
 
   tile_map u_tile_map (
     .clk           (core_clk),
+    .scan_en       (1'b0),
     .rst           (core_rst),
     .npu_rst       (npu_rst_core),
     .rows_cfg      (rows_cfg),
diff -ru ua/tests/unit/seam_tb.sv ub/tests/unit/seam_tb.sv
--- ua/tests/unit/seam_tb.sv	2026-12-24 21:14:43.585336995 +0000
+++ ub/tests/unit/seam_tb.sv	2026-12-24 21:14:43.614811615 +0000
@@ -66,6 +66,7 @@
     .LANES (LANES)
   ) dut (
     .clk          (clk),
+    .scan_en      (1'b0),
     .rst          (rst),
     .stripe_start (stripe_start),
     .sp_rows      (sp_rows),
