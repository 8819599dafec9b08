Release 2.1 bench: CTRL.PLAIN in bits 7:4 and ID 0x53525502, for patch -p1
after eco/bench.patch. The twelve runs stay; the PLAIN cases are part of
existing runs, and their cases are tests/cases/plain and tests/cases/roi70.

Existing checks that read CTRL or ID, changed

  tb/sru_tb_pkg.sv
    ID_VALUE 0x53525501 becomes 0x53525502 (ID reads of the basic and axi
    runs). CTRL_FIELDS (0xF1) is new.
  tb/sru_tb.sv
    core_reset_accesses      CTRL read mask 0x1 becomes 0xF1, and the value
                             expected is the CTRL written before the reset
    cfg_reset_accesses       CTRL read mask 0x1 becomes 0xF1
    cfg_reset_point          CTRL read mask 0x1 becomes 0xF1
    test_reset_cfg           CTRL read after the reset with the port open
                             compares the whole word
    recover_and_run          CTRL read mask 0x1 becomes 0xF1; the last write
                             is 0xA0 (was 0), read back whole, so that the
                             next reset must clear PLAIN
    test_axi                 reset value of CTRL compared whole; the CTRL
                             writes of 1 and 0 read with mask 0x1 become
                             writes of 0xFFFFFFFF, 0x1, 0x5A5A5AA0 and 0x0
                             read whole; the write refused for wstrb 1
                             carries 0xF1 and its read has mask 0xF1
  tests/unit/csr_tb.sv
    check_cfg_registers      ID 0x53525501 becomes 0x53525502; the plain
                             output is compared with CTRL[7:4]
    test_core_reset          ID 0x53525501 becomes 0x53525502
    test_concurrent          ID 0x53525501 becomes 0x53525502
    test_read_write          CTRL expected as the value written AND 0xF1,
                             not bit 0 alone
    test_refusals            the write of 0xFFFFFFFE to CTRL expects 0xF0,
                             not 0

Port changes

  tests/unit/csr_tb.sv       csr's new core_clk input and plain[3:0] output
                             connect by name through .*
  tests/unit/scheduler_tb.sv tile_scheduler's new plain_cfg[3:0] input
                             connects by name through .*, driven like the
                             taps at stripe_start and at random after it

Runs that gain PLAIN cases

  basic       two stripes at 70% ROI tiles, without PLAIN and with PLAIN
              0xC, figures roi70_luma_px_per_cycle and
              roi70_plain_luma_px_per_cycle
  maps        plain case: one class, three classes written while a stripe
              runs, axil_bvalid at the first-beat edge and four core_clk
              edges after it, a write of 1 leaving every class as mapped
  reset_core  PLAIN kept through a core reset, used by the next stripe
  reset_npu   PLAIN written mid-stripe, kept through an NPU reset, used by
              the next stripe (the second basic stripe is planned later)
  reset_cfg   PLAIN set, cleared by a cfg reset
  reset_all   PLAIN set before each reset of the sweeps, cleared by it
  axi         CTRL fields; a CTRL read answered at the edge at which
              axil_bvalid of a CTRL write rises returns the old CTRL, and
              one taken at that edge the new

diff -ruN a/tb/sru_tb.sv b/tb/sru_tb.sv
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -198,6 +198,7 @@
   // ==========================================================================
   logic [31:0]  case_config [CONFIG_WORDS];
   logic [31:0]  case_tags   [STRIPES_MAX];
+  logic [31:0]  case_plain  [STRIPES_MAX];
   logic [79:0]  stim        [STIM_MAX];
   logic [31:0]  map_words   [MAP_MAX];
   logic [255:0] coef_words  [256];
@@ -249,6 +250,11 @@
     return int'(case_config[13 + stripe]);
   endfunction
 
+  // CTRL value with RUN set and the PLAIN of a stripe of the loaded case
+  function automatic logic [31:0] plain_ctrl(input int stripe);
+    return {24'd0, case_plain[stripe][3:0], 4'h1};
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     int    found;
@@ -311,6 +317,20 @@
     $readmemh({folder, "out_cr.hex"}, exp_cr);
     $readmemh({folder, "stripes.hex"}, case_tags);
 
+    // CTRL.PLAIN of each stripe, 0 where the case has no plain.hex
+    for (int k = 0; k < STRIPES_MAX; k++) begin
+      case_plain[k] = '0;
+    end
+    if (count_values({folder, "plain.hex"}) >= 0) begin
+      expect_values({folder, "plain.hex"}, case_stripes);
+      $readmemh({folder, "plain.hex"}, case_plain);
+      for (int k = 0; k < case_stripes; k++) begin
+        if (case_plain[k] > 32'hF) begin
+          fail($sformatf("case %s: PLAIN %0h of stripe %0d is wider than four classes", name, case_plain[k], k));
+        end
+      end
+    end
+
     // Stimulus framing against the stripe list
     for (int k = 0; k < case_stripes; k++) begin
       logic [79:0] first;
@@ -443,6 +463,13 @@
     clear_seen();
   endtask
 
+  task automatic measure_clear();
+    measure_first  = -1;
+    measure_base   = 0;
+    measure_last   = -1;
+    measure_pixels = 0;
+  endtask
+
   task automatic plan_add(input int data_index, input logic [8:0] tag);
     plan_data[plan_len] = data_index;
     plan_tag[plan_len]  = tag;
@@ -1306,6 +1333,24 @@
     load_coefficients();
   endtask
 
+  // Next case, with the store loaded only when its words differ from those
+  // of the case loaded before. A load clears RUN, which commits need.
+  task automatic switch_case(input string name);
+    logic [255:0] loaded [256];
+    bit           reload;
+    loaded = coef_words;
+    load_case(name);
+    program_case();
+    reload = 1'b0;
+    for (int addr = 0; addr < 256; addr++) begin
+      reload |= coef_words[addr] !== loaded[addr];
+    end
+    if (reload) begin
+      reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+      load_coefficients();
+    end
+  endtask
+
   // ==========================================================================
   // Traffic
   // ==========================================================================
@@ -1454,6 +1499,43 @@
   task automatic test_basic();
     reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY);
     run_case("basic", 1'b0);
+    roi70_throughput();
+    check_counters(0, 0, 0, 0, 0, 0, 3);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Throughput above the ROI budget
+  // --------------------------------------------------------------------------
+  // Two stripes with 70% ROI tiles, the second with PLAIN shedding classes
+  // so that fewer than 40% stay ROI tiles. Each figure has a name of its
+  // own, so that luma_px_per_cycle stays the 40% workload's.
+  task automatic roi70_throughput();
+    string names [2];
+    real   figure;
+    names = '{"roi70_luma_px_per_cycle", "roi70_plain_luma_px_per_cycle"};
+    switch_case("roi70");
+    if (case_stripes != 2 || case_plain[0] != 0 || case_plain[1] == 0) begin
+      fail("bench: the roi70 case must hold a stripe without PLAIN and one with it");
+      return;
+    end
+    plan_clear();
+    npu_send(0, case_map_count, -1);
+    wait_map_settled();
+    for (int k = 0; k < 2; k++) begin
+      reg_write(REG_CTRL, plain_ctrl(k), RESP_OKAY);
+      measure_clear();
+      plan_add(k, case_tags[k][8:0]);
+      isp_send(k * stripe_beats, stripe_beats, -1);
+      wait_plan(plan_len);
+      if (measure_first < 0 || measure_last <= measure_first || measure_pixels <= 0) begin
+        fail($sformatf("no steady-state window in roi70 stripe %0d", k));
+        return;
+      end
+      figure = real'(measure_pixels) / real'(measure_last - measure_first);
+      $display("roi70 stripe %0d, PLAIN %h: %0d luma pixels in %0d core cycles", k, case_plain[k][3:0],
+               measure_pixels, measure_last - measure_first);
+      $display("FIGURE %s %0.3f", names[k], figure);
+    end
   endtask
 
   task automatic test_backpressure();
@@ -1471,7 +1553,7 @@
   endtask
 
   // Accesses while core is held in reset with no traffic
-  task automatic core_reset_accesses(input real rise_time);
+  task automatic core_reset_accesses(input real rise_time, input logic [31:0] ctrl);
     wait_cfg_after_fall(PIN_CORE, 5);
 
     // Core-side registers answer SLVERR and read 0
@@ -1485,7 +1567,7 @@
 
     // cfg-side registers keep their values
     reg_expect(REG_ROWS, 32'(case_rows), 32'h7FF, RESP_OKAY);
-    reg_expect(REG_CTRL, 32'h1, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, ctrl, CTRL_FIELDS, RESP_OKAY);
     reg_expect(REG_LUMA_TAPS0, case_config[1], 32'hFFFF_FFFF, RESP_OKAY);
     reg_expect(REG_COEF_DATA0, ~coef_words[8'h45][31:0], 32'hFFFF_FFFF, RESP_OKAY);
     if ($realtime >= rise_time) begin
@@ -1579,21 +1661,33 @@
     check_counters(0, 0, 0, 0, 0, 1, 1);
     check_idle();
 
-    // A long pulse while idle: register access and counters
+    // A long pulse while idle: register access and counters. The plain
+    // case shares ROWS, taps and words with the basic case.
+    switch_case("plain");
+    reg_write(REG_CTRL, plain_ctrl(1), RESP_OKAY);
     width = (112.0 + 28.0 * random_fraction()) * period_ns;
     @(negedge core_clk);
     #(random_fraction() * period_ns);
     rise_time = $realtime + width;
     fork
       reset_pulse(1'b1, 1'b0, 1'b0, width);
-      core_reset_accesses(rise_time);
+      core_reset_accesses(rise_time, plain_ctrl(1));
     join
     core_cycles(30);
     check_counters(0, 0, 0, 0, 0, 0, 0);
     check_idle();
 
+    // PLAIN kept through the reset: the next stripe takes it
+    plan_add(1, case_tags[1][8:0]);
+    npu_send(0, schedule_of(1), -1);
+    wait_map_settled();
+    isp_send(stripe_beats, stripe_beats, -1);
+    wait_plan(plan_len);
+    check_counters(0, 0, 0, 0, 0, 0, 1);
+
     // The commit refused during reset changed nothing
     reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
     expect_word(8'h45, coef_words[8'h45]);
   endtask
 
@@ -1748,7 +1842,7 @@
     end
 
     // Registers back at reset values, the new write kept
-    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, CTRL_FIELDS, RESP_OKAY);
     reg_expect(REG_COEF_DATA0 + 12'h1C, taps, 32'hFFFF_FFFF, RESP_OKAY);
     reg_expect(REG_LUMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
     reg_expect(REG_LUMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
@@ -2240,7 +2334,7 @@
           dropped = 1'b1;
         end else if (waits) begin
           // Packet held at the closed port, then the new values and RUN
-          reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+          reg_expect(REG_CTRL, 32'h0, CTRL_FIELDS, RESP_OKAY);
           reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
           if (ready_rise_edge >= 0) begin
             fail($sformatf("isp_tready rose at core edge %0d after the cfg reset edge, with RUN at 0", ready_rise_edge - reset_edge));
@@ -2381,16 +2475,18 @@
 
     // cfg reset alone with the port open between stripes. RUN returns to 0
     // at the third or fourth cfg edge after the pin falls, so no beat is
-    // taken from the tenth core edge on.
+    // taken from the tenth core edge on. PLAIN, set before, returns to 0.
     wait_port_open();
     plan_add(0, case_tags[0][8:0]);
+    reg_write(REG_CTRL, 32'hF1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'hF1, 32'hFFFF_FFFF, RESP_OKAY);
     @(negedge core_clk);
     #(random_fraction() * period_ns);
     ready_rise_edge  = -1;
     ready_watch_from = core_edges + 10;
     reset_pulse(1'b0, 1'b1, 1'b0, reset_min_ns());
     core_cycles(20);
-    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
     isp_mark = 1'b1;
     fork
       isp_send(0, stripe_beats, -1);
@@ -2430,13 +2526,22 @@
   // --------------------------------------------------------------------------
   // NPU reset alone
   // --------------------------------------------------------------------------
+  // PLAIN of a stripe of another case, read without loading that case
+  task automatic peek_plain(input string name, input int stripe, output logic [31:0] ctrl);
+    logic [31:0] values [STRIPES_MAX];
+    values[stripe] = '0;
+    $readmemh({"tests/cases/", name, "/plain.hex"}, values);
+    ctrl = {24'd0, values[stripe][3:0], 4'h1};
+  endtask
+
   task automatic test_reset_npu();
-    int npu_before;
-    int marked;
+    int          npu_before;
+    int          marked;
+    logic [31:0] kept;
+    peek_plain("plain", 0, kept);
     setup_case("basic");
     plan_clear();
     plan_add(0, case_tags[0][8:0]);
-    plan_add(0, {case_tags[0][8:7], 4'd1, case_tags[0][2:0]});
     reg_write(REG_CTRL, 32'h1, RESP_OKAY);
     npu_send(0, schedule_of(0), -1);
     wait_map_settled();
@@ -2451,6 +2556,9 @@
         wait_first_output();
         core_cycles(50 + random_below(SRC_MISC, 300));
 
+        // PLAIN written while the stripe runs, then kept through the reset
+        reg_write(REG_CTRL, kept, RESP_OKAY);
+
         // The map of the next frame is cut by the reset
         npu_before = npu_taken;
         fork
@@ -2477,10 +2585,24 @@
     reg_expect(REG_MAP_SHORT, 32'h1, 32'hFFFF, RESP_OKAY);
     wait_plan(1);
 
+    // The kept PLAIN in a stripe of the plain case, which shares ROWS, taps
+    // and words with the basic case
+    reg_expect(REG_CTRL, kept, CTRL_FIELDS, RESP_OKAY);
+    switch_case("plain");
+    if (plain_ctrl(0) != kept) begin
+      fail("bench: PLAIN of the plain case read twice differs");
+    end
+    plan_add(0, case_tags[0][8:0]);
+    send_stripe_with_map(0, -1);
+    wait_plan(2);
+
     // The map again, then the next frame uses it
+    switch_case("basic");
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    plan_add(0, {case_tags[0][8:7], 4'd1, case_tags[0][2:0]});
     send_stripe_with_map(0, 1);
-    wait_plan(2);
-    check_counters(0, 1, 0, 0, 0, 0, 2);
+    wait_plan(3);
+    check_counters(0, 1, 0, 0, 0, 0, 3);
     check_idle();
   endtask
 
@@ -2490,14 +2612,17 @@
   task automatic recover_and_run();
     core_cycles(30);
     reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'h7FF, RESP_OKAY);
-    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, CTRL_FIELDS, RESP_OKAY);
     reg_expect(REG_STRIPES_DONE, 32'h0, 32'hFFFF, RESP_OKAY);
     program_case();
     reg_write(REG_CTRL, 32'h1, RESP_OKAY);
     send_stripe_with_map(0, -1);
     wait_plan(plan_len);
     check_case_counters(0, 1);
-    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+
+    // RUN cleared for the commits, and PLAIN set for the next reset to clear
+    reg_write(REG_CTRL, 32'hA0, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'hA0, 32'hFFFF_FFFF, RESP_OKAY);
   endtask
 
   task automatic test_reset_all();
@@ -2855,6 +2980,132 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Plain tiles by class
+  // --------------------------------------------------------------------------
+  // Core edges from a write request, made at the negedge after a cfg_clk
+  // edge, to its axil_bvalid
+  task automatic measure_write_lead(input logic [31:0] ctrl, output int lead);
+    int request;
+    cfg_aligned();
+    request = core_edges;
+    reg_write(REG_CTRL, ctrl, RESP_OKAY);
+    lead = bvalid_rise_edge - request;
+    $display("write request to axil_bvalid: %0d core edges", lead);
+    if (lead < 2 || lead > 20) begin
+      fail($sformatf("bench: write request to axil_bvalid takes %0d core edges", lead));
+    end
+  endtask
+
+  // Stripe of the loaded case whose first beat is offered to the open port
+  // for core edge `offset`, counted from the edge at which axil_bvalid of a
+  // CTRL write rises
+  task automatic start_against_write(input int stripe, input int offset, input logic [31:0] ctrl, input int lead);
+    int zero;
+    int start;
+    wait_port_open();
+    plan_add(stripe, case_tags[stripe][8:0]);
+    cfg_aligned();
+    zero     = core_edges + 8 + lead;
+    isp_mark = 1'b1;
+    fork
+      begin
+        while (core_edges < zero + offset - 1) begin
+          @(negedge core_clk);
+        end
+        isp_aligned_at = $realtime;
+        isp_send(stripe * stripe_beats, stripe_beats, -1);
+      end
+      begin
+        while (core_edges < zero - lead) begin
+          @(negedge core_clk);
+        end
+        reg_write(REG_CTRL, ctrl, RESP_OKAY);
+        if (bvalid_rise_edge != zero) begin
+          fail($sformatf("bench: axil_bvalid of the CTRL write rose at core edge %0d, %0d planned", bvalid_rise_edge, zero));
+        end
+        start = core_edges;
+        while (isp_mark && core_edges - start < 100) begin
+          @(negedge core_clk);
+        end
+        $display("[%0.3f ns] CTRL %02h written, axil_bvalid at core edge %0d after the first beat of stripe %0d",
+                 $realtime, ctrl, -offset, stripe);
+        if (isp_mark || isp_marked_edge != zero + offset) begin
+          fail($sformatf("first beat of stripe %0d offered to the open port for core edge %0d from axil_bvalid was %s",
+                         stripe, offset, isp_mark ? "not taken" : $sformatf("taken at edge %0d", isp_marked_edge - zero)));
+        end
+      end
+    join
+    wait_plan(plan_len);
+  endtask
+
+  // Stripes of the plain case, each against the model with its PLAIN:
+  //   0  one class, written before the stripe
+  //   1  three classes, written while stripe 0 runs
+  //   2  one class, written with axil_bvalid at the edge of the first beat
+  //   3  the same, with a CTRL write of 1 whose axil_bvalid rises four
+  //      core_clk edges after the first beat
+  //   4  every class as the map marks it, after that write
+  task automatic plain_classes();
+    int lead;
+    switch_case("plain");
+    if (case_stripes != 5 || case_plain[3] != case_plain[2] || case_plain[4] != 0) begin
+      fail("bench: the plain case does not hold the stripes this run expects");
+      return;
+    end
+    plan_clear();
+    npu_send(0, schedule_of(0), -1);
+    wait_map_settled();
+
+    // One class, then three while stripe 0 runs
+    reg_write(REG_CTRL, plain_ctrl(0), RESP_OKAY);
+    reg_expect(REG_CTRL, plain_ctrl(0), 32'hFFFF_FFFF, RESP_OKAY);
+    plan_add(0, case_tags[0][8:0]);
+    plan_add(1, case_tags[1][8:0]);
+    fork
+      begin
+        isp_send(0, stripe_beats, -1);
+        isp_send(stripe_beats, stripe_beats, -1);
+      end
+      begin
+        wait_first_output();
+        reg_write(REG_CTRL, plain_ctrl(1), RESP_OKAY);
+        reg_expect(REG_CTRL, plain_ctrl(1), 32'hFFFF_FFFF, RESP_OKAY);
+        if (plan_pos != 0) begin
+          fail("bench: stripe 0 ended before PLAIN was written");
+        end
+      end
+    join
+    wait_plan(2);
+
+    // Edges of the stripe-start window
+    measure_write_lead(plain_ctrl(1), lead);
+    start_against_write(2, 0, plain_ctrl(2), lead);
+    start_against_write(3, -4, 32'h1, lead);
+
+    // The write of 1 left every class as mapped
+    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, RESP_OKAY);
+    npu_send(npu_sent, schedule_of(4), -1);
+    wait_map_settled();
+    plan_add(4, case_tags[4][8:0]);
+    isp_send(4 * stripe_beats, stripe_beats, -1);
+    wait_plan(plan_len);
+  endtask
+
+  task automatic test_maps();
+    int counts [4];
+    int stripes;
+    run_case("maps", 1'b0);
+    for (int i = 0; i < 4; i++) begin
+      counts[i] = int'(case_config[8 + i]);
+    end
+    stripes = case_stripes;
+    plain_classes();
+    check_counters(counts[0] + int'(case_config[8]), counts[1] + int'(case_config[9]), counts[2] + int'(case_config[10]),
+                   counts[3] + int'(case_config[11]), 0, 0, stripes + case_stripes);
+    check_idle();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Sustained workload
   // --------------------------------------------------------------------------
   task automatic test_workload();
@@ -2875,6 +3126,69 @@
   // --------------------------------------------------------------------------
   // AXI4-Lite slave
   // --------------------------------------------------------------------------
+  // A CTRL write, and a read of CTRL whose address is taken at the edge of
+  // the write's handshakes (read_lag 0) or one cfg_clk edge later, at the
+  // edge at which axil_bvalid rises (read_lag 1). Both responses rise at the
+  // first edge after their handshakes. The first read returns the old RUN
+  // and PLAIN, the second the new.
+  task automatic ctrl_read_beside_write(input logic [31:0] ctrl, input int read_lag);
+    logic [31:0] previous;
+    logic [31:0] expected;
+    logic [31:0] data;
+    int          handshake;
+    int          b_rise;
+    int          r_rise;
+    int          cycle;
+    reg_read(REG_CTRL, previous, RESP_OKAY);
+    expected = (read_lag == 0) ? previous : ctrl & CTRL_FIELDS;
+    @(negedge cfg_clk);
+    if ({axil_awready, axil_wready, axil_arready} !== 3'b111 || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
+      fail("bench: AXI4-Lite slave not idle before the CTRL write and read");
+    end
+    axil_awaddr  = REG_CTRL;
+    axil_wdata   = ctrl;
+    axil_wstrb   = 4'hF;
+    axil_araddr  = REG_CTRL;
+    axil_awvalid = 1'b1;
+    axil_wvalid  = 1'b1;
+    axil_arvalid = read_lag == 0;
+    axil_bready  = 1'b1;
+    axil_rready  = 1'b1;
+    handshake    = cfg_edges + 1;
+    b_rise       = -1;
+    r_rise       = -1;
+    cycle        = 0;
+    while ((b_rise < 0 || r_rise < 0 || cfg_edges <= b_rise || cfg_edges <= r_rise) && cycle < 20) begin
+      @(negedge cfg_clk);
+      axil_awvalid = 1'b0;
+      axil_wvalid  = 1'b0;
+      axil_arvalid = read_lag == 1 && cfg_edges == handshake;
+      if (b_rise < 0 && axil_bvalid === 1'b1) begin
+        b_rise = cfg_edges;
+      end
+      if (r_rise < 0 && axil_rvalid === 1'b1) begin
+        r_rise = cfg_edges;
+        data   = axil_rdata;
+      end
+      cycle++;
+    end
+    axil_arvalid     = 1'b0;
+    axil_bready      = 1'b0;
+    axil_rready      = 1'b0;
+    axi_w_aligned_at = $realtime;
+    axi_r_aligned_at = $realtime;
+
+    $display("CTRL %02h written beside a read taken %0d cfg edge(s) after the write: read returns %02h", ctrl, read_lag, data);
+    if (b_rise != handshake + 1 || r_rise != handshake + read_lag + 1) begin
+      fail($sformatf("CTRL write and read: axil_bvalid rose %0d and axil_rvalid %0d cfg edges after the write's handshakes, 1 and %0d expected",
+                     b_rise - handshake, r_rise - handshake, read_lag + 1));
+    end else if (data !== expected) begin
+      fail($sformatf("CTRL read %s axil_bvalid of a write of %08h reads %08h, %08h expected", (read_lag == 0) ? "answered at" : "taken at",
+                     ctrl, data, expected));
+    end
+    reg_expect(REG_CTRL, ctrl & CTRL_FIELDS, 32'hFFFF_FFFF, RESP_OKAY);
+  endtask
+
   task automatic test_axi();
     logic [11:0] rw_regs [12];
     logic [31:0] pattern;
@@ -2894,7 +3208,7 @@
 
     // Reset values
     reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY);
-    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
     reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'h7FF, RESP_OKAY);
     reg_expect(REG_STATUS, STATUS_IDLE, 32'h3, RESP_OKAY);
     reg_expect(REG_LUMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
@@ -2921,10 +3235,25 @@
     reg_expect(REG_COEF_ADDR, 32'hA5, 32'hFF, RESP_OKAY);
     reg_write(REG_COEF_ADDR, 32'h5A, RESP_OKAY);
     reg_expect(REG_COEF_ADDR, 32'h5A, 32'hFF, RESP_OKAY);
+
+    // CTRL holds RUN and PLAIN, and a write of 0 or 1 clears PLAIN
+    reg_write(REG_CTRL, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'hF1, 32'hFFFF_FFFF, RESP_OKAY);
     reg_write(REG_CTRL, 32'h1, RESP_OKAY);
-    reg_expect(REG_CTRL, 32'h1, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_write(REG_CTRL, 32'h5A5A_5AA0, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'hA0, 32'hFFFF_FFFF, RESP_OKAY);
+    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
+
+    // A CTRL read answered at the edge at which axil_bvalid of a CTRL write
+    // rises returns the old value, and one taken at that edge the new
+    ctrl_read_beside_write(32'hA1, 0);
+    ctrl_read_beside_write(32'h50, 1);
+    ctrl_read_beside_write(32'h0, 0);
+    ctrl_read_beside_write(32'h31, 1);
+    ctrl_read_beside_write(32'hC0, 0);
     reg_write(REG_CTRL, 32'h0, RESP_OKAY);
-    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
 
     // ROWS takes only multiples of 8 from 32 to 1080
     foreach (bad_rows[i]) begin
@@ -2955,12 +3284,12 @@
     if (!done || resp !== RESP_SLVERR) begin
       fail("write to ROWS with wstrb 1 was not refused");
     end
-    axi_write(REG_CTRL, 32'h1, 4'h1, resp, done);
+    axi_write(REG_CTRL, 32'hF1, 4'h1, resp, done);
     if (!done || resp !== RESP_SLVERR) begin
       fail("write to CTRL with wstrb 1 was not refused");
     end
     reg_expect(REG_ROWS, 32'd520, 32'h7FF, RESP_OKAY);
-    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+    reg_expect(REG_CTRL, 32'h0, CTRL_FIELDS, RESP_OKAY);
 
     // Unmapped addresses
     foreach (unmapped[i]) begin
@@ -3064,7 +3393,7 @@
       "backpressure": test_backpressure();
       "seams":        run_case("seams", 1'b0);
       "short_band":   run_case("short_band", 1'b0);
-      "maps":         run_case("maps", 1'b0);
+      "maps":         test_maps();
       "reset_core":   test_reset_core();
       "reset_cfg":    test_reset_cfg();
       "reset_npu":    test_reset_npu();
diff -ruN a/tb/sru_tb_pkg.sv b/tb/sru_tb_pkg.sv
--- a/tb/sru_tb_pkg.sv
+++ b/tb/sru_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] REG_ORDER_ERRORS  = 12'h064;
   localparam logic [11:0] REG_STRIPES_DONE  = 12'h068;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5352_5501;
+  localparam logic [31:0] ID_VALUE          = 32'h5352_5502;
   localparam logic [31:0] DEFAULT_TAPS0     = 32'hF93C_0DFE;
   localparam logic [31:0] DEFAULT_TAPS1     = 32'hFE0D_3CF9;
   localparam int          DEFAULT_ROWS      = 1080;
@@ -37,6 +37,9 @@
   localparam logic [31:0] STATUS_BUSY       = 32'h1;
   localparam logic [31:0] STATUS_IDLE       = 32'h2;
 
+  // CTRL fields: RUN in bit 0, PLAIN in bits 7:4
+  localparam logic [31:0] CTRL_FIELDS       = 32'hF1;
+
   // --------------------------------------------------------------------------
   // Stripe geometry
   // --------------------------------------------------------------------------
diff -ruN a/tests/unit/csr_tb.sv b/tests/unit/csr_tb.sv
--- a/tests/unit/csr_tb.sv
+++ b/tests/unit/csr_tb.sv
@@ -151,12 +151,13 @@
   logic [6:0]      events = '0;
   logic            quiet;
   logic            core_quiet;
+  logic [3:0]      plain;
 
   assign core_quiet = quiet;
 
-  // core_quiet, isp_active and quiet connect by name through .*, so that the
-  // bench also builds against a register block without them and fails there
-  // on its own checks.
+  // core_quiet, isp_active, quiet, core_clk and plain connect by name
+  // through .*, so that the bench also builds against a register block
+  // without them and fails there on its own checks.
 
   csr u_csr (
     .clk           (cfg_clk),
@@ -530,8 +531,8 @@
                        when, reg_address(i), data, resp, expect_reg[i]));
       end
     end
-    read_expect(A_ID, 32'h53525501, OKAY);
-    if (run !== expect_reg[0][0] || rows !== expect_reg[1][10:0]
+    read_expect(A_ID, 32'h53525502, OKAY);
+    if (run !== expect_reg[0][0] || plain !== expect_reg[0][7:4] || rows !== expect_reg[1][10:0]
         || luma_taps0 !== expect_reg[2] || luma_taps1 !== expect_reg[3]
         || chroma_taps0 !== expect_reg[4] || chroma_taps1 !== expect_reg[5]
         || coef_addr_cfg !== expect_reg[14][7:0]) begin
@@ -612,7 +613,7 @@
           value = 32'(8 * random_range(4, 135));
           expect_reg[i] = value;
         end else if (i == 0) begin
-          expect_reg[i] = {31'd0, value[0]};
+          expect_reg[i] = value & 32'h0000_00F1;
         end else if (i == 14) begin
           expect_reg[i] = {24'd0, value[7:0]};
         end else begin
@@ -742,7 +743,7 @@
     commit_expect(SLVERR);
     read_back_expect(SLVERR);
     write_expect(A_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
-    expect_reg[0] = 32'd0;
+    expect_reg[0] = 32'h0000_00F0;
 
     // Every stripe state, with and without a packet waiting
     for (int state = 0; state < 8; state++) begin
@@ -964,7 +965,7 @@
         read_expect(12'(A_COUNTER + 24), 32'd0, SLVERR);
         write_expect(12'(A_TAPS + 4), 32'h01020304, 4'hF, OKAY);
         expect_reg[3] = 32'h01020304;
-        read_expect(A_ID, 32'h53525501, OKAY);
+        read_expect(A_ID, 32'h53525502, OKAY);
         if (!core_rst_cfg) fail("core reset ended before the accesses");
       end
     join
@@ -1154,6 +1155,138 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // CTRL.PLAIN against core_clk edges
+  // --------------------------------------------------------------------------
+  // Edge counts of the last rise of bvalid and the last changes of plain and
+  // run, seen between core_clk edges
+  int         core_edge    = 0;
+  int         bvalid_rise  = -1;
+  int         plain_change = -1;
+  int         run_change   = -1;
+  logic       bvalid_last  = 1'b0;
+  logic [3:0] plain_last   = '0;
+  logic       run_last     = 1'b0;
+
+  always @(posedge core_clk) core_edge <= core_edge + 1;
+
+  always @(negedge core_clk) begin
+    if (bvalid === 1'b1 && bvalid_last !== 1'b1) bvalid_rise = core_edge;
+    if (plain !== plain_last) plain_change = core_edge;
+    if (run !== run_last) run_change = core_edge;
+    bvalid_last = bvalid;
+    plain_last  = plain;
+    run_last    = run;
+  end
+
+  // A CTRL write with a read of CTRL whose address is taken with the write's
+  // (read_lag 0) or one cfg_clk edge later, when bvalid rises (read_lag 1).
+  // RUN changes at that edge and PLAIN one core_clk edge later, so the first
+  // read returns the old CTRL and the second the new.
+  task automatic plain_write(input logic [31:0] value, input int read_lag);
+    logic [31:0] previous;
+    logic [31:0] expected;
+    logic [31:0] data;
+    int          wait_count;
+    previous = expect_reg[0];
+    expected = (read_lag == 0) ? previous : value & 32'h0000_00F1;
+    plain_change = -1;
+    run_change   = -1;
+    @(negedge cfg_clk iff (awready && wready && arready && !bvalid && !rvalid));
+    awaddr  = A_CTRL;
+    awvalid = 1'b1;
+    wdata   = value;
+    wstrb   = 4'hF;
+    wvalid  = 1'b1;
+    araddr  = A_CTRL;
+    arvalid = read_lag == 0;
+    bready  = 1'b1;
+    rready  = 1'b1;
+    @(negedge cfg_clk);
+    awvalid = 1'b0;
+    wvalid  = 1'b0;
+    awaddr  = 'x;
+    wdata   = 'x;
+    wstrb   = 'x;
+    arvalid = read_lag == 1;
+    if (read_lag == 1) @(negedge cfg_clk);
+    arvalid = 1'b0;
+    araddr  = 'x;
+    wait_count = 0;
+    while (!rvalid && wait_count < 10) begin
+      @(negedge cfg_clk);
+      wait_count++;
+    end
+    data = rdata;
+    @(negedge cfg_clk);
+    bready = 1'b0;
+    rready = 1'b0;
+    cfg_cycles(2);
+    expect_reg[0] = value & 32'h0000_00F1;
+
+    if (wait_count != 1 || data !== expected) begin
+      fail($sformatf("CTRL <= 0x%08h, read taken %0d cfg edges after the write: 0x%08h, rvalid %0d edges after its handshake, expected 0x%08h after 1",
+                     value, read_lag, data, wait_count, expected));
+    end
+    if (value[7:4] != previous[7:4] && plain_change != bvalid_rise + 1) begin
+      fail($sformatf("CTRL <= 0x%08h: plain changed %0d core_clk edges after bvalid rose, expected 1",
+                     value, plain_change - bvalid_rise));
+    end
+    if (value[7:4] == previous[7:4] && plain_change >= 0) fail($sformatf("CTRL <= 0x%08h: plain changed", value));
+    if (value[0] != previous[0] && run_change != bvalid_rise) begin
+      fail($sformatf("CTRL <= 0x%08h: run changed %0d core_clk edges after bvalid rose, expected 0",
+                     value, run_change - bvalid_rise));
+    end
+  endtask
+
+  task automatic test_plain();
+    // Each field alone and both, every PLAIN bit up and down
+    plain_write(32'h0000_00A1, 0);
+    plain_write(32'h0000_0050, 1);
+    plain_write(32'h0000_0051, 0);
+    plain_write(32'hFFFF_FF0E, 1);
+    plain_write(32'h0000_00F1, 0);
+    plain_write(32'h0000_0001, 1);
+    plain_write(32'h0000_0030, 0);
+    check_cfg_registers("after PLAIN writes");
+
+    // A core reset keeps PLAIN, and a CTRL write during it acts as at any
+    // other time
+    plain_write(32'h0000_00C1, 0);
+    plain_change = -1;
+    pulse_reset(1'b1, 1'b0, 20000);
+    @(negedge cfg_clk iff !core_rst_cfg);
+    cfg_cycles(4);
+    if (plain_change >= 0) fail("plain changed in a core reset");
+    check_cfg_registers("after a core reset with PLAIN set");
+    fork
+      pulse_reset(1'b1, 1'b0, 30000);
+      begin
+        @(negedge cfg_clk iff core_rst_cfg);
+        plain_write(32'h0000_0090, 1);
+        plain_write(32'h0000_0061, 0);
+        if (!core_rst_cfg) fail("core reset ended before the CTRL writes");
+      end
+    join
+    @(negedge cfg_clk iff !core_rst_cfg);
+    check_cfg_registers("after CTRL writes in a core reset");
+
+    // A cfg reset clears PLAIN one core_clk edge before RUN
+    plain_change = -1;
+    run_change   = -1;
+    cfg_rst_n = 1'b0;
+    @(negedge cfg_clk iff cfg_rst);
+    #16000;
+    cfg_rst_n = 1'b1;
+    check_ready_rise();
+    if (plain !== 4'd0 || run !== 1'b0 || plain_change < 0 || plain_change != run_change - 1) begin
+      fail($sformatf("cfg reset: plain %h changed at core_clk edge %0d, run %b at edge %0d, expected one edge before",
+                     plain, plain_change, run, run_change));
+    end
+    expect_defaults();
+    check_cfg_registers("after a cfg reset with PLAIN set");
+  endtask
+
   // Reads and writes in flight together
   task automatic test_concurrent();
     logic [31:0] data;
@@ -1169,7 +1302,7 @@
         begin
           cfg_cycles(random_range(0, 3));
           axi_read(A_ID, data, resp);
-          if (data !== 32'h53525501 || resp !== OKAY) fail("read beside a write");
+          if (data !== 32'h53525502 || resp !== OKAY) fail("read beside a write");
         end
       join
     end
@@ -1220,6 +1353,7 @@
     test_core_reset();
     test_core_reset_sweep(1'b0);
     test_core_reset_sweep(1'b1);
+    test_plain();
     for (int offset = 0; offset < 10; offset++) begin
       test_cfg_reset(offset[0], offset);
     end
diff -ruN a/tests/unit/scheduler_tb.sv b/tests/unit/scheduler_tb.sv
--- a/tests/unit/scheduler_tb.sv
+++ b/tests/unit/scheduler_tb.sv
@@ -35,6 +35,8 @@
   wire  [63:0]       luma_taps_cfg;
   logic [63:0]       chroma_taps_cfg_drive;
   wire  [63:0]       chroma_taps_cfg;
+  logic [3:0]        plain_cfg_drive;
+  wire  [3:0]        plain_cfg;
   logic              luma_row_done_drive;
   wire               luma_row_done;
   logic              chroma_row_done_drive;
@@ -79,6 +81,7 @@
   assign #(HOLD) stripe_rows     = stripe_rows_drive;
   assign #(HOLD) luma_taps_cfg   = luma_taps_cfg_drive;
   assign #(HOLD) chroma_taps_cfg = chroma_taps_cfg_drive;
+  assign #(HOLD) plain_cfg       = plain_cfg_drive;
   assign #(HOLD) luma_row_done   = luma_row_done_drive;
   assign #(HOLD) chroma_row_done = chroma_row_done_drive;
   assign #(HOLD) entry_valid     = entry_valid_drive;
@@ -89,6 +92,8 @@
   assign #(HOLD) retire_col      = retire_col_drive;
   assign #(HOLD) stripe_done     = stripe_done_drive;
 
+  // plain_cfg connects by name through .*, so that the bench also builds
+  // against a scheduler without it and fails there on its own checks.
   tile_scheduler #(
     .LANES (LANES)
   ) u_tile_scheduler (
@@ -124,7 +129,8 @@
     .sp_chroma_taps  (sp_chroma_taps),
     .sp_stream       (sp_stream),
     .sp_frame        (sp_frame),
-    .sp_stripe       (sp_stripe)
+    .sp_stripe       (sp_stripe),
+    .*
   );
 
   // --------------------------------------------------------------------------
@@ -186,6 +192,7 @@
   logic [2:0]  exp_stream;
   logic [3:0]  exp_frame;
   logic [1:0]  exp_stripe;
+  logic [3:0]  exp_plain;
 
   // Measures
   int bubbles [LANES];
@@ -463,8 +470,10 @@
         if (int'(tile_band) != exp_band || int'(tile_col) != exp_col) begin
           fail($sformatf("tile (%0d, %0d) dispatched, expected (%0d, %0d)", tile_band, tile_col, exp_band, exp_col));
         end
-        if (tile_roi != map_entry[exp_band][exp_col][0] || tile_class != map_entry[exp_band][exp_col][2:1]) begin
-          fail($sformatf("tile (%0d, %0d) carries roi %0d class %0d", exp_band, exp_col, tile_roi, tile_class));
+        if (tile_roi != (map_entry[exp_band][exp_col][0] & ~exp_plain[map_entry[exp_band][exp_col][2:1]])
+            || tile_class != map_entry[exp_band][exp_col][2:1]) begin
+          fail($sformatf("tile (%0d, %0d) of entry %h carries roi %0d class %0d with PLAIN %h", exp_band, exp_col,
+                         map_entry[exp_band][exp_col], tile_roi, tile_class, exp_plain));
         end
         if (luma_in < min2(16 * exp_band + 18, rows) || chroma_in < min2(8 * exp_band + 10, rows / 2)) begin
           fail($sformatf("band %0d dispatched with %0d luma and %0d chroma rows", exp_band, luma_in, chroma_in));
@@ -596,6 +605,7 @@
     exp_stream      = 3'($urandom);
     exp_frame       = 4'($urandom);
     exp_stripe      = 2'($urandom);
+    exp_plain       = 4'($urandom);
     stripe_start_drive    <= 1'b1;
     stripe_rows_drive     <= 11'(rows);
     stripe_stream_drive   <= exp_stream;
@@ -603,6 +613,7 @@
     stripe_number_drive   <= exp_stripe;
     luma_taps_cfg_drive   <= exp_luma_taps;
     chroma_taps_cfg_drive <= exp_chroma_taps;
+    plain_cfg_drive       <= exp_plain;
     @(posedge clk);
     start_cycle = cycle;
     active = 1;
@@ -613,6 +624,7 @@
     stripe_number_drive   <= 2'($urandom);
     luma_taps_cfg_drive   <= {$urandom, $urandom};
     chroma_taps_cfg_drive <= {$urandom, $urandom};
+    plain_cfg_drive       <= 4'($urandom);
   endtask
 
   task automatic end_stripe();
@@ -661,6 +673,7 @@
     stripe_number_drive   = '0;
     luma_taps_cfg_drive   = '0;
     chroma_taps_cfg_drive = '0;
+    plain_cfg_drive       = '0;
     luma_row_done_drive   = 1'b0;
     chroma_row_done_drive = 1'b0;
     entry_valid_drive     = 1'b0;
