// ============================================================================
// csr_tb.sv : configuration registers unit testbench
// ============================================================================
`timescale 1ps/1ps

module csr_tb;

  localparam int CORE_HALF = 357;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CTRL    = 12'h004;
  localparam logic [11:0] A_ROWS    = 12'h008;
  localparam logic [11:0] A_STATUS  = 12'h00C;
  localparam logic [11:0] A_TAPS    = 12'h010;
  localparam logic [11:0] A_DATA    = 12'h020;
  localparam logic [11:0] A_ADDR    = 12'h040;
  localparam logic [11:0] A_COMMIT  = 12'h044;
  localparam logic [11:0] A_READ    = 12'h048;
  localparam logic [11:0] A_COUNTER = 12'h050;

  // --------------------------------------------------------------------------
  // Seeded random numbers, the same in every simulator
  // --------------------------------------------------------------------------
  int unsigned random_state = 1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    if (high < low) return low;
    return low + random32() % (high - low + 1);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks: cfg_clk is core_clk divided by two, rising edges aligned
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    forever begin
      #CORE_HALF;
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
      core_clk = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets as at the top level. The two-stage synchronizers here let a first
  // stage that sees the pin change resolve one cycle late at random, as a
  // metastable flip-flop may, so that the reset skews between domains reach
  // their worst case.
  // --------------------------------------------------------------------------
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n  = 1'b0;
  logic [1:0] core_sync = 2'bxx;
  logic [1:0] cfg_sync = 2'bxx;
  logic [1:0] core_cfg_sync = 2'bxx;
  logic       core_rst;
  logic       cfg_rst;
  logic       core_rst_cfg;

  time core_pin_change = 0;
  time cfg_pin_change  = 0;

  always @(core_rst_n) core_pin_change = $time;
  always @(cfg_rst_n) cfg_pin_change = $time;

  // A pin that changed within the last period may be caught one edge late
  function automatic logic [1:0] sync_step(input logic [1:0] stages, input logic pin,
                                           input time changed, input int period);
    logic first;
    first = stages[0];
    if (pin !== first && !($time - changed < period && random_range(0, 1) == 0)) first = pin;
    return {stages[0], first};
  endfunction

  always @(posedge core_clk) begin
    core_sync <= sync_step(core_sync, core_rst_n, core_pin_change, 2 * CORE_HALF);
  end

  always @(posedge cfg_clk) begin
    cfg_sync      <= sync_step(cfg_sync, cfg_rst_n, cfg_pin_change, 4 * CORE_HALF);
    core_cfg_sync <= sync_step(core_cfg_sync, core_rst_n, core_pin_change, 4 * CORE_HALF);
  end

  assign core_rst     = ~core_sync[1];
  assign cfg_rst      = ~cfg_sync[1];
  assign core_rst_cfg = ~core_cfg_sync[1];

  // --------------------------------------------------------------------------
  // DUT
  // --------------------------------------------------------------------------
  logic [11:0]     awaddr = '0;
  logic            awvalid = 1'b0;
  logic            awready;
  logic [31:0]     wdata = '0;
  logic [3:0]      wstrb = '0;
  logic            wvalid = 1'b0;
  logic            wready;
  logic [1:0]      bresp;
  logic            bvalid;
  logic            bready = 1'b0;
  logic [11:0]     araddr = '0;
  logic            arvalid = 1'b0;
  logic            arready;
  logic [31:0]     rdata;
  logic [1:0]      rresp;
  logic            rvalid;
  logic            rready = 1'b0;

  logic            run;
  logic [10:0]     rows;
  logic [31:0]     luma_taps0;
  logic [31:0]     luma_taps1;
  logic [31:0]     chroma_taps0;
  logic [31:0]     chroma_taps1;
  logic [255:0]    coef_data;
  logic [7:0]      coef_addr_cfg;
  logic            commit_toggle;
  logic            read_toggle;
  logic            ack_toggle;
  logic [255:0]    coef_rdata_cfg;
  logic            core_busy;
  logic            core_idle;
  logic [16*7-1:0] counters;

  logic            coef_write;
  logic            coef_read;
  logic [7:0]      coef_addr;
  logic [255:0]    coef_wdata;
  logic [255:0]    lane_rdata = '0;
  logic            lane_rvalid = 1'b0;
  logic            stripe_busy = 1'b0;
  logic            isp_waiting = 1'b0;
  logic [6:0]      events = '0;

  csr u_csr (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .core_rst      (core_rst_cfg),
    .axil_awaddr   (awaddr),
    .axil_awvalid  (awvalid),
    .axil_awready  (awready),
    .axil_wdata    (wdata),
    .axil_wstrb    (wstrb),
    .axil_wvalid   (wvalid),
    .axil_wready   (wready),
    .axil_bresp    (bresp),
    .axil_bvalid   (bvalid),
    .axil_bready   (bready),
    .axil_araddr   (araddr),
    .axil_arvalid  (arvalid),
    .axil_arready  (arready),
    .axil_rdata    (rdata),
    .axil_rresp    (rresp),
    .axil_rvalid   (rvalid),
    .axil_rready   (rready),
    .run           (run),
    .rows          (rows),
    .luma_taps0    (luma_taps0),
    .luma_taps1    (luma_taps1),
    .chroma_taps0  (chroma_taps0),
    .chroma_taps1  (chroma_taps1),
    .coef_data     (coef_data),
    .coef_addr     (coef_addr_cfg),
    .commit_toggle (commit_toggle),
    .read_toggle   (read_toggle),
    .ack_toggle    (ack_toggle),
    .coef_rdata    (coef_rdata_cfg),
    .core_busy     (core_busy),
    .core_idle     (core_idle),
    .counters      (counters)
  );

  csr_core u_csr_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .commit_toggle  (commit_toggle),
    .read_toggle    (read_toggle),
    .coef_data      (coef_data),
    .coef_addr_cfg  (coef_addr_cfg),
    .ack_toggle     (ack_toggle),
    .coef_rdata_cfg (coef_rdata_cfg),
    .coef_write     (coef_write),
    .coef_read      (coef_read),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (lane_rdata),
    .coef_rvalid    (lane_rvalid),
    .stripe_busy    (stripe_busy),
    .isp_waiting    (isp_waiting),
    .busy           (core_busy),
    .idle           (core_idle),
    .ev_map_miss    (events[0]),
    .ev_map_short   (events[1]),
    .ev_map_dropped (events[2]),
    .ev_map_extra   (events[3]),
    .ev_row_error   (events[4]),
    .ev_order_error (events[5]),
    .ev_stripe_done (events[6]),
    .counters       (counters)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Lane 0 coefficient store model (core_clk, sampled mid-cycle)
  // --------------------------------------------------------------------------
  logic [255:0] store [256];
  int           write_count = 0;
  int           read_count = 0;
  logic [7:0]   last_write_addr;
  logic [255:0] last_write_data;

  initial begin
    for (int i = 0; i < 256; i++) begin
      store[i] = random_word();
    end
  end

  initial begin
    int          delay;
    logic [7:0]  address;
    delay = -1;
    forever begin
      @(negedge core_clk);
      lane_rvalid = 1'b0;
      if (core_rst) begin
        delay = -1;
      end else begin
        if (coef_write) begin
          store[coef_addr] = coef_wdata;
          last_write_addr  = coef_addr;
          last_write_data  = coef_wdata;
          write_count++;
        end
        if (coef_read) begin
          read_count++;
          address = coef_addr;
          delay   = random_range(1, 5);
        end else if (delay > 0) begin
          delay--;
        end else if (delay == 0) begin
          lane_rvalid = 1'b1;
          lane_rdata  = store[address];
          delay       = -1;
        end
      end
    end
  end

  // One-cycle strobes, never together, never in reset
  logic previous_write = 1'b0;
  logic previous_read  = 1'b0;

  always @(negedge core_clk) begin
    if (coef_write & previous_write) fail("coef_write longer than one cycle");
    if (coef_read & previous_read) fail("coef_read longer than one cycle");
    if (coef_write & coef_read) fail("coef_write with coef_read");
    previous_write = coef_write;
    previous_read  = coef_read;
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite rules, sampled mid-cycle
  // --------------------------------------------------------------------------
  logic        hold_b = 1'b0;
  logic        hold_r = 1'b0;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  bit cfg_reset_applied = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst === 1'b1) cfg_reset_applied = 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (!cfg_reset_applied) begin
      hold_b = 1'b0;
      hold_r = 1'b0;
    end else if (cfg_rst) begin
      if (awready | wready | arready) fail("ready high in reset");
      hold_b = 1'b0;
      hold_r = 1'b0;
    end else begin
      if (hold_b && (!bvalid || bresp !== held_bresp)) fail("write response dropped or changed");
      if (hold_r && (!rvalid || rresp !== held_rresp || rdata !== held_rdata)) fail("read response dropped or changed");
      hold_b     = bvalid & ~bready;
      hold_r     = rvalid & ~rready;
      held_bresp = bresp;
      held_rresp = rresp;
      held_rdata = rdata;
    end
    if (cfg_reset_applied) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) fail("unknown AXI control output");
      if (!cfg_rst && $isunknown({bresp, rresp, rdata})) fail("unknown AXI response");
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  int ready_chance = 70;
  bit abandon = 1'b0;

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  task automatic send_aw(input logic [11:0] addr);
    awaddr  = addr;
    awvalid = 1'b1;
    while (!awready && !abandon) @(negedge cfg_clk);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    awaddr  = 'x;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb);
    wdata  = data;
    wstrb  = strb;
    wvalid = 1'b1;
    while (!wready && !abandon) @(negedge cfg_clk);
    @(negedge cfg_clk);
    wvalid = 1'b0;
    wdata  = 'x;
    wstrb  = 'x;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp);
    int order;
    int wait_count;
    bit aw_sent;
    bit w_sent;
    aw_sent = 1'b0;
    w_sent  = 1'b0;
    order   = random_range(0, 2);
    fork
      begin
        if (order == 1) wait (w_sent);
        cfg_cycles(random_range(0, 2));
        send_aw(addr);
        aw_sent = 1'b1;
      end
      begin
        if (order == 0) wait (aw_sent);
        cfg_cycles(random_range(0, 2));
        send_w(data, strb);
        w_sent = 1'b1;
      end
    join
    wait_count = 0;
    resp = 2'bxx;
    while (!abandon) begin
      bready = (random_range(1, 100) <= ready_chance);
      if (bvalid && bready) begin
        resp = bresp;
        @(negedge cfg_clk);
        bready = 1'b0;
        break;
      end
      @(negedge cfg_clk);
      wait_count++;
      if (wait_count > 2000) begin
        fail($sformatf("no write response at 0x%03h", addr));
        break;
      end
    end
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int wait_count;
    cfg_cycles(random_range(0, 1));
    araddr  = addr;
    arvalid = 1'b1;
    while (!arready) @(negedge cfg_clk);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    araddr  = 'x;
    wait_count = 0;
    forever begin
      rready = (random_range(1, 100) <= ready_chance);
      if (rvalid && rready) begin
        data = rdata;
        resp = rresp;
        @(negedge cfg_clk);
        rready = 1'b0;
        break;
      end
      @(negedge cfg_clk);
      wait_count++;
      if (wait_count > 2000) begin
        fail($sformatf("no read response at 0x%03h", addr));
        break;
      end
    end
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected) fail($sformatf("write 0x%03h <= 0x%08h strb %h: bresp %b, expected %b",
                                           addr, data, strb, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected || data !== expected_data) begin
      fail($sformatf("read 0x%03h: 0x%08h %b, expected 0x%08h %b",
                     addr, data, resp, expected_data, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference of the cfg-side registers
  // --------------------------------------------------------------------------
  logic [31:0] expect_reg [19];

  function automatic int reg_index(input logic [11:0] addr);
    if (addr == A_CTRL) return 0;
    if (addr == A_ROWS) return 1;
    if (addr >= A_TAPS && addr < A_DATA) return 2 + (addr - A_TAPS) / 4;
    if (addr >= A_DATA && addr < A_ADDR) return 6 + (addr - A_DATA) / 4;
    if (addr == A_ADDR) return 14;
    return -1;
  endfunction

  function automatic logic [11:0] reg_address(input int index);
    if (index == 0) return A_CTRL;
    if (index == 1) return A_ROWS;
    if (index < 6) return 12'(A_TAPS + 4 * (index - 2));
    if (index < 14) return 12'(A_DATA + 4 * (index - 6));
    return A_ADDR;
  endfunction

  task automatic expect_defaults();
    expect_reg[0] = 32'd0;
    expect_reg[1] = 32'd1080;
    expect_reg[2] = 32'hF93C0DFE;
    expect_reg[3] = 32'hFE0D3CF9;
    expect_reg[4] = 32'hF93C0DFE;
    expect_reg[5] = 32'hFE0D3CF9;
    for (int i = 6; i < 15; i++) begin
      expect_reg[i] = 32'd0;
    end
  endtask

  task automatic check_cfg_registers(input string when);
    logic [31:0] data;
    logic [1:0]  resp;
    for (int i = 0; i < 15; i++) begin
      axi_read(reg_address(i), data, resp);
      if (resp !== OKAY || data !== expect_reg[i]) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h %b, expected 0x%08h",
                       when, reg_address(i), data, resp, expect_reg[i]));
      end
    end
    read_expect(A_ID, 32'h53525501, OKAY);
    if (run !== expect_reg[0][0] || rows !== expect_reg[1][10:0]
        || luma_taps0 !== expect_reg[2] || luma_taps1 !== expect_reg[3]
        || chroma_taps0 !== expect_reg[4] || chroma_taps1 !== expect_reg[5]
        || coef_addr_cfg !== expect_reg[14][7:0]) begin
      fail($sformatf("%s: register outputs differ from reads", when));
    end
    for (int i = 0; i < 8; i++) begin
      if (coef_data[32*i +: 32] !== expect_reg[6+i]) fail($sformatf("%s: coef_data word %0d", when, i));
    end
  endtask

  task automatic stage_word(input logic [255:0] value, input logic [7:0] address);
    for (int i = 0; i < 8; i++) begin
      write_expect(12'(A_DATA + 4 * i), value[32*i +: 32], 4'hF, OKAY);
      expect_reg[6+i] = value[32*i +: 32];
    end
    write_expect(A_ADDR, {24'd0, address}, 4'hF, OKAY);
    expect_reg[14] = {24'd0, address};
  endtask

  function automatic logic [255:0] staged();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = expect_reg[6+i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Reset helpers
  // --------------------------------------------------------------------------
  task automatic pulse_reset(input bit core, input bit cfg, input int length_ps);
    if (core) core_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(length_ps);
    if (core) core_rst_n = 1'b1;
    if (cfg) cfg_rst_n = 1'b1;
  endtask

  // Readies rise 2 to 8 edges after the synchronized release
  task automatic check_ready_rise();
    int edges;
    int rise [3];
    @(negedge cfg_clk iff (cfg_rst == 1'b0));
    rise = '{-1, -1, -1};
    for (edges = 0; edges <= 8; edges++) begin
      if (awready && rise[0] < 0) rise[0] = edges;
      if (wready && rise[1] < 0) rise[1] = edges;
      if (arready && rise[2] < 0) rise[2] = edges;
      if (edges < 8) @(negedge cfg_clk);
    end
    foreach (rise[i]) begin
      if (rise[i] < 2) fail($sformatf("ready %0d rose %0d edges after release", i, rise[i]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_reset_values();
    logic [31:0] data;
    logic [1:0]  resp;
    expect_defaults();
    check_cfg_registers("after reset");
    read_expect(A_STATUS, 32'd2, OKAY);
    read_expect(A_COMMIT, 32'd0, OKAY);
    read_expect(A_READ, 32'd0, OKAY);
    for (int k = 0; k < 7; k++) begin
      read_expect(12'(A_COUNTER + 4 * k), 32'd0, OKAY);
    end
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int pass = 0; pass < 4; pass++) begin
      for (int i = 0; i < 15; i++) begin
        value = random32();
        if (i == 1) begin
          value = 32'(8 * random_range(4, 135));
          expect_reg[i] = value;
        end else if (i == 0) begin
          expect_reg[i] = {31'd0, value[0]};
        end else if (i == 14) begin
          expect_reg[i] = {24'd0, value[7:0]};
        end else begin
          expect_reg[i] = value;
        end
        write_expect(reg_address(i), value, 4'hF, OKAY);
      end
      check_cfg_registers($sformatf("read/write pass %0d", pass));
    end
    write_expect(A_CTRL, 32'd0, 4'hF, OKAY);
    expect_reg[0] = 32'd0;
  endtask

  task automatic test_read_only_and_unmapped();
    logic [11:0] unmapped [10] = '{12'h04C, 12'h06C, 12'h070, 12'h0FC, 12'h100, 12'h800,
                                   12'hFFC, 12'h002, 12'h005, 12'h043};
    // Writes to read-only registers are ignored
    write_expect(A_ID, 32'h0, 4'hF, OKAY);
    write_expect(A_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    for (int k = 0; k < 7; k++) begin
      write_expect(12'(A_COUNTER + 4 * k), 32'h1234, 4'hF, OKAY);
    end
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], random32(), 4'hF, SLVERR);
      read_expect(unmapped[i], 32'd0, SLVERR);
    end
    check_cfg_registers("after read-only and unmapped writes");
    read_expect(A_STATUS, 32'd2, OKAY);
    for (int k = 0; k < 7; k++) begin
      read_expect(12'(A_COUNTER + 4 * k), 32'd0, OKAY);
    end
    if (write_count != 0) fail("coefficient write from an ordinary access");
  endtask

  task automatic test_strobes();
    logic [3:0] partial [6] = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
    int start_writes;
    start_writes = write_count;
    for (int i = 0; i < 15; i++) begin
      foreach (partial[p]) begin
        write_expect(reg_address(i), i == 1 ? 32'd64 : random32(), partial[p], SLVERR);
      end
    end
    write_expect(A_COMMIT, 32'd1, 4'h7, SLVERR);
    write_expect(A_READ, 32'd1, 4'h0, SLVERR);
    check_cfg_registers("after partial strobes");
    cfg_cycles(10);
    if (write_count != start_writes || read_count != 0) fail("coefficient access from a partial write");
  endtask

  task automatic test_rows();
    logic [31:0] bad [12] = '{32'd0, 32'd8, 32'd24, 32'd31, 32'd33, 32'd36, 32'd1081, 32'd1084,
                              32'd1088, 32'd2047, 32'h0000_0C38, 32'h8000_0438};
    logic [31:0] good [5] = '{32'd32, 32'd40, 32'd1072, 32'd1080, 32'd520};
    foreach (good[i]) begin
      write_expect(A_ROWS, good[i], 4'hF, OKAY);
      expect_reg[1] = good[i];
      read_expect(A_ROWS, good[i], OKAY);
      foreach (bad[j]) begin
        if ((i + j) % 3 == 0) begin
          write_expect(A_ROWS, bad[j], 4'hF, SLVERR);
          read_expect(A_ROWS, good[i], OKAY);
        end
      end
    end
    foreach (bad[j]) begin
      write_expect(A_ROWS, bad[j], 4'hF, SLVERR);
    end
    read_expect(A_ROWS, expect_reg[1], OKAY);
    if (rows !== expect_reg[1][10:0]) fail("rows output");
  endtask

  task automatic commit_expect(input logic [1:0] expected);
    int start_writes;
    start_writes = write_count;
    write_expect(A_COMMIT, random32(), 4'hF, expected);
    if (expected == OKAY) begin
      if (write_count != start_writes + 1) fail("commit did not write exactly once");
      if (last_write_addr !== expect_reg[14][7:0] || last_write_data !== staged()) begin
        fail("commit wrote the wrong word or address");
      end
    end else if (write_count != start_writes) begin
      fail("refused commit wrote");
    end
  endtask

  task automatic read_back_expect(input logic [1:0] expected);
    int           start_reads;
    logic [255:0] staged_before;
    start_reads = read_count;
    staged_before = staged();
    write_expect(A_READ, random32(), 4'hF, expected);
    if (expected == OKAY) begin
      if (read_count != start_reads + 1) fail("read-back did not read exactly once");
      for (int i = 0; i < 8; i++) begin
        expect_reg[6+i] = store[expect_reg[14][7:0]][32*i +: 32];
      end
    end else if (read_count != start_reads) begin
      fail("refused read-back read");
    end
    check_cfg_registers("after read-back");
  endtask

  task automatic test_commit_and_read();
    logic [255:0] value;
    logic [7:0]   address;
    for (int n = 0; n < 12; n++) begin
      value   = random_word();
      address = 8'(random32());
      stage_word(value, address);
      commit_expect(OKAY);
      if (store[address] !== value) fail("store does not hold the committed word");
      stage_word(random_word(), address);
      read_back_expect(OKAY);
      if (staged() !== value) fail("read-back differs from the committed word");
      stage_word(random_word(), 8'(random32()));
      read_back_expect(OKAY);
    end
  endtask

  task automatic test_refusals();
    // RUN set
    write_expect(A_CTRL, 32'd1, 4'hF, OKAY);
    expect_reg[0] = 32'd1;
    read_expect(A_STATUS, 32'd2, OKAY);
    stage_word(random_word(), 8'd7);
    commit_expect(SLVERR);
    read_back_expect(SLVERR);
    write_expect(A_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_reg[0] = 32'd0;

    // Stripe in progress
    @(negedge core_clk);
    stripe_busy = 1'b1;
    cfg_cycles(3);
    read_expect(A_STATUS, 32'd1, OKAY);
    commit_expect(SLVERR);
    read_back_expect(SLVERR);
    @(negedge core_clk);
    stripe_busy = 1'b0;

    // Start-of-stripe packet waiting
    @(negedge core_clk);
    isp_waiting = 1'b1;
    cfg_cycles(3);
    read_expect(A_STATUS, 32'd0, OKAY);
    commit_expect(SLVERR);
    read_back_expect(SLVERR);
    @(negedge core_clk);
    isp_waiting = 1'b0;
    cfg_cycles(3);
    read_expect(A_STATUS, 32'd2, OKAY);
    commit_expect(OKAY);
  endtask

  task automatic pulse_events(input int count [7]);
    int left [7];
    bit any;
    left = count;
    do begin
      @(negedge core_clk);
      any = 1'b0;
      for (int k = 0; k < 7; k++) begin
        events[k] = (left[k] > 0) && (random_range(0, 3) != 0);
        if (events[k]) left[k]--;
        any |= (left[k] > 0);
      end
    end while (any);
    @(negedge core_clk);
    events = '0;
  endtask

  task automatic test_counters();
    int count [7];
    for (int k = 0; k < 7; k++) begin
      count[k] = random_range(1, 40) + k;
    end
    pulse_events(count);
    cfg_cycles(2);
    for (int k = 0; k < 7; k++) begin
      read_expect(12'(A_COUNTER + 4 * k), 32'(count[k]), OKAY);
    end

    // Saturation
    @(negedge core_clk);
    for (int n = 0; n < 70000; n++) begin
      events[0] = 1'b1;
      events[2] = (n < 65534 - count[2]);
      @(negedge core_clk);
    end
    events = '0;
    cfg_cycles(2);
    read_expect(A_COUNTER, 32'h0000FFFF, OKAY);
    read_expect(12'(A_COUNTER + 8), 32'h0000FFFE, OKAY);
    @(negedge core_clk);
    events[2] = 1'b1;
    @(negedge core_clk);
    events[2] = 1'b1;
    @(negedge core_clk);
    events = '0;
    cfg_cycles(2);
    read_expect(12'(A_COUNTER + 8), 32'h0000FFFF, OKAY);
  endtask

  // Core reset alone: core-side registers answer SLVERR, cfg registers stay
  task automatic test_core_reset();
    int start_writes;
    int start_reads;
    start_writes = write_count;
    start_reads  = read_count;
    fork
      pulse_reset(1'b1, 1'b0, 300000);
      begin
        @(negedge cfg_clk iff core_rst_cfg);
        read_expect(A_STATUS, 32'd0, SLVERR);
        read_expect(A_COMMIT, 32'd0, SLVERR);
        write_expect(A_COMMIT, 32'd1, 4'hF, SLVERR);
        write_expect(A_READ, 32'd1, 4'hF, SLVERR);
        write_expect(12'(A_COUNTER + 4), 32'd1, 4'hF, SLVERR);
        read_expect(12'(A_COUNTER + 24), 32'd0, SLVERR);
        write_expect(12'(A_TAPS + 4), 32'h01020304, 4'hF, OKAY);
        expect_reg[3] = 32'h01020304;
        read_expect(A_ID, 32'h53525501, OKAY);
        if (!core_rst_cfg) fail("core reset ended before the accesses");
      end
    join
    @(negedge cfg_clk iff !core_rst_cfg);
    check_cfg_registers("after core reset");
    read_expect(A_STATUS, 32'd2, OKAY);
    for (int k = 0; k < 7; k++) begin
      read_expect(12'(A_COUNTER + 4 * k), 32'd0, OKAY);
    end
    if (write_count != start_writes || read_count != start_reads) fail("coefficient access during core reset");
    stage_word(random_word(), 8'd200);
    commit_expect(OKAY);
    read_back_expect(OKAY);
  endtask

  // Core reset at every point of a commit or read-back handshake
  task automatic test_core_reset_sweep(input bit read_back);
    logic [255:0] value;
    logic [255:0] staged_before;
    logic [1:0]   resp;
    int           start_writes;
    int           start_reads;
    int           okay_count;
    int           error_count;
    okay_count  = 0;
    error_count = 0;
    for (int offset = 0; offset < 224; offset++) begin
      value = random_word();
      stage_word(value, 8'(random32()));
      staged_before       = staged();
      start_writes = write_count;
      start_reads  = read_count;
      fork
        axi_write(read_back ? A_READ : A_COMMIT, 32'd1, 4'hF, resp);
        begin
          @(negedge cfg_clk iff (wvalid | awvalid));
          #(offset * 71 + random_range(0, 70));
          pulse_reset(1'b1, 1'b0, 16000 + random_range(0, 4000));
        end
      join
      @(negedge cfg_clk iff !core_rst_cfg);
      cfg_cycles(2);
      if (resp === OKAY) begin
        okay_count++;
        if (read_back) begin
          if (read_count != start_reads + 1) fail("read-back OKAY without exactly one read");
          for (int i = 0; i < 8; i++) begin
            expect_reg[6+i] = store[expect_reg[14][7:0]][32*i +: 32];
          end
        end else if (write_count != start_writes + 1 || last_write_data !== value) begin
          fail("commit OKAY without exactly one write");
        end
      end else if (resp === SLVERR) begin
        error_count++;
        if (write_count != start_writes) fail("commit SLVERR but the word was written");
        if (read_back && staged() !== staged_before) fail("read-back SLVERR changed the staging word");
      end else begin
        fail("no response across core reset");
      end
      check_cfg_registers($sformatf("core reset sweep %0d", offset));
      stage_word(random_word(), 8'(random32()));
      commit_expect(OKAY);
    end
    $display("core reset sweep (%s): %0d OKAY, %0d SLVERR", read_back ? "read-back" : "commit",
             okay_count, error_count);
    if (okay_count == 0 || error_count == 0) begin
      fail($sformatf("sweep saw %0d OKAY and %0d SLVERR", okay_count, error_count));
    end
  endtask

  // cfg reset alone abandons the access and restores every register
  task automatic test_cfg_reset(input bit read_back, input int offset);
    int start_writes;
    int start_reads;
    stage_word(random_word(), 8'(random32()));
    start_writes = write_count;
    start_reads  = read_count;
    fork
      begin
        logic [1:0] resp;
        axi_write(read_back ? A_READ : A_COMMIT, 32'd1, 4'hF, resp);
      end
      begin
        @(negedge cfg_clk iff (wvalid | awvalid));
        cfg_cycles(offset);
        cfg_rst_n = 1'b0;
        @(negedge cfg_clk iff cfg_rst);
        abandon = 1'b1;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        #16000;
        cfg_rst_n = 1'b1;
        check_ready_rise();
      end
    join
    if (bvalid) fail("write response survives cfg reset");
    abandon = 1'b0;
    if (write_count > start_writes + 1 || read_count > start_reads + 1) fail("repeated coefficient access");
    start_writes = write_count;
    start_reads  = read_count;
    expect_defaults();
    check_cfg_registers("after cfg reset");
    cfg_cycles(20);
    if (write_count != start_writes || read_count != start_reads) fail("coefficient access after cfg reset");
    stage_word(random_word(), 8'(random32()));
    commit_expect(OKAY);
    read_back_expect(OKAY);
  endtask

  // Valid held across the end of a reset is taken once the readies rise
  task automatic test_access_at_release();
    cfg_rst_n = 1'b0;
    @(negedge cfg_clk iff cfg_rst);
    #16000;
    fork
      begin
        cfg_rst_n = 1'b1;
        check_ready_rise();
      end
      write_expect(A_TAPS, 32'h11223344, 4'hF, OKAY);
      read_expect(A_ROWS, 32'd1080, OKAY);
    join
    expect_defaults();
    expect_reg[2] = 32'h11223344;
    check_cfg_registers("after access at release");

    // First access after a core reset
    fork
      pulse_reset(1'b1, 1'b0, 16000);
      begin
        @(negedge cfg_clk iff core_rst_cfg);
        @(negedge cfg_clk iff !core_rst_cfg);
        read_expect(A_STATUS, 32'd2, OKAY);
      end
    join
  endtask

  // Both resets, overlapping in random order, from a random point
  task automatic test_both_resets();
    for (int n = 0; n < 12; n++) begin
      stage_word(random_word(), 8'(random32()));
      fork
        begin
          logic [1:0] resp;
          axi_write(n[0] ? A_READ : A_COMMIT, 32'd1, 4'hF, resp);
        end
        begin
          #(random_range(0, 8000));
          fork
            begin
              #(random_range(0, 5000));
              pulse_reset(1'b1, 1'b0, 16000 + random_range(0, 6000));
            end
            begin
              #(random_range(0, 5000));
              cfg_rst_n = 1'b0;
              @(negedge cfg_clk iff cfg_rst);
              abandon = 1'b1;
              awvalid = 1'b0;
              wvalid  = 1'b0;
              #(16000 + random_range(0, 6000));
              cfg_rst_n = 1'b1;
              check_ready_rise();
            end
          join
        end
      join
      abandon = 1'b0;
      @(negedge cfg_clk iff !core_rst_cfg);
      expect_defaults();
      check_cfg_registers($sformatf("after both resets %0d", n));
      stage_word(random_word(), 8'(random32()));
      commit_expect(OKAY);
      read_back_expect(OKAY);
    end
  endtask

  // Reads and writes in flight together
  task automatic test_concurrent();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int n = 0; n < 20; n++) begin
      fork
        begin
          logic [31:0] value;
          value = random32();
          write_expect(12'(A_DATA + 4 * (n % 8)), value, 4'hF, OKAY);
          expect_reg[6 + n % 8] = value;
        end
        begin
          cfg_cycles(random_range(0, 3));
          axi_read(A_ID, data, resp);
          if (data !== 32'h53525501 || resp !== OKAY) fail("read beside a write");
        end
      join
    end
    check_cfg_registers("after concurrent accesses");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #10_000_000_000;
    $error("watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = (seed == 0) ? 1 : seed;

    #20000;
    fork
      begin
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
      end
      check_ready_rise();
    join
    cfg_cycles(4);
    if ($isunknown({ack_toggle, coef_write, coef_read, core_busy, core_idle, counters})) begin
      fail("unknown core-side output after reset");
    end

    test_reset_values();
    test_read_write();
    test_read_only_and_unmapped();
    test_strobes();
    test_rows();
    test_commit_and_read();
    test_refusals();
    ready_chance = 100;
    test_concurrent();
    ready_chance = 40;
    test_concurrent();
    ready_chance = 70;
    test_counters();
    test_core_reset();
    test_core_reset_sweep(1'b0);
    test_core_reset_sweep(1'b1);
    for (int offset = 0; offset < 10; offset++) begin
      test_cfg_reset(offset[0], offset);
    end
    test_access_at_release();
    test_both_resets();

    $display("coefficient writes %0d, reads %0d, time %0t ps", write_count, read_count, $time);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
