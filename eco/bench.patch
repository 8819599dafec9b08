diff -ruN a/tb/sru_tb.sv b/tb/sru_tb.sv
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -811,6 +811,23 @@
     end
   end
 
+  // Between core_clk edges: the edge at which axil_bvalid last rose, and the
+  // first edge from ready_watch_from on after which isp_tready is high
+  int bvalid_rise_edge = -1;
+  bit bvalid_before    = 1'b0;
+  int ready_watch_from = -1;
+  int ready_rise_edge  = -1;
+
+  always @(negedge core_clk) begin
+    if (axil_bvalid === 1'b1 && !bvalid_before) begin
+      bvalid_rise_edge = core_edges;
+    end
+    bvalid_before = axil_bvalid === 1'b1;
+    if (ready_watch_from >= 0 && ready_rise_edge < 0 && core_edges >= ready_watch_from && isp_tready === 1'b1) begin
+      ready_rise_edge = core_edges;
+    end
+  end
+
   // ==========================================================================
   // Stimulus
   // ==========================================================================
@@ -1241,6 +1258,12 @@
     end
   endtask
 
+  // Read-back that the staged word alone cannot pass
+  task automatic expect_stored(input logic [7:0] addr, input logic [255:0] expected);
+    stage_word(addr, ~expected);
+    expect_word(addr, expected);
+  endtask
+
   task automatic check_counters(input int misses, input int short_maps, input int dropped, input int extra,
                                 input int row_errors, input int order_errors, input int stripes_done);
     reg_expect(REG_MAP_MISSES, 32'(misses), 32'hFFFF, RESP_OKAY);
@@ -1352,6 +1375,63 @@
     check_idle();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Stripe start against RUN
+  // --------------------------------------------------------------------------
+  // Negedge of core_clk right after a cfg_clk edge
+  task automatic cfg_aligned();
+    @(negedge core_clk);
+    if (cfg_clk !== 1'b1) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic wait_port_open();
+    int start;
+    start = core_edges;
+    while (isp_tready !== 1'b1) begin
+      @(negedge core_clk);
+      if (core_edges - start > 400) begin
+        fail("ISP port did not open between stripes with CTRL.RUN set");
+        return;
+      end
+    end
+  endtask
+
+  // RUN set with a start-of-stripe packet waiting at the closed port, whose
+  // first beat is marked: isp_tready rises one edge after axil_bvalid of the
+  // write, and the beat is taken at the next edge
+  task automatic reopen_port();
+    int run_edge;
+    int start;
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    run_edge = bvalid_rise_edge;
+    start    = core_edges;
+    while (isp_mark && core_edges - start < 100) begin
+      @(negedge core_clk);
+    end
+    @(negedge core_clk);
+    if (isp_mark) begin
+      fail("start-of-stripe packet still waits 100 core cycles after CTRL.RUN was set");
+    end else if (ready_rise_edge != run_edge + 1 || isp_marked_edge != run_edge + 2) begin
+      fail($sformatf("CTRL.RUN set with a start-of-stripe packet waiting: isp_tready rose at core edge %0d and the beat was taken at edge %0d from axil_bvalid, 1 and 2 expected",
+                     ready_rise_edge - run_edge, isp_marked_edge - run_edge));
+    end
+    ready_watch_from = -1;
+  endtask
+
+  // Core reset that drops a stripe which must not have started
+  task automatic drop_stripe();
+    isp_abort = 1'b1;
+    wait (!isp_busy);
+    reset_pulse(1'b1, 1'b0, 1'b0, reset_min_ns());
+    core_cycles(30);
+    isp_abort = 1'b0;
+    isp_mark  = 1'b0;
+    checker_restart();
+    plan_len = plan_pos;
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1694,18 +1774,63 @@
           fail("a start-of-stripe packet was taken while CTRL.RUN was 0");
         end
         reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
-        reg_write(REG_COEF_COMMIT, 32'h0, RESP_SLVERR);
+
+        // Commits go ahead while the packet waits
+        commit_word(8'h07, ~coef_words[8'h07], RESP_OKAY);
+        expect_stored(8'h07, ~coef_words[8'h07]);
+        commit_word(8'h07, coef_words[8'h07], RESP_OKAY);
+        if (isp_taken != taken_before) begin
+          fail("a start-of-stripe packet was taken while CTRL.RUN was 0");
+        end
         program_case();
         reg_write(REG_CTRL, 32'h1, RESP_OKAY);
         wait_plan(2);
       end
     join
-    check_case_counters(0, 2);
+
+    // cfg reset alone with the port open between stripes. RUN returns to 0
+    // at the third or fourth cfg edge after the pin falls, so no beat is
+    // taken from the tenth core edge on.
+    wait_port_open();
+    plan_add(0, case_tags[0][8:0]);
+    @(negedge core_clk);
+    #(random_fraction() * period_ns);
+    ready_rise_edge  = -1;
+    ready_watch_from = core_edges + 10;
+    reset_pulse(1'b0, 1'b1, 1'b0, reset_min_ns());
+    core_cycles(20);
+    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
+    isp_mark = 1'b1;
+    fork
+      isp_send(0, stripe_beats, -1);
+      begin
+        core_cycles(100);
+        if (ready_rise_edge >= 0) begin
+          fail($sformatf("isp_tready rose at core edge %0d after cfg_rst_n fell, with RUN at 0 since the reset",
+                         ready_rise_edge - fall_at[PIN_CFG][DOM_CORE]));
+        end
+        if (!isp_mark) begin
+          fail($sformatf("start-of-stripe beat offered after a cfg reset was taken at core edge %0d after cfg_rst_n fell, with RUN at 0",
+                         isp_marked_edge - fall_at[PIN_CFG][DOM_CORE]));
+          drop_stripe();
+        end else begin
+          reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
+          commit_word(8'hD4, ~coef_words[8'hD4], RESP_OKAY);
+          expect_stored(8'hD4, ~coef_words[8'hD4]);
+          commit_word(8'hD4, coef_words[8'hD4], RESP_OKAY);
+          program_case();
+          reopen_port();
+        end
+      end
+    join
+    wait_plan(plan_len);
+    check_case_counters(0, 3);
     check_idle();
 
-    // The refused commit left word 0 alone
+    // Both words as the case loaded them
     reg_write(REG_CTRL, 32'h0, RESP_OKAY);
-    expect_word(8'h00, coef_words[0]);
+    expect_word(8'h07, coef_words[8'h07]);
+    expect_word(8'hD4, coef_words[8'hD4]);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1893,6 +2018,177 @@
   // --------------------------------------------------------------------------
   // Coefficient store
   // --------------------------------------------------------------------------
+  // Start-of-stripe beats offered from STOP_FIRST to STOP_LAST core edges
+  // around the edge at which axil_bvalid of the write clearing RUN rises
+  localparam int STOP_FIRST  = -4;
+  localparam int STOP_LAST   = 6;
+  localparam int STOP_POINTS = STOP_LAST - STOP_FIRST + 1;
+
+  // One point of the sweep with the basic case loaded. The port is open
+  // between stripes when RUN is cleared, and a commit follows the B
+  // handshake at once. A stripe that starts must run with the words it
+  // started with, so the commit then carries a wrong word and must be
+  // refused. A packet that waits must see the committed word, so the store
+  // holds a wrong word until the commit.
+  task automatic stop_point(input int offset, input int lead, input logic [7:0] addr);
+    bit           starts;
+    bit           taken;
+    bit           restore;
+    bit           done;
+    int           zero;
+    logic [1:0]   resp;
+    logic [255:0] word;
+    starts  = offset <= 1;
+    restore = 1'b0;
+
+    // Store and staged word
+    if (!starts) begin
+      commit_word(addr, ~coef_words[addr], RESP_OKAY);
+    end
+    stage_word(addr, starts ? ~coef_words[addr] : coef_words[addr]);
+    plan_add(0, case_tags[0][8:0]);
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    wait_port_open();
+
+    // RUN cleared, beat offered, commit
+    cfg_aligned();
+    zero             = core_edges + 8 + lead;
+    ready_rise_edge  = -1;
+    ready_watch_from = starts ? -1 : zero + 1;
+    isp_mark         = 1'b1;
+    fork
+      begin
+        while (core_edges < zero + offset - 1) begin
+          @(negedge core_clk);
+        end
+        isp_aligned_at = $realtime;
+        isp_send(0, stripe_beats, -1);
+      end
+      begin
+        while (core_edges < zero - lead) begin
+          @(negedge core_clk);
+        end
+        reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+        if (bvalid_rise_edge != zero) begin
+          fail($sformatf("bench: axil_bvalid of the write clearing RUN rose at core edge %0d, %0d planned", bvalid_rise_edge, zero));
+        end
+        axi_write(REG_COEF_COMMIT, 32'h0, 4'hF, resp, done);
+        taken = !isp_mark;
+        $display("[%0.3f ns] RUN cleared, start-of-stripe beat offered for core edge %0d: %s, commit %s", $realtime, offset,
+                 taken ? $sformatf("taken at edge %0d", isp_marked_edge - zero) : "waits", done ? resp_name(resp) : "unanswered");
+        if (!done || resp !== (starts ? RESP_SLVERR : RESP_OKAY)) begin
+          fail($sformatf("COEF_COMMIT after RUN was cleared, start-of-stripe beat offered for core edge %0d: %s, %s expected",
+                         offset, done ? resp_name(resp) : "no response", starts ? "SLVERR" : "OKAY"));
+        end
+
+        if (taken && !starts) begin
+          // Not to be run: drop it and restore the word
+          fail($sformatf("start-of-stripe beat offered for core edge %0d after axil_bvalid of the write clearing RUN was taken at edge %0d, it must wait for RUN",
+                         offset, isp_marked_edge - zero));
+          drop_stripe();
+          npu_send(0, schedule_of(0), -1);
+          wait_map_settled();
+          restore = 1'b1;
+        end else if (taken) begin
+          if (isp_marked_edge - zero != offset) begin
+            fail($sformatf("start-of-stripe beat offered for core edge %0d after axil_bvalid of the write clearing RUN was taken at edge %0d",
+                           offset, isp_marked_edge - zero));
+          end
+        end else begin
+          // Packet held at the closed port: word, STATUS, then RUN again
+          if (starts) begin
+            fail($sformatf("start-of-stripe beat offered for core edge %0d after axil_bvalid of the write clearing RUN waits, it must be taken",
+                           offset));
+            commit_word(addr, coef_words[addr], RESP_OKAY);
+            ready_watch_from = zero + 1;
+          end else begin
+            stage_word(addr, ~coef_words[addr]);
+            read_word(addr, word);
+            if (word !== coef_words[addr]) begin
+              fail($sformatf("coefficient word %0d reads back %064h after a commit against a waiting packet, %064h expected",
+                             addr, word, coef_words[addr]));
+              restore = 1'b1;
+            end
+          end
+          reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
+          if (ready_rise_edge >= 0) begin
+            fail($sformatf("isp_tready rose at core edge %0d after axil_bvalid of the write clearing RUN, with RUN still 0",
+                           ready_rise_edge - zero));
+          end
+          reopen_port();
+        end
+      end
+    join
+
+    // Stripe output against the case, then the word
+    wait_plan(plan_len);
+    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+    if (restore) begin
+      commit_word(addr, coef_words[addr], RESP_OKAY);
+    end else if (starts) begin
+      expect_word(addr, coef_words[addr]);
+    end
+  endtask
+
+  // A start-of-stripe packet waits at the port, closed since the last stripe
+  // ended with RUN at 0. A commit goes ahead, and the stripe that RUN then
+  // lets in runs with the committed word.
+  task automatic held_packet_commit(input logic [7:0] addr);
+    commit_word(addr, ~coef_words[addr], RESP_OKAY);
+    stage_word(addr, coef_words[addr]);
+    plan_add(0, case_tags[0][8:0]);
+    ready_rise_edge  = -1;
+    ready_watch_from = core_edges + 1;
+    isp_mark         = 1'b1;
+    fork
+      isp_send(0, stripe_beats, -1);
+      begin
+        core_cycles(50);
+        if (!isp_mark) begin
+          fail("a start-of-stripe packet was taken while CTRL.RUN was 0");
+        end
+        reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
+        reg_write(REG_COEF_COMMIT, 32'h0, RESP_OKAY);
+        expect_stored(addr, coef_words[addr]);
+        reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
+        if (ready_rise_edge >= 0 || !isp_mark) begin
+          fail("ISP port opened for a start-of-stripe packet while CTRL.RUN was 0");
+        end
+        reopen_port();
+      end
+    join
+    wait_plan(plan_len);
+    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+  endtask
+
+  task automatic stop_sweep();
+    logic [7:0] words [STOP_POINTS];
+    int         request;
+    int         lead;
+
+    // Words that many ROI pixels of the basic stripe use, so that a wrong
+    // one shows in the output
+    words = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h44, 8'h45, 8'h46, 8'h47, 8'h14, 8'h15, 8'h16};
+
+    // Core edges from a write request to its axil_bvalid
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    wait_port_open();
+    cfg_aligned();
+    request = core_edges;
+    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
+    lead = bvalid_rise_edge - request;
+    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+    $display("write request to axil_bvalid: %0d core edges", lead);
+    if (lead < 2 || lead > 20) begin
+      fail($sformatf("bench: write request to axil_bvalid takes %0d core edges", lead));
+      return;
+    end
+
+    for (int offset = STOP_FIRST; offset <= STOP_LAST; offset++) begin
+      stop_point(offset, lead, words[offset - STOP_FIRST]);
+    end
+  endtask
+
   task automatic test_coef();
     logic [255:0] garbage;
     int           basic_counts [4];
@@ -1941,6 +2237,13 @@
       basic_counts[i] = int'(case_config[8 + i]);
     end
 
+    // RUN cleared around a stripe start, then a commit against a packet
+    // that waits since the last stripe
+    stop_sweep();
+    check_case_counters(0, 1 + STOP_POINTS);
+    held_packet_commit(8'h44);
+    check_case_counters(0, 2 + STOP_POINTS);
+
     // A second set, loaded and used by another case
     load_case("seams");
     program_case();
@@ -1954,7 +2257,7 @@
     send_case();
     wait_plan(plan_len);
     check_counters(int'(case_config[8]) + basic_counts[0], int'(case_config[9]) + basic_counts[1],
-                   int'(case_config[10]) + basic_counts[2], int'(case_config[11]) + basic_counts[3], 0, 0, 2);
+                   int'(case_config[10]) + basic_counts[2], int'(case_config[11]) + basic_counts[3], 0, 0, 3 + STOP_POINTS);
   endtask
 
   // --------------------------------------------------------------------------
@@ -2146,7 +2449,7 @@
       "reset_cfg":    watchdog_cycles = 300_000;
       "reset_npu":    watchdog_cycles = 300_000;
       "reset_all":    watchdog_cycles = 3_000_000;
-      "coef":         watchdog_cycles = 500_000;
+      "coef":         watchdog_cycles = 1_000_000;
       "workload":     watchdog_cycles = 600_000;
       "axi":          watchdog_cycles = 250_000;
       default:        watchdog_cycles = 1000;
diff -ruN a/tests/unit/csr_tb.sv b/tests/unit/csr_tb.sv
--- a/tests/unit/csr_tb.sv
+++ b/tests/unit/csr_tb.sv
@@ -146,8 +146,17 @@
   logic [255:0]    lane_rdata = '0;
   logic            lane_rvalid = 1'b0;
   logic            stripe_busy = 1'b0;
+  logic            isp_active = 1'b0;
   logic            isp_waiting = 1'b0;
   logic [6:0]      events = '0;
+  logic            quiet;
+  logic            core_quiet;
+
+  assign core_quiet = quiet;
+
+  // core_quiet, isp_active and quiet connect by name through .*, so that the
+  // bench also builds against a register block without them and fails there
+  // on its own checks.
 
   csr u_csr (
     .clk           (cfg_clk),
@@ -184,7 +193,8 @@
     .coef_rdata    (coef_rdata_cfg),
     .core_busy     (core_busy),
     .core_idle     (core_idle),
-    .counters      (counters)
+    .counters      (counters),
+    .*
   );
 
   csr_core u_csr_core (
@@ -213,7 +223,8 @@
     .ev_row_error   (events[4]),
     .ev_order_error (events[5]),
     .ev_stripe_done (events[6]),
-    .counters       (counters)
+    .counters       (counters),
+    .*
   );
 
   // --------------------------------------------------------------------------
@@ -293,6 +304,30 @@
   end
 
   // --------------------------------------------------------------------------
+  // Quiet flag: one core_clk edge behind its inputs, 0 in reset
+  // --------------------------------------------------------------------------
+  bit         quiet_known = 1'b0;
+  logic [2:0] quiet_inputs;
+  logic       quiet_expected;
+  int         quiet_mismatches = 0;
+
+  always @(posedge core_clk) begin
+    if (core_rst === 1'b1) quiet_known = 1'b1;
+    quiet_inputs   = {core_rst, stripe_busy, isp_active};
+    quiet_expected = ~core_rst & ~stripe_busy & ~isp_active;
+  end
+
+  always @(negedge core_clk) begin
+    if (quiet_known && quiet !== quiet_expected) begin
+      quiet_mismatches++;
+      if (quiet_mismatches <= 5) begin
+        fail($sformatf("quiet is %b, expected %b after core_rst %b, stripe_busy %b, isp_active %b",
+                       quiet, quiet_expected, quiet_inputs[2], quiet_inputs[1], quiet_inputs[0]));
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // AXI4-Lite rules, sampled mid-cycle
   // --------------------------------------------------------------------------
   logic        hold_b = 1'b0;
@@ -709,28 +744,145 @@
     write_expect(A_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
     expect_reg[0] = 32'd0;
 
-    // Stripe in progress
-    @(negedge core_clk);
-    stripe_busy = 1'b1;
+    // Every stripe state, with and without a packet waiting
+    for (int state = 0; state < 8; state++) begin
+      refusal_case(state[0], state[1], state[2]);
+    end
     cfg_cycles(3);
-    read_expect(A_STATUS, 32'd1, OKAY);
-    commit_expect(SLVERR);
-    read_back_expect(SLVERR);
+    read_expect(A_STATUS, 32'd2, OKAY);
+    commit_expect(OKAY);
+  endtask
+
+  // Only a stripe in progress or a start-of-stripe beat taken refuses. A
+  // packet waiting at the closed port clears IDLE but must not refuse.
+  task automatic refusal_case(input logic busy, input logic active, input logic waiting);
+    logic [1:0] expected;
+    int         start_errors;
+    start_errors = errors;
     @(negedge core_clk);
+    stripe_busy = busy;
+    isp_active  = active;
+    isp_waiting = waiting;
+    cfg_cycles(3);
+    read_expect(A_STATUS, {30'd0, ~busy & ~waiting, busy}, OKAY);
+    expected = (busy | active) ? SLVERR : OKAY;
+    stage_word(random_word(), 8'(random32()));
+    commit_expect(expected);
+    read_back_expect(expected);
+    if (errors != start_errors) begin
+      fail($sformatf("stripe_busy %b, isp_active %b, isp_waiting %b: commit and read-back should get %s",
+                     busy, active, waiting, expected == OKAY ? "OKAY" : "SLVERR"));
+    end
+    @(negedge cfg_clk);
     stripe_busy = 1'b0;
+    isp_active  = 1'b0;
+    isp_waiting = 1'b0;
+  endtask
 
-    // Start-of-stripe packet waiting
+  // Commit or read-back with its AW and W taken together at core edge -2,
+  // so that the check is at core edge 0, and the stripe state changed so
+  // that quiet changes at core edge `change`. The check sees the change
+  // only if it lands at edge -1 or earlier.
+  task automatic quiet_timing_case(input bit read_back, input bit use_busy, input bit rising,
+                                   input int change);
+    logic [1:0] resp;
+    logic [1:0] expected;
+    logic       quiet_seen;
+    logic       quiet_at_check;
+    logic       waiting;
+    int         start_writes;
+    int         start_reads;
+    int         wait_count;
+    string      name;
+    name = $sformatf("%s with %s %s so that quiet %s at core edge %0d from the check edge",
+                     read_back ? "COEF_READ" : "COEF_COMMIT", use_busy ? "stripe_busy" : "isp_active",
+                     rising ? "falling" : "rising", rising ? "rises" : "falls", change);
+
+    // Settled start state
+    stage_word(random_word(), 8'(random32()));
+    waiting = random_range(0, 1);
     @(negedge core_clk);
-    isp_waiting = 1'b1;
+    stripe_busy = use_busy & rising;
+    isp_active  = ~use_busy & rising;
+    isp_waiting = waiting;
     cfg_cycles(3);
-    read_expect(A_STATUS, 32'd0, OKAY);
-    commit_expect(SLVERR);
-    read_back_expect(SLVERR);
-    @(negedge core_clk);
+    @(negedge cfg_clk iff (awready && wready));
+    start_writes = write_count;
+    start_reads  = read_count;
+
+    // Core negedge n precedes core edge n - 6 counted from the check edge
+    for (int n = 1; n <= 8; n++) begin
+      @(negedge core_clk);
+      if (n == 4) begin
+        if (!(awready && wready)) fail($sformatf("%s: readies fell while idle", name));
+        awaddr  = read_back ? A_READ : A_COMMIT;
+        awvalid = 1'b1;
+        wdata   = random32();
+        wstrb   = 4'hF;
+        wvalid  = 1'b1;
+      end
+      if (n == 5) begin
+        awvalid = 1'b0;
+        wvalid  = 1'b0;
+        awaddr  = 'x;
+        wdata   = 'x;
+        wstrb   = 'x;
+        bready  = 1'b1;
+      end
+      if (n == 6) quiet_seen = quiet;
+      if (n == 6 + change) begin
+        stripe_busy = use_busy & ~rising;
+        isp_active  = ~use_busy & ~rising;
+      end
+    end
+
+    // Response
+    wait_count = 0;
+    while (!bvalid && wait_count < 100) begin
+      @(negedge cfg_clk);
+      wait_count++;
+    end
+    resp = bvalid ? bresp : 2'bxx;
+    if (!bvalid) fail($sformatf("%s: no write response", name));
+    @(negedge cfg_clk);
+    bready = 1'b0;
+
+    // Expected from the state before the check edge
+    quiet_at_check = (change <= -1) ? rising : ~rising;
+    expected = quiet_at_check ? OKAY : SLVERR;
+    if (quiet_seen !== quiet_at_check) begin
+      fail($sformatf("%s: quiet before the check edge is %b, expected %b", name, quiet_seen, quiet_at_check));
+    end
+    if (resp !== expected) fail($sformatf("%s: bresp %b, expected %b", name, resp, expected));
+    if (read_back) begin
+      if (expected == OKAY && read_count != start_reads + 1) fail($sformatf("%s: not exactly one read", name));
+      if (expected == SLVERR && read_count != start_reads) fail($sformatf("%s: refused read-back read", name));
+      if (resp === OKAY) begin
+        for (int i = 0; i < 8; i++) begin
+          expect_reg[6+i] = store[expect_reg[14][7:0]][32*i +: 32];
+        end
+      end
+    end else begin
+      if (expected == OKAY && (write_count != start_writes + 1 || last_write_data !== staged())) begin
+        fail($sformatf("%s: not exactly one write of the staged word", name));
+      end
+      if (expected == SLVERR && write_count != start_writes) fail($sformatf("%s: refused commit wrote", name));
+    end
+
+    @(negedge cfg_clk);
+    stripe_busy = 1'b0;
+    isp_active  = 1'b0;
     isp_waiting = 1'b0;
+  endtask
+
+  task automatic test_quiet_timing();
+    for (int pass = 0; pass < 8; pass++) begin
+      for (int change = -5; change <= 2; change++) begin
+        quiet_timing_case(pass[0], pass[1], pass[2], change);
+      end
+    end
     cfg_cycles(3);
-    read_expect(A_STATUS, 32'd2, OKAY);
-    commit_expect(OKAY);
+    check_cfg_registers("after quiet timing");
   endtask
 
   task automatic pulse_events(input int count [7]);
@@ -788,8 +940,20 @@
     int start_reads;
     start_writes = write_count;
     start_reads  = read_count;
+    @(negedge core_clk);
+    stripe_busy = 1'b1;
+    isp_active  = 1'b1;
     fork
       pulse_reset(1'b1, 1'b0, 300000);
+
+      // Stripe flags held into the reset, then dropped as the receiver would
+      begin
+        @(negedge core_clk iff core_rst);
+        repeat (6) @(negedge core_clk);
+        stripe_busy = 1'b0;
+        isp_active  = 1'b0;
+      end
+
       begin
         @(negedge cfg_clk iff core_rst_cfg);
         read_expect(A_STATUS, 32'd0, SLVERR);
@@ -927,13 +1091,25 @@
     expect_reg[2] = 32'h11223344;
     check_cfg_registers("after access at release");
 
-    // First access after a core reset
+    // First accesses after a core reset that drops a stripe
+    stage_word(random_word(), 8'(random32()));
+    @(negedge core_clk);
+    stripe_busy = 1'b1;
+    isp_active  = 1'b1;
     fork
       pulse_reset(1'b1, 1'b0, 16000);
       begin
+        @(negedge core_clk iff core_rst);
+        stripe_busy = 1'b0;
+        isp_active  = 1'b0;
+      end
+      begin
         @(negedge cfg_clk iff core_rst_cfg);
         @(negedge cfg_clk iff !core_rst_cfg);
-        read_expect(A_STATUS, 32'd2, OKAY);
+        fork
+          read_expect(A_STATUS, 32'd2, OKAY);
+          commit_expect(OKAY);
+        join
       end
     join
   endtask
@@ -1023,7 +1199,7 @@
       check_ready_rise();
     join
     cfg_cycles(4);
-    if ($isunknown({ack_toggle, coef_write, coef_read, core_busy, core_idle, counters})) begin
+    if ($isunknown({ack_toggle, coef_write, coef_read, core_busy, core_idle, quiet, counters})) begin
       fail("unknown core-side output after reset");
     end
 
@@ -1034,6 +1210,7 @@
     test_rows();
     test_commit_and_read();
     test_refusals();
+    test_quiet_timing();
     ready_chance = 100;
     test_concurrent();
     ready_chance = 40;
@@ -1049,6 +1226,7 @@
     test_access_at_release();
     test_both_resets();
 
+    if (quiet_mismatches > 5) fail($sformatf("quiet differed in %0d cycles in all", quiet_mismatches));
     $display("coefficient writes %0d, reads %0d, time %0t ps", write_count, read_count, $time);
     if (errors == 0) begin
       $display("UNIT PASS");
diff -ruN a/tests/unit/input_tb.sv b/tests/unit/input_tb.sv
--- a/tests/unit/input_tb.sv
+++ b/tests/unit/input_tb.sv
@@ -246,12 +246,17 @@
     end
   endtask
 
+  int          start_edge = -1;
+
   always @(posedge clk) begin
     // Beat taken
     if (isp_tvalid && isp_tready) begin
       if (beat_idx == 0 && cur.plane < 2) begin
         row_started(cur);
       end
+      if (beat_idx == 0 && cur.user[0]) begin
+        start_edge = cycle + 1;
+      end
       beat_idx = beat_idx + 1;
       if (beat_idx == cur.beats) begin
         have_pkt = 0;
@@ -681,6 +686,174 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // run against the port between stripes
+  // --------------------------------------------------------------------------
+  // Between two edges, cycle holds the index of the edge before. run
+  // changes just after the edge at which it is set.
+
+  // Port open between stripes with nothing offered
+  task automatic wait_open();
+    int timeout;
+    timeout = 0;
+    @(negedge clk);
+    while (!(isp_tready && !isp_tvalid && !have_pkt && pkt_queue.size() == 0)) begin
+      @(negedge clk);
+      if (++timeout > 2000) begin
+        fail("port did not open between stripes with run set");
+        return;
+      end
+    end
+  endtask
+
+  // Next stripe of 32 rows, checked as its start-of-stripe beat is taken
+  task automatic next_stripe(input int seq, input logic [9:0] user);
+    exp_user   = user;
+    exp_rows   = 11'd32;
+    cur_seq    = seq;
+    cur_rows   = 32;
+    started    = '{0, 0};
+    start_edge = -1;
+    enqueue_stripe(seq, 32, user, -1, -1, -1, 0);
+  endtask
+
+  task automatic play_stripe(input int starts_so_far);
+    int timeout;
+    timeout = 0;
+    while (got_starts < starts_so_far && timeout < 100) begin
+      @(negedge clk);
+      timeout++;
+    end
+    if (got_starts != starts_so_far) begin
+      fail($sformatf("%0d stripe starts, %0d expected", got_starts, starts_so_far));
+      return;
+    end
+    process_stripe(0, 0, 10);
+    finish_stripe(starts_so_far);
+  endtask
+
+  // run set with a start-of-stripe packet waiting: the port opens one edge
+  // later and the beat is taken at the next edge
+  task automatic run_again();
+    int rise;
+    rise = cycle + 1;
+    @(posedge clk);
+    run_drive <= 1'b1;
+    @(negedge clk);
+    if (isp_tready !== 1'b0 || start_edge >= 0) begin
+      fail("port open at the edge at which run rose");
+    end
+    @(negedge clk);
+    if (isp_tready !== 1'b1) begin
+      fail("port not open one edge after run rose");
+    end
+    repeat (3) @(negedge clk);
+    if (start_edge != rise + 2) begin
+      fail($sformatf("waiting start-of-stripe beat taken at edge %0d after run rose, 2 expected",
+                     (start_edge < 0) ? -1 : start_edge - rise));
+    end
+  endtask
+
+  // run falls at edge zero with the port open between stripes, and a
+  // start-of-stripe beat is offered so that an open port takes it at edge
+  // zero + offset
+  task automatic run_fall_point(input int offset, input int seq, input logic [9:0] user);
+    int zero;
+    int starts_before;
+    bit closed;
+    wait_open();
+    starts_before = got_starts;
+    zero   = cycle + 6;
+    closed = 1'b1;
+    while (cycle < zero + 8) begin
+      if (cycle == zero + offset - 2) begin
+        next_stripe(seq, user);
+      end
+      if (cycle == zero - 1) begin
+        @(posedge clk);
+        run_drive <= 1'b0;
+      end
+      @(negedge clk);
+      if (cycle == zero && offset >= 1 && isp_tready !== 1'b1) begin
+        fail($sformatf("port closed at the edge at which run fell, beat offered for edge %0d", offset));
+      end
+      if (cycle > zero && offset >= 2 && closed && isp_tready !== 1'b0) begin
+        fail($sformatf("port open at edge %0d after run fell, beat offered for edge %0d", cycle - zero, offset));
+        closed = 1'b0;
+      end
+    end
+
+    if (offset <= 1) begin
+      // Taken, the stripe runs with run at 0
+      if (start_edge < 0) begin
+        fail($sformatf("start-of-stripe beat offered for edge %0d after run fell not taken", offset));
+      end else if (start_edge != zero + offset) begin
+        fail($sformatf("start-of-stripe beat offered for edge %0d after run fell taken at edge %0d",
+                       offset, start_edge - zero));
+      end
+    end else begin
+      // Held until run is set again
+      repeat (20) @(negedge clk);
+      if (start_edge >= 0) begin
+        fail($sformatf("start-of-stripe beat offered for edge %0d after run fell taken at edge %0d with run at 0",
+                       offset, start_edge - zero));
+      end else begin
+        if (!waiting || isp_tready) begin
+          fail("start-of-stripe packet not held while run is 0");
+        end
+        run_again();
+      end
+    end
+    run_drive <= 1'b1;
+    play_stripe(starts_before + 1);
+  endtask
+
+  // run falls with nothing offered: the port closes, packets without start
+  // of stripe are still taken and dropped, and the next start of stripe waits
+  task automatic run_fall_junk(input int seq, input logic [9:0] user);
+    int zero;
+    int starts_before;
+    int orders_before;
+    int timeout;
+    wait_open();
+    starts_before = got_starts;
+    zero = cycle + 2;
+    while (cycle < zero - 1) begin
+      @(negedge clk);
+    end
+    @(posedge clk);
+    run_drive <= 1'b0;
+    @(negedge clk);
+    @(negedge clk);
+    if (isp_tready !== 1'b0) begin
+      fail("port open one edge after run fell with nothing offered");
+    end
+
+    // Packets without start of stripe
+    orders_before = got_order_errors;
+    enqueue_junk(2, 60);
+    timeout = 0;
+    while ((have_pkt || pkt_queue.size() > 0) && timeout < 1000) begin
+      @(negedge clk);
+      timeout++;
+    end
+    repeat (10) @(negedge clk);
+    if (have_pkt || pkt_queue.size() > 0 || got_order_errors != orders_before + 2) begin
+      fail($sformatf("%0d of 2 packets without start of stripe dropped while run is 0", got_order_errors - orders_before));
+    end
+
+    // Start of stripe held until run is set
+    next_stripe(seq, user);
+    repeat (30) @(negedge clk);
+    if (start_edge >= 0 || isp_tready || !waiting) begin
+      fail("start-of-stripe packet not held after packets dropped while run is 0");
+    end else begin
+      run_again();
+    end
+    run_drive <= 1'b1;
+    play_stripe(starts_before + 1);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Sequence
   // --------------------------------------------------------------------------
   initial begin
@@ -779,9 +952,17 @@
     finish_stripe(5);
     repeat (200) @(posedge clk);
 
+    // run falling around a start-of-stripe beat, port open between stripes
+    rows_cfg_drive <= 11'd32;
+    gap_percent = 0;
+    for (int offset = -3; offset <= 4; offset++) begin
+      run_fall_point(offset, 10 + offset, {4'(offset + 8), 2'd0, 3'd7, 1'b1});
+    end
+    run_fall_junk(20, {4'd15, 2'd2, 3'd3, 1'b1});
+
     // Totals
-    if (got_starts != 5) begin
-      fail($sformatf("%0d stripe starts, expected 5", got_starts));
+    if (got_starts != 14) begin
+      fail($sformatf("%0d stripe starts, expected 14", got_starts));
     end
     if (got_order_errors != exp_order_errors) begin
       fail($sformatf("%0d order errors, expected %0d", got_order_errors, exp_order_errors));
