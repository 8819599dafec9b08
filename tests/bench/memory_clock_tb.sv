// ============================================================================
// memory_clock_tb.sv : memory clock gating testbench of the engine
// ============================================================================
module memory_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import memory_clock_pkg::*;

  // --------------------------------------------------------------------------
  // Limits and register map
  // --------------------------------------------------------------------------
  localparam real NPU_PERIOD_NS  = 1.0;
  localparam real NPU_PHASE_NS   = 0.37;
  localparam real WATCHDOG_NS    = 150000.0;
  localparam int  RESET_CYCLES   = 40;
  localparam int  IDLE_CYCLES    = 256;
  localparam int  SETTLE_CYCLES  = 300;
  localparam int  AXI_TIMEOUT    = 400;
  localparam int  STRIPE_TIMEOUT = 150000;

  localparam int  ROWS           = 32;
  localparam int  BEATS          = 60;
  localparam int  STREAM         = 5;
  localparam int  FRAME          = 9;

  // A slot's second bank holds map words 512 on, which a map reaches from 35
  // tile rows (525 words), and 552 is the least valid ROWS that gives them.
  localparam int  LONG_ROWS      = 552;
  localparam int  LONG_STREAM    = 1;
  localparam int  LONG_FRAME     = 3;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_ROWS         = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_COEF_DATA0   = 12'h020;
  localparam logic [11:0] REG_COEF_ADDR    = 12'h040;
  localparam logic [11:0] REG_COEF_COMMIT  = 12'h044;
  localparam logic [11:0] REG_COEF_READ    = 12'h048;
  localparam logic [11:0] REG_MAP_MISSES   = 12'h050;
  localparam logic [11:0] REG_MAP_SHORT    = 12'h054;
  localparam logic [11:0] REG_MAP_DROPPED  = 12'h058;
  localparam logic [11:0] REG_MAP_EXTRA    = 12'h05C;
  localparam logic [11:0] REG_ROW_ERRORS   = 12'h060;
  localparam logic [11:0] REG_STRIPES_DONE = 12'h068;

  localparam logic [31:0] ID_VALUE = 32'h5352_5502;
  localparam logic [1:0]  OKAY     = 2'b00;

  // Coefficient words committed and read back
  localparam int          COEF_WORDS = 4;
  localparam logic [7:0]  COEF_ADDRESS [COEF_WORDS] = '{8'h00, 8'h47, 8'h9A, 8'hFF};

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  real         period_ns     = 0.714;
  bit          failed        = 1'b0;
  int unsigned core_edges    = 0;
  int unsigned mark [MACROS] = '{default: 0};

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic npu_clk  = 1'b0;

  // cfg_clk toggles in the same process as core_clk, so that their rising
  // edges share a time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk                   = 1'b1;
      memory_clock_pkg::core_clk = 1'b1;
      cfg_clk                    = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk                   = 1'b0;
      memory_clock_pkg::core_clk = 1'b0;
    end
  end

  initial begin
    #(NPU_PHASE_NS);
    forever begin
      npu_clk = 1'b1;
      #(NPU_PERIOD_NS / 2.0);
      npu_clk = 1'b0;
      #(NPU_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic          core_rst_n    = 1'b0;
  logic          cfg_rst_n     = 1'b0;
  logic          npu_rst_n     = 1'b0;

  logic [63:0]   isp_tdata     = '0;
  logic          isp_tvalid    = 1'b0;
  logic          isp_tready;
  logic          isp_tlast     = 1'b0;
  logic [9:0]    isp_tuser     = '0;

  logic [31:0]   npu_map_data  = '0;
  logic          npu_map_valid = 1'b0;
  logic          npu_map_ready;

  logic [11:0]   axil_awaddr   = '0;
  logic          axil_awvalid  = 1'b0;
  logic          axil_awready;
  logic [31:0]   axil_wdata    = '0;
  logic [3:0]    axil_wstrb    = '0;
  logic          axil_wvalid   = 1'b0;
  logic          axil_wready;
  logic [1:0]    axil_bresp;
  logic          axil_bvalid;
  logic          axil_bready   = 1'b0;
  logic [11:0]   axil_araddr   = '0;
  logic          axil_arvalid  = 1'b0;
  logic          axil_arready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_rvalid;
  logic          axil_rready   = 1'b0;

  logic [127:0]  out_tdata;
  logic [15:0]   out_tkeep;
  logic [32:0]   out_tuser;
  logic          out_tlast;
  logic          out_tvalid;
  logic          out_tready    = 1'b1;

  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;

  sru_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .npu_clk       (npu_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .npu_rst_n     (npu_rst_n),
    .isp_tdata     (isp_tdata),
    .isp_tvalid    (isp_tvalid),
    .isp_tready    (isp_tready),
    .isp_tlast     (isp_tlast),
    .isp_tuser     (isp_tuser),
    .npu_map_data  (npu_map_data),
    .npu_map_valid (npu_map_valid),
    .npu_map_ready (npu_map_ready),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tuser     (out_tuser),
    .out_tlast     (out_tlast),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (violations > 0) begin
      fail($sformatf("%0d cycles in which a memory clock edge and ce_in disagree", violations));
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

  task automatic take_mark();
    for (int m = 0; m < MACROS; m++) begin
      mark[m] = edges[m];
    end
  endtask

  function automatic int unsigned since_mark(input int macro);
    return edges[macro] - mark[macro];
  endfunction

  function automatic int unsigned group_since_mark(input int group);
    int unsigned total;
    total = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (group_of(m) == group) begin
        total += since_mark(m);
      end
    end
    return total;
  endfunction

  // No clock edge at any memory since the mark
  task automatic expect_quiet(input string phase);
    for (int m = 0; m < MACROS; m++) begin
      if (since_mark(m) != 0) begin
        fail($sformatf("%s: %0d clock edges at %s", phase, since_mark(m), macro_name[m]));
      end
    end
  endtask

  task automatic expect_attached();
    if (unknown_macros != 0) begin
      fail($sformatf("%0d memory macros outside the expected 26", unknown_macros));
    end
    for (int m = 0; m < MACROS; m++) begin
      if (attached[m] != 1) begin
        fail($sformatf("macro %0d (%s) has %0d monitors, 1 expected", m, group_name(group_of(m)), attached[m]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  // Channels are driven after the falling edge of cfg_clk, and a handshake
  // is judged there from the ready that the next rising edge will see.
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    logic [1:0] response;
    @(negedge cfg_clk);
    axil_awaddr  = addr;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_bready  = 1'b1;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    response     = 2'bxx;
    for (int cycle = 0; ; cycle++) begin
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire  = axil_wvalid && axil_wready === 1'b1;
      b_fire  = aw_done && w_done && axil_bvalid === 1'b1;
      if (b_fire) begin
        response = axil_bresp;
      end
      @(negedge cfg_clk);
      if (aw_fire) begin
        aw_done      = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done      = 1'b1;
        axil_wvalid = 1'b0;
      end
      if (b_fire) begin
        break;
      end
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("write of %08h to %03h: no response", data, addr));
      end
    end
    axil_bready = 1'b0;
    if (response !== OKAY) begin
      fail($sformatf("write of %08h to %03h answered %b", data, addr, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    logic [1:0] response;
    @(negedge cfg_clk);
    axil_araddr  = addr;
    axil_arvalid = 1'b1;
    axil_rready  = 1'b1;
    ar_done      = 1'b0;
    response     = 2'bxx;
    data         = 'x;
    for (int cycle = 0; ; cycle++) begin
      ar_fire = axil_arvalid && axil_arready === 1'b1;
      r_fire  = ar_done && axil_rvalid === 1'b1;
      if (r_fire) begin
        response = axil_rresp;
        data     = axil_rdata;
      end
      @(negedge cfg_clk);
      if (ar_fire) begin
        ar_done      = 1'b1;
        axil_arvalid = 1'b0;
      end
      if (r_fire) begin
        break;
      end
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h: no response", addr));
      end
    end
    axil_rready = 1'b0;
    if (response !== OKAY) begin
      fail($sformatf("read of %03h answered %b", addr, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, %08h expected (mask %08h)", addr, data, expected, mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // Coefficient words
  // --------------------------------------------------------------------------
  function automatic logic [255:0] coef_word(input int number);
    logic [255:0] word;
    logic [31:0]  state;
    state = 32'h2545_F491 ^ (32'(number) * 32'h9E37_79B9);
    for (int j = 0; j < 8; j++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[32 * j +: 32] = state;
    end
    return word;
  endfunction

  task automatic commit_word(input logic [7:0] addr, input logic [255:0] word);
    for (int j = 0; j < 8; j++) begin
      reg_write(REG_COEF_DATA0 + 12'(4 * j), word[32 * j +: 32]);
    end
    reg_write(REG_COEF_ADDR, 32'(addr));
    reg_write(REG_COEF_COMMIT, 32'h1);
  endtask

  task automatic read_back(input logic [7:0] addr, input logic [255:0] expected);
    logic [31:0] data;
    reg_write(REG_COEF_ADDR, 32'(addr));
    reg_write(REG_COEF_READ, 32'h1);
    for (int j = 0; j < 8; j++) begin
      reg_read(REG_COEF_DATA0 + 12'(4 * j), data);
      if (data !== expected[32 * j +: 32]) begin
        fail($sformatf("coefficient word %02h, part %0d reads %08h, %08h committed", addr, j, data,
                       expected[32 * j +: 32]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // NPU map
  // --------------------------------------------------------------------------
  // Two of every three tiles are ROI, with the classes in turn, so that both
  // lanes fetch coefficients.
  function automatic logic [3:0] map_entry(input int tile);
    return {1'b0, 2'(tile / 3), 1'(tile % 3 != 2)};
  endfunction

  function automatic int map_words(input int rows);
    return 15 * ((rows + 15) / 16);
  endfunction

  // Words go back to back, each held from a falling edge of npu_clk until a
  // rising edge takes it with npu_map_ready high.
  task automatic send_map(input int stream, input int frame, input int rows);
    int          words;
    logic [31:0] word;
    words = map_words(rows);
    @(negedge npu_clk);
    for (int n = -1; n < words; n++) begin
      if (n < 0) begin
        word = {1'b1, 23'd0, 4'(frame), 1'b0, 3'(stream)};
      end else begin
        for (int k = 0; k < 8; k++) begin
          word[4 * k +: 4] = map_entry(8 * n + k);
        end
      end
      npu_map_data  = word;
      npu_map_valid = 1'b1;
      for (int cycle = 0; npu_map_ready !== 1'b1; cycle++) begin
        @(negedge npu_clk);
        if (cycle > AXI_TIMEOUT) begin
          fail("NPU link: npu_map_ready stays low");
        end
      end
      @(negedge npu_clk);
    end
    npu_map_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // ISP stream
  // --------------------------------------------------------------------------
  function automatic logic [7:0] pixel(input int row, input int column, input int plane);
    return 8'((column * 37) ^ (row * 91) ^ (plane * 59) ^ ((row + column) * (row + column) / 7));
  endfunction

  // Packets run luma 2j, luma 2j+1, chroma j
  function automatic logic [63:0] beat_data(input int packet, input int beat);
    logic [63:0] data;
    int          row;
    row = packet / 3;
    for (int k = 0; k < 8; k++) begin
      if (packet % 3 == 2) begin
        data[8 * k +: 8] = pixel(row, 4 * beat + k / 2, 1 + k % 2);
      end else begin
        data[8 * k +: 8] = pixel(2 * row + packet % 3, 8 * beat + k, 0);
      end
    end
    return data;
  endfunction

  task automatic send_stripe();
    @(negedge core_clk);
    for (int packet = 0; packet < 3 * ROWS / 2; packet++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        isp_tdata  = beat_data(packet, beat);
        isp_tlast  = beat == BEATS - 1;
        isp_tuser  = {4'(FRAME), 2'd0, 3'(STREAM), 1'(packet == 0)};
        isp_tvalid = 1'b1;
        for (int cycle = 0; isp_tready !== 1'b1; cycle++) begin
          @(negedge core_clk);
          if (cycle > STRIPE_TIMEOUT) begin
            fail($sformatf("ISP stream: packet %0d, beat %0d never taken", packet, beat));
          end
        end
        @(negedge core_clk);
      end
      isp_tvalid = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------
  int unsigned out_beats     = 0;
  bit          stripe_ended  = 1'b0;

  always @(negedge core_clk) begin
    if (out_tvalid === 1'b1 && out_tready) begin
      out_beats++;
      if (out_tlast === 1'b1) begin
        stripe_ended = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  task automatic print_counts(input string title, input int unsigned first [MACROS]);
    $display("%s", title);
    for (int group = 0; group < GROUPS; group++) begin
      string line;
      line = {"  ", group_name(group)};
      while (line.len() < 22) begin
        line = {line, " "};
      end
      for (int m = 0; m < MACROS; m++) begin
        if (group_of(m) == group) begin
          line = {line, $sformatf(" %6d", edges[m] - first[m])};
        end
      end
      $display("%s", line);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int unsigned at_start [MACROS];
  int unsigned accesses_at_start [MACROS];
  int unsigned stripe_start_edge;

  initial begin
    // reset, all three together, judged from its second half on
    repeat (RESET_CYCLES / 2) @(negedge core_clk);
    expect_attached();
    judging = 1'b1;
    take_mark();
    at_start = mark;
    accesses_at_start = accesses;
    repeat (RESET_CYCLES - RESET_CYCLES / 2) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    npu_rst_n  = 1'b1;

    // idle after reset
    repeat (IDLE_CYCLES) @(negedge core_clk);
    expect_quiet("reset and idle after it");

    // register accesses that touch no memory
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write(REG_ROWS, 32'(LONG_ROWS));
    reg_expect(REG_ROWS, 32'(LONG_ROWS), 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    expect_quiet("register accesses");

    // coefficient commits and read-backs
    take_mark();
    for (int i = 0; i < COEF_WORDS; i++) begin
      commit_word(COEF_ADDRESS[i], coef_word(i));
    end
    for (int i = COEF_WORDS - 1; i >= 0; i--) begin
      read_back(COEF_ADDRESS[i], coef_word(i));
    end
    for (int group = LUMA; group < COEFFICIENT; group++) begin
      if (group_since_mark(group) != 0) begin
        fail($sformatf("coefficient accesses clocked the %s %0d times", group_name(group), group_since_mark(group)));
      end
    end
    // A commit writes every lane's store and a read-back reads lane 0's, each
    // in one cycle, so a macro is clocked at most once for each access.
    for (int m = FIRST_COEFFICIENT; m < MACROS; m++) begin
      int unsigned least;
      least = (m < FIRST_COEFFICIENT + 2) ? 2 * COEF_WORDS : COEF_WORDS;
      if (since_mark(m) < least || since_mark(m) > 2 * COEF_WORDS) begin
        fail($sformatf("%0d commits and %0d reads clocked %s %0d times, %0d to %0d expected", COEF_WORDS, COEF_WORDS,
                       macro_name[m], since_mark(m), least, 2 * COEF_WORDS));
      end
    end
    $display("coefficient store: %0d commits and %0d reads, %0d memory clock edges", COEF_WORDS, COEF_WORDS,
             group_since_mark(COEFFICIENT));

    // two long maps, one in each slot, that no stripe uses
    take_mark();
    send_map(LONG_STREAM, LONG_FRAME, LONG_ROWS);
    send_map(LONG_STREAM + 1, LONG_FRAME, LONG_ROWS);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    for (int group = 0; group < GROUPS; group++) begin
      if (group != TILE_MAP && group_since_mark(group) != 0) begin
        fail($sformatf("map words clocked the %s %0d times", group_name(group), group_since_mark(group)));
      end
    end
    for (int m = FIRST_TILE_MAP; m < FIRST_SEAM; m++) begin
      if (since_mark(m) == 0) begin
        fail($sformatf("two maps of %0d words made no clock edge at %s", map_words(LONG_ROWS), macro_name[m]));
      end
    end
    $display("two maps of %0d words: %0d %0d %0d %0d tile map clock edges", map_words(LONG_ROWS),
             since_mark(FIRST_TILE_MAP), since_mark(FIRST_TILE_MAP + 1), since_mark(FIRST_TILE_MAP + 2),
             since_mark(FIRST_TILE_MAP + 3));

    // The stripe's map overwrites the older of the two complete maps
    reg_write(REG_ROWS, 32'(ROWS));
    take_mark();
    send_map(STREAM, FRAME, ROWS);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (group_since_mark(TILE_MAP) == 0) begin
      fail("the map was written without a clock edge at any tile map memory");
    end

    // one short stripe
    take_mark();
    stripe_start_edge = core_edges;
    out_beats         = 0;
    stripe_ended      = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    send_stripe();
    while (!stripe_ended) begin
      @(negedge core_clk);
      if (core_edges - stripe_start_edge > STRIPE_TIMEOUT) begin
        fail("no end-of-stripe beat");
      end
    end
    reg_write(REG_CTRL, 32'h0);
    for (int group = 0; group < GROUPS; group++) begin
      if (group_since_mark(group) == 0) begin
        fail($sformatf("the stripe made no clock edge at any %s memory", group_name(group)));
      end
    end
    $display("stripe of %0d rows: %0d output beats in %0d cycles", ROWS, out_beats, core_edges - stripe_start_edge);

    // idle after the stripe
    take_mark();
    repeat (IDLE_CYCLES) @(negedge core_clk);
    reg_expect(REG_STRIPES_DONE, 32'h1, 32'hFFFF);
    reg_expect(REG_MAP_MISSES, 32'h0, 32'hFFFF);
    reg_expect(REG_MAP_SHORT, 32'h0, 32'hFFFF);
    reg_expect(REG_MAP_DROPPED, 32'h1, 32'hFFFF);
    reg_expect(REG_MAP_EXTRA, 32'h0, 32'hFFFF);
    reg_expect(REG_ROW_ERRORS, 32'h0, 32'hFFFF);
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    expect_quiet("idle after the stripe");

    print_counts("memory clock edges since reset", at_start);
    for (int m = 0; m < MACROS; m++) begin
      if (accesses[m] - accesses_at_start[m] == 0) begin
        fail($sformatf("%s never had a clock edge with ce_in high", macro_name[m]));
      end
    end
    if (violations != 0) begin
      fail($sformatf("%0d cycles in which a memory clock edge and ce_in disagree", violations));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
