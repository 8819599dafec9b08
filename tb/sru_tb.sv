// ============================================================================
// sru_tb.sv : self-checking top-level testbench of the engine
// ============================================================================
module sru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sru_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  localparam int  ROWS_MAX        = 256;
  localparam int  STRIPES_MAX     = 8;
  localparam int  PLAN_MAX        = 64;
  localparam int  STIM_MAX        = 32768;
  localparam int  MAP_MAX         = 4096;
  localparam int  OUT_Y_MAX       = 32768;
  localparam int  OUT_C_MAX       = 16384;
  localparam int  CONFIG_WORDS    = 13 + STRIPES_MAX;
  localparam int  AXI_TIMEOUT     = 400;
  localparam int  SETTLE_CYCLES   = 200;
  localparam int  FAILURE_LIMIT   = 30;
  localparam real NPU_PERIOD_NS   = 1.0;
  localparam real NPU_PHASE_NS    = 0.37;
  localparam real RESET_MIN_NS    = 16.0;
  localparam real RESET_MIN_CORE  = 22.4;

  localparam int  PIN_CORE        = 0;
  localparam int  PIN_CFG         = 1;
  localparam int  PIN_NPU         = 2;
  localparam int  DOM_CORE        = 0;
  localparam int  DOM_CFG         = 1;
  localparam int  DOM_NPU         = 2;

  localparam int  SRC_MISC        = 0;
  localparam int  SRC_ISP         = 1;
  localparam int  SRC_NPU         = 2;
  localparam int  SRC_OUT         = 3;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string       test_name       = "";
  int          failures        = 0;
  longint      pixels_checked  = 0;
  real         period_ns       = 0.714;
  real         watchdog_ns     = 0.0;
  logic [31:0] random_state [4];

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
    if (failures >= FAILURE_LIMIT) begin
      $display("too many failures, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned random_below(input int source, input int unsigned limit);
    random_state[source] = random_next(random_state[source]);
    return (limit == 0) ? 0 : random_state[source] % limit;
  endfunction

  // Shortest reset: 16 ns, and as many core cycles as that is at 0.714 ns
  function automatic real reset_min_ns();
    return (RESET_MIN_CORE * period_ns > RESET_MIN_NS) ? RESET_MIN_CORE * period_ns : RESET_MIN_NS;
  endfunction

  // Fraction of a period in 0.1 .. 0.9, keeping a pin change off the edges
  // of the clock it is timed from
  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(random_below(SRC_MISC, 1000)) / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic npu_clk  = 1'b0;

  // cfg_clk toggles in the same process as core_clk, so that both rising
  // edges fall in one time step and no cross-domain path races.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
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

  // ==========================================================================
  // Test cases
  // ==========================================================================
  logic [31:0]  case_config [CONFIG_WORDS];
  logic [31:0]  case_tags   [STRIPES_MAX];
  logic [79:0]  stim        [STIM_MAX];
  logic [31:0]  map_words   [MAP_MAX];
  logic [255:0] coef_words  [256];
  logic [127:0] exp_y       [OUT_Y_MAX];
  logic [127:0] exp_cb      [OUT_C_MAX];
  logic [127:0] exp_cr      [OUT_C_MAX];

  int           case_rows      = 0;
  int           case_bands     = 0;
  int           case_stripes   = 0;
  int           case_map_count = 0;
  int           stripe_beats   = 0;

  // Values in a hex file, or -1 when it cannot be opened
  function automatic int count_values(input string path);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if (line.len() > 0 && line.getc(0) != "\n" && line.getc(0) != " ") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  task automatic expect_values(input string path, input int expected);
    int found;
    found = count_values(path);
    if (found < 0) begin
      fail($sformatf("case file %s cannot be opened", path));
    end else if (found != expected) begin
      fail($sformatf("case file %s holds %0d values, %0d expected", path, found, expected));
    end
  endtask

  function automatic int schedule_of(input int stripe);
    return int'(case_config[13 + stripe]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    found;
    folder = {"tests/cases/", name, "/"};

    found = count_values({folder, "config.hex"});
    if (found < 13) begin
      fail($sformatf("case %s: config.hex missing or short (%0d values)", name, found));
      return;
    end
    $readmemh({folder, "config.hex"}, case_config);
    case_rows      = int'(case_config[0]);
    case_stripes   = int'(case_config[7]);
    case_map_count = int'(case_config[6]);
    case_bands     = band_count(case_rows);
    stripe_beats   = case_rows * 3 / 2 * BEATS_PER_ROW;

    // Sizes the bench can hold
    if (case_rows < 32 || case_rows > ROWS_MAX || case_rows % 8 != 0) begin
      fail($sformatf("case %s: ROWS %0d outside what the bench holds", name, case_rows));
      return;
    end
    if (case_stripes < 1 || case_stripes > STRIPES_MAX) begin
      fail($sformatf("case %s: %0d stripes", name, case_stripes));
      return;
    end
    if (found != 13 + case_stripes) begin
      fail($sformatf("case %s: config.hex holds %0d values for %0d stripes", name, found, case_stripes));
    end
    if (int'(case_config[5]) != case_stripes * stripe_beats || case_stripes * stripe_beats > STIM_MAX) begin
      fail($sformatf("case %s: %0d ISP beats for %0d stripes of %0d rows", name, case_config[5], case_stripes, case_rows));
      return;
    end
    if (case_map_count > MAP_MAX || case_stripes * case_rows * 2 * LUMA_ROW_WORDS > OUT_Y_MAX) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    if (int'(case_config[12]) != schedule_of(0)) begin
      fail($sformatf("case %s: %0d map words before the first beat, schedule says %0d", name, case_config[12], schedule_of(0)));
    end
    for (int k = 0; k < case_stripes; k++) begin
      if (schedule_of(k) > case_map_count || (k > 0 && schedule_of(k) < schedule_of(k - 1))) begin
        fail($sformatf("case %s: map schedule of stripe %0d is %0d", name, k, schedule_of(k)));
      end
    end

    // Remaining files, each with its exact length
    expect_values({folder, "stim.hex"}, case_stripes * stripe_beats);
    expect_values({folder, "map.hex"}, case_map_count);
    expect_values({folder, "coef.hex"}, 256);
    expect_values({folder, "out_y.hex"}, case_stripes * 2 * case_rows * LUMA_ROW_WORDS);
    expect_values({folder, "out_cb.hex"}, case_stripes * case_rows * CHROMA_ROW_WORDS);
    expect_values({folder, "out_cr.hex"}, case_stripes * case_rows * CHROMA_ROW_WORDS);
    expect_values({folder, "stripes.hex"}, case_stripes);
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "map.hex"}, map_words);
    $readmemh({folder, "coef.hex"}, coef_words);
    $readmemh({folder, "out_y.hex"}, exp_y);
    $readmemh({folder, "out_cb.hex"}, exp_cb);
    $readmemh({folder, "out_cr.hex"}, exp_cr);
    $readmemh({folder, "stripes.hex"}, case_tags);

    // Stimulus framing against the stripe list
    for (int k = 0; k < case_stripes; k++) begin
      logic [79:0] first;
      logic [79:0] last;
      first = stim[k * stripe_beats];
      last  = stim[(k + 1) * stripe_beats - 1];
      if (first[68] !== 1'b1 || last[64] !== 1'b1) begin
        fail($sformatf("case %s: stripe %0d does not start with start-of-stripe or end with tlast", name, k));
      end
      if (first[71:69] !== case_tags[k][2:0] || first[73:72] !== case_tags[k][8:7]
          || first[77:74] !== case_tags[k][6:3]) begin
        fail($sformatf("case %s: stripe %0d tuser %03h does not match stripes.hex %03h", name, k, first[77:68], case_tags[k]));
      end
    end
    if ($isunknown(exp_y[case_stripes * 2 * case_rows * LUMA_ROW_WORDS - 1])
        || $isunknown(exp_cr[case_stripes * case_rows * CHROMA_ROW_WORDS - 1])
        || $isunknown(coef_words[255])) begin
      fail($sformatf("case %s: expected output or coefficients not fully read", name));
    end
    $display("case %s: ROWS %0d, %0d stripe(s), %0d map words", name, case_rows, case_stripes, case_map_count);
  endtask

  // ==========================================================================
  // Edge counts and reset windows
  // ==========================================================================
  int core_edges = 0;
  int cfg_edges  = 0;
  int npu_edges  = 0;

  // fall_at[pin][domain] is the number of edges of that domain's clock before
  // the pin fell, so its first edge after the fall is fall_at + 1.
  int fall_at   [3][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
  int rise_at   [3][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
  bit pin_low   [3]    = '{1'b0, 1'b0, 1'b0};
  bit pin_event [3]    = '{1'b0, 1'b0, 1'b0};

  function automatic void note_pin(input int pin, input bit low);
    if (low) begin
      fall_at[pin][DOM_CORE] = core_edges;
      fall_at[pin][DOM_CFG]  = cfg_edges;
      fall_at[pin][DOM_NPU]  = npu_edges;
      pin_event[pin]         = 1'b1;
    end else begin
      rise_at[pin][DOM_CORE] = core_edges;
      rise_at[pin][DOM_CFG]  = cfg_edges;
      rise_at[pin][DOM_NPU]  = npu_edges;
    end
    pin_low[pin] = low;
  endfunction

  // A ready falls at the second or third edge after the pin falls, so it is
  // checked from the fourth (lead 4), and a valid one edge later (lead 5).
  // Release is synchronized by the second edge and a ready rises at least
  // two edges after that, so both stay checked up to the fourth edge.
  function automatic bit in_reset_window(input int pin, input int domain, input int edge_index, input int lead);
    if (!pin_event[pin] || edge_index < fall_at[pin][domain] + lead) begin
      return 1'b0;
    end
    return pin_low[pin] || edge_index <= rise_at[pin][domain] + 4;
  endfunction

  function automatic bit near_reset(input int pin, input int domain, input int edge_index);
    if (!pin_event[pin] || edge_index <= fall_at[pin][domain]) begin
      return 1'b0;
    end
    return pin_low[pin] || edge_index <= rise_at[pin][domain] + 8;
  endfunction

  task automatic pins_down(input bit core, input bit cfg, input bit npu);
    if (core) begin
      core_rst_n = 1'b0;
      note_pin(PIN_CORE, 1'b1);
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      note_pin(PIN_CFG, 1'b1);
    end
    if (npu) begin
      npu_rst_n = 1'b0;
      note_pin(PIN_NPU, 1'b1);
    end
  endtask

  task automatic pins_up(input bit core, input bit cfg, input bit npu);
    if (core) begin
      core_rst_n = 1'b1;
      note_pin(PIN_CORE, 1'b0);
    end
    if (cfg) begin
      cfg_rst_n = 1'b1;
      note_pin(PIN_CFG, 1'b0);
    end
    if (npu) begin
      npu_rst_n = 1'b1;
      note_pin(PIN_NPU, 1'b0);
    end
  endtask

  task automatic reset_pulse(input bit core, input bit cfg, input bit npu, input real width_ns);
    pins_down(core, cfg, npu);
    #(width_ns);
    pins_up(core, cfg, npu);
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================
  int           plan_len = 0;
  int           plan_pos = 0;
  int           plan_data [PLAN_MAX];
  logic [8:0]   plan_tag  [PLAN_MAX];

  logic [LUMA_WIDTH-1:0]   seen_y  [2 * ROWS_MAX];
  logic [CHROMA_WIDTH-1:0] seen_cb [ROWS_MAX];
  logic [CHROMA_WIDTH-1:0] seen_cr [ROWS_MAX];

  int           beats_taken     = 0;
  int           stall_cycles    = 0;
  int           stripes_checked = 0;
  int           stripe_pixels   = 0;
  longint       luma_total      = 0;
  int           measure_first   = -1;
  longint       measure_base    = 0;
  int           measure_last    = -1;
  longint       measure_pixels  = 0;

  task automatic plan_clear();
    plan_len = 0;
    plan_pos = 0;
    clear_seen();
  endtask

  task automatic plan_add(input int data_index, input logic [8:0] tag);
    plan_data[plan_len] = data_index;
    plan_tag[plan_len]  = tag;
    plan_len++;
  endtask

  task automatic plan_add_case();
    for (int k = 0; k < case_stripes; k++) begin
      plan_add(k, case_tags[k][8:0]);
    end
  endtask

  task automatic clear_seen();
    for (int row = 0; row < 2 * ROWS_MAX; row++) begin
      seen_y[row] = '0;
    end
    for (int row = 0; row < ROWS_MAX; row++) begin
      seen_cb[row] = '0;
      seen_cr[row] = '0;
    end
    stripe_pixels = 0;
  endtask

  // A stripe cut by a core reset is sent again from its start
  task automatic checker_restart();
    clear_seen();
  endtask

  function automatic logic [7:0] expected_pixel(input int plane, input int data_index, input int y, input int x);
    int           index;
    logic [127:0] word;
    if (plane == 0) begin
      index = (data_index * 2 * case_rows + y) * LUMA_ROW_WORDS + x / 16;
      word  = exp_y[index];
    end else begin
      index = (data_index * case_rows + y) * CHROMA_ROW_WORDS + x / 16;
      word  = (plane == 1) ? exp_cb[index] : exp_cr[index];
    end
    return word[8 * (x % 16) +: 8];
  endfunction

  task automatic end_of_stripe(input logic [127:0] data, input logic [15:0] keep, input logic [32:0] user);
    logic [8:0] tag;
    int         missing;
    int         first_plane;
    int         first_x;
    int         first_y;
    tag = plan_tag[plan_pos];

    // End-of-stripe beat fields
    if (keep !== 16'd0 || data !== 128'd0) begin
      fail($sformatf("end-of-stripe beat of stripe %0d has tkeep %04h and data %032h, both must be 0", plan_pos, keep, data));
    end
    if (user !== {5'd0, 5'd0, 7'(case_bands), 7'(30 * int'(tag[8:7])), 2'd0, tag[6:3], tag[2:0]}) begin
      fail($sformatf("end-of-stripe beat of stripe %0d has tuser %09h: stream %0d frame %0d col %0d row %0d expected",
                     plan_pos, user, tag[2:0], tag[6:3], 30 * tag[8:7], case_bands));
    end

    // Every pixel sent before it
    missing     = 0;
    first_plane = -1;
    first_x     = 0;
    first_y     = 0;
    for (int row = 0; row < 2 * case_rows; row++) begin
      if (seen_y[row] !== '1) begin
        for (int x = 0; x < LUMA_WIDTH; x++) begin
          if (seen_y[row][x] !== 1'b1) begin
            missing++;
            if (first_plane < 0) begin
              first_plane = 0;
              first_x     = x;
              first_y     = row;
            end
          end
        end
      end
    end
    for (int row = 0; row < case_rows; row++) begin
      if (seen_cb[row] !== '1 || seen_cr[row] !== '1) begin
        for (int x = 0; x < CHROMA_WIDTH; x++) begin
          if (seen_cb[row][x] !== 1'b1) begin
            missing++;
            if (first_plane < 0) begin
              first_plane = 1;
              first_x     = x;
              first_y     = row;
            end
          end
          if (seen_cr[row][x] !== 1'b1) begin
            missing++;
            if (first_plane < 0) begin
              first_plane = 2;
              first_x     = x;
              first_y     = row;
            end
          end
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("stripe %0d ended with %0d pixels never sent, first plane %0d x %0d y %0d",
                     plan_pos, missing, first_plane, first_x, first_y));
    end

    $display("[%0.3f ns] stripe %0d done: stream %0d frame %0d stripe %0d, %0d pixels",
             $realtime, plan_pos, tag[2:0], tag[6:3], tag[8:7], stripe_pixels);
    plan_pos++;
    stripes_checked++;
    clear_seen();
  endtask

  task automatic check_beat(input int edge_index, input logic [127:0] data, input logic [15:0] keep,
                            input logic [32:0] user, input logic last);
    logic [8:0] tag;
    int         pixels;
    int         plane;
    int         column;
    int         band;
    int         tile;
    int         width;
    int         height;
    int         x;
    int         y;
    int         data_index;
    logic [7:0] expected;

    beats_taken++;
    if (plan_pos >= plan_len) begin
      fail($sformatf("output beat with no stripe expected: tuser %09h tkeep %04h tlast %0b", user, keep, last));
      return;
    end
    tag        = plan_tag[plan_pos];
    data_index = plan_data[plan_pos];

    if (last === 1'b1) begin
      end_of_stripe(data, keep, user);
      return;
    end
    if (last !== 1'b0) begin
      fail($sformatf("out_tlast is %b on a beat", last));
      return;
    end

    // Framing of a pixel beat
    pixels = keep_pixels(keep);
    if (pixels < 1) begin
      fail($sformatf("tkeep %04h is not contiguous from bit 0 with at least one pixel (tuser %09h)", keep, user));
      return;
    end
    if ($isunknown(user)) begin
      fail($sformatf("out_tuser has unknown bits: %09h", user));
      return;
    end
    if (user[2:0] != tag[2:0] || user[6:3] != tag[6:3]) begin
      fail($sformatf("beat of stream %0d frame %0d while stripe %0d of stream %0d frame %0d is expected",
                     user[2:0], user[6:3], plan_pos, tag[2:0], tag[6:3]));
      return;
    end
    plane  = int'(user[8:7]);
    column = int'(user[15:9]) - 30 * int'(tag[8:7]);
    band   = int'(user[22:16]);
    if (plane > 2) begin
      fail($sformatf("beat with plane 3 (tuser %09h)", user));
      return;
    end
    if (column < 0 || column >= STRIPE_TILES) begin
      fail($sformatf("tile column %0d does not belong to stripe number %0d (tuser %09h)", user[15:9], tag[8:7], user));
      return;
    end
    tile   = (plane == 0) ? LUMA_TILE : CHROMA_TILE;
    width  = (plane == 0) ? LUMA_WIDTH : CHROMA_WIDTH;
    height = (plane == 0) ? 2 * case_rows : case_rows;
    if (band >= case_bands || int'(user[27:23]) >= tile || int'(user[32:28]) >= tile) begin
      fail($sformatf("beat position out of its tile: band %0d x %0d y %0d plane %0d", band, user[27:23], user[32:28], plane));
      return;
    end
    x = tile * column + int'(user[27:23]);
    y = tile * band + int'(user[32:28]);
    if (y >= height || x + pixels > width) begin
      fail($sformatf("beat of %0d pixels at x %0d y %0d runs outside plane %0d (%0d x %0d)", pixels, x, y, plane, width, height));
      return;
    end

    // Pixels, each exactly once
    for (int k = 0; k < pixels; k++) begin
      bit seen;
      case (plane)
        0:       seen = seen_y[y][x + k];
        1:       seen = seen_cb[y][x + k];
        default: seen = seen_cr[y][x + k];
      endcase
      if (seen) begin
        fail($sformatf("stripe %0d plane %0d pixel x %0d y %0d sent twice", plan_pos, plane, x + k, y));
      end
      case (plane)
        0:       seen_y[y][x + k]  = 1'b1;
        1:       seen_cb[y][x + k] = 1'b1;
        default: seen_cr[y][x + k] = 1'b1;
      endcase
      expected = expected_pixel(plane, data_index, y, x + k);
      if (data[8 * k +: 8] !== expected) begin
        fail($sformatf("stripe %0d plane %0d pixel x %0d y %0d is %02h, %02h expected (tuser %09h, byte %0d)",
                       plan_pos, plane, x + k, y, data[8 * k +: 8], expected, user, k));
      end
      pixels_checked++;
      stripe_pixels++;
    end

    // Steady-state window of the throughput figure: from the first beat of
    // band 2 to the first beat of the band after the last full one, so that
    // both ends fall at the same point of the repeating schedule
    if (band == 2 && measure_first < 0) begin
      measure_first = edge_index;
      measure_base  = luma_total;
    end
    if (band == last_full_band(case_rows) + 1 && measure_last < 0 && measure_first >= 0) begin
      measure_last   = edge_index;
      measure_pixels = luma_total - measure_base;
    end
    if (plane == 0) begin
      luma_total += longint'(pixels);
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Beats count only once the start-up reset has acted
  bit           started    = 1'b0;
  logic         hold_valid = 1'b0;
  logic [127:0] hold_data  = '0;
  logic [15:0]  hold_keep  = '0;
  logic [32:0]  hold_user  = '0;
  logic         hold_last  = 1'b0;

  // core_clk: ISP ready, output stream
  always @(posedge core_clk) begin
    int n;
    core_edges = core_edges + 1;
    n = core_edges;

    if (in_reset_window(PIN_CORE, DOM_CORE, n, 4) && isp_tready !== 1'b0) begin
      fail($sformatf("isp_tready is %b at core edge %0d after core_rst_n fell", isp_tready, n - fall_at[PIN_CORE][DOM_CORE]));
    end
    if (in_reset_window(PIN_CORE, DOM_CORE, n, 5) && out_tvalid !== 1'b0) begin
      fail($sformatf("out_tvalid is %b at core edge %0d after core_rst_n fell", out_tvalid, n - fall_at[PIN_CORE][DOM_CORE]));
    end
    if (n >= 5 && $isunknown({isp_tready, out_tvalid})) begin
      fail($sformatf("unknown control output: isp_tready %b out_tvalid %b", isp_tready, out_tvalid));
    end

    // AXI4-Stream rule: a stalled beat holds
    if (hold_valid && !near_reset(PIN_CORE, DOM_CORE, n)) begin
      if (out_tvalid !== 1'b1) begin
        fail("out_tvalid fell before its beat was taken");
      end else if (out_tdata !== hold_data || out_tkeep !== hold_keep || out_tuser !== hold_user || out_tlast !== hold_last) begin
        fail($sformatf("output beat changed while stalled: tuser %09h -> %09h, tkeep %04h -> %04h",
                       hold_user, out_tuser, hold_keep, out_tkeep));
      end
    end
    hold_valid = out_tvalid === 1'b1 && out_tready !== 1'b1;
    stall_cycles += hold_valid;
    hold_data  = out_tdata;
    hold_keep  = out_tkeep;
    hold_user  = out_tuser;
    hold_last  = out_tlast;

    if (started && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      check_beat(n, out_tdata, out_tkeep, out_tuser, out_tlast);
    end
  end

  // cfg_clk: AXI4-Lite readies, responses and their order
  int          aw_count = 0;
  int          w_count  = 0;
  int          b_count  = 0;
  int          ar_count = 0;
  int          r_count  = 0;
  logic        b_hold   = 1'b0;
  logic [1:0]  b_held   = '0;
  logic        r_hold   = 1'b0;
  logic [33:0] r_held   = '0;

  always @(posedge cfg_clk) begin
    int n;
    cfg_edges = cfg_edges + 1;
    n = cfg_edges;

    if (in_reset_window(PIN_CFG, DOM_CFG, n, 4)) begin
      if ({axil_awready, axil_wready, axil_arready} !== 3'b000) begin
        fail($sformatf("AXI4-Lite ready high (aw %b w %b ar %b) at cfg edge %0d after cfg_rst_n fell",
                       axil_awready, axil_wready, axil_arready, n - fall_at[PIN_CFG][DOM_CFG]));
      end
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end
    if (in_reset_window(PIN_CFG, DOM_CFG, n, 5) && {axil_bvalid, axil_rvalid} !== 2'b00) begin
      fail($sformatf("AXI4-Lite response valid (b %b r %b) at cfg edge %0d after cfg_rst_n fell",
                     axil_bvalid, axil_rvalid, n - fall_at[PIN_CFG][DOM_CFG]));
    end
    if (n >= 5) begin
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
        fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) begin
        fail("unknown bresp");
      end
      if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata})) begin
        fail($sformatf("unknown read response: rresp %b rdata %h", axil_rresp, axil_rdata));
      end
    end

    // Responses hold until taken
    if (!near_reset(PIN_CFG, DOM_CFG, n)) begin
      if (b_hold && (axil_bvalid !== 1'b1 || axil_bresp !== b_held)) begin
        fail("write response changed or fell before bready");
      end
      if (r_hold && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== r_held)) begin
        fail("read response changed or fell before rready");
      end
    end
    b_hold = axil_bvalid === 1'b1 && axil_bready !== 1'b1;
    b_held = axil_bresp;
    r_hold = axil_rvalid === 1'b1 && axil_rready !== 1'b1;
    r_held = {axil_rresp, axil_rdata};

    // A response only for an access that was taken
    if (axil_awvalid && axil_awready === 1'b1) begin
      aw_count++;
    end
    if (axil_wvalid && axil_wready === 1'b1) begin
      w_count++;
    end
    if (axil_arvalid && axil_arready === 1'b1) begin
      ar_count++;
    end
    if (axil_bvalid === 1'b1 && axil_bready) begin
      if (b_count >= aw_count || b_count >= w_count) begin
        fail("write response before both address and data of a write were taken");
      end
      b_count++;
    end
    if (axil_rvalid === 1'b1 && axil_rready) begin
      if (r_count >= ar_count) begin
        fail("read response before its address was taken");
      end
      r_count++;
    end
  end

  // npu_clk: map ready
  always @(posedge npu_clk) begin
    int n;
    npu_edges = npu_edges + 1;
    n = npu_edges;
    if ((in_reset_window(PIN_CORE, DOM_NPU, n, 4) || in_reset_window(PIN_NPU, DOM_NPU, n, 4)) && npu_map_ready !== 1'b0) begin
      fail($sformatf("npu_map_ready is %b at npu edge %0d after a reset pin fell", npu_map_ready,
                     pin_low[PIN_NPU] ? n - fall_at[PIN_NPU][DOM_NPU] : n - fall_at[PIN_CORE][DOM_NPU]));
    end
    if (n >= 5 && $isunknown(npu_map_ready)) begin
      fail("unknown npu_map_ready");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Drivers move their inputs at the falling edge of their clock and read
  // the ready there, which is the value the next rising edge samples.

  // --------------------------------------------------------------------------
  // Output ready
  // --------------------------------------------------------------------------
  bit          out_ready_random = 1'b0;
  int unsigned out_ready_odds   = 2;

  always @(negedge core_clk) begin
    if (out_ready_random) begin
      if (core_edges % 512 == 0) begin
        out_ready_odds = 1 + random_below(SRC_OUT, 7);
      end
      out_tready = random_below(SRC_OUT, 8) < out_ready_odds;
    end else begin
      out_tready = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // ISP stream
  // --------------------------------------------------------------------------
  int  isp_taken        = 0;
  bit  isp_busy         = 1'b0;
  bit  isp_abort        = 1'b0;
  bit  isp_hold         = 1'b0;
  bit  isp_stop_packet  = 1'b0;
  int  isp_gap_mode     = 0;
  bit  isp_mark         = 1'b0;
  int  isp_marked_edge  = 0;
  real isp_aligned_at   = -1.0;

  task automatic isp_gap();
    int idle;
    idle = 0;
    if (isp_gap_mode == 1 && random_below(SRC_ISP, 4) == 0) begin
      idle = 1 + random_below(SRC_ISP, 4);
    end else if (isp_gap_mode == 2) begin
      idle = random_below(SRC_ISP, 4);
    end
    if (idle > 0) begin
      isp_tvalid = 1'b0;
      repeat (idle) @(negedge core_clk);
    end
  endtask

  task automatic isp_send(input int first, input int count, input int frame);
    logic [79:0] beat;
    logic [9:0]  user;
    bit          packet_start;
    isp_busy = 1'b1;
    if ($realtime != isp_aligned_at) begin
      @(negedge core_clk);
    end
    packet_start = 1'b1;
    for (int index = first; index < first + count; index++) begin
      if (!isp_hold) begin
        isp_gap();
      end
      if (isp_abort) begin
        break;
      end
      beat = stim[index];
      user = beat[77:68];
      if (frame >= 0 && packet_start) begin
        user[9:6] = 4'(frame);
      end
      isp_tdata  = beat[63:0];
      isp_tlast  = beat[64];
      isp_tuser  = user;
      isp_tvalid = 1'b1;
      while (isp_tready !== 1'b1 && !isp_abort) begin
        @(negedge core_clk);
      end
      if (isp_abort) begin
        break;
      end
      if (isp_mark) begin
        isp_marked_edge = core_edges + 1;
        isp_mark        = 1'b0;
      end
      @(negedge core_clk);
      isp_taken++;
      packet_start = beat[64];
      if (isp_stop_packet && beat[64]) begin
        break;
      end
    end
    isp_tvalid     = 1'b0;
    isp_aligned_at = $realtime;
    isp_busy       = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // NPU link
  // --------------------------------------------------------------------------
  int  npu_sent         = 0;
  int  npu_taken        = 0;
  int  npu_settle_from  = 0;
  bit  npu_gaps         = 1'b0;
  bit  npu_abort        = 1'b0;
  bit  npu_mark         = 1'b0;
  int  npu_marked_edge  = 0;
  real npu_aligned_at   = -1.0;

  task automatic npu_send(input int first, input int last, input int frame);
    logic [31:0] word;
    if ($realtime != npu_aligned_at) begin
      @(negedge npu_clk);
    end
    for (int index = first; index < last; index++) begin
      if (npu_gaps && random_below(SRC_NPU, 3) == 0) begin
        npu_map_valid = 1'b0;
        repeat (1 + random_below(SRC_NPU, 3)) @(negedge npu_clk);
      end
      if (npu_abort) begin
        break;
      end
      word = map_words[index];
      if (frame >= 0 && word[31]) begin
        word[7:4] = 4'(frame);
      end
      npu_map_data  = word;
      npu_map_valid = 1'b1;
      while (npu_map_ready !== 1'b1 && !npu_abort) begin
        @(negedge npu_clk);
      end
      if (npu_abort) begin
        break;
      end
      if (npu_mark) begin
        npu_marked_edge = npu_edges + 1;
        npu_mark        = 1'b0;
      end
      @(negedge npu_clk);
      npu_taken++;
      npu_sent        = index + 1;
      npu_settle_from = core_edges;
    end
    npu_map_valid  = 1'b0;
    npu_aligned_at = $realtime;
  endtask

  // Words must have reached the tile map before a stripe needs them
  task automatic wait_map_settled();
    while (core_edges < npu_settle_from + SETTLE_CYCLES) begin
      @(negedge core_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  bit  axi_jitter         = 1'b0;
  bit  axi_abort_in_reset = 1'b0;
  real axi_w_aligned_at   = -1.0;
  real axi_r_aligned_at   = -1.0;
  int  axi_w_first_edge   = 0;
  int  axi_w_last_edge    = 0;

  function automatic int axi_delay();
    return axi_jitter ? int'(random_below(SRC_MISC, 4)) : 0;
  endfunction

  // One process per direction drives the channels, so that the channel
  // logic exists once however many register accesses the runs make.
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  int          write_delays [3];
  bit          write_request = 1'b0;
  bit          write_done;
  logic [1:0]  write_resp;
  logic [1:0]  write_expect;
  bit          write_check;
  logic [11:0] read_addr;
  int          read_delays [2];
  logic [1:0]  read_expect;
  bit          read_check;
  bit          read_compare;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  bit          read_request  = 1'b0;
  bit          read_done;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  initial begin : write_master
    int cycle;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    forever begin
      wait (write_request);
      write_done = 1'b0;
      write_resp = 2'bxx;
      if ($realtime != axi_w_aligned_at) begin
        @(negedge cfg_clk);
      end
      axi_w_first_edge = core_edges;
      cycle   = 0;
      aw_done = 1'b0;
      w_done  = 1'b0;
      forever begin
        axil_awaddr  = write_addr;
        axil_wdata   = write_data;
        axil_wstrb   = write_strb;
        axil_awvalid = !aw_done && cycle >= write_delays[0];
        axil_wvalid  = !w_done && cycle >= write_delays[1];
        axil_bready  = cycle >= write_delays[2];
        aw_fire = axil_awvalid && axil_awready === 1'b1;
        w_fire  = axil_wvalid && axil_wready === 1'b1;
        b_fire  = axil_bready && axil_bvalid === 1'b1 && aw_done && w_done;
        if (b_fire) begin
          write_resp = axil_bresp;
        end
        @(negedge cfg_clk);
        aw_done = aw_done || aw_fire;
        w_done  = w_done || w_fire;
        if (b_fire) begin
          write_done = 1'b1;
          break;
        end
        cycle++;
        if (axi_abort_in_reset && cfg_rst_n !== 1'b1) begin
          break;
        end
        if (cycle > AXI_TIMEOUT) begin
          fail($sformatf("write to %s: no response after %0d cfg cycles", reg_name(write_addr), AXI_TIMEOUT));
          break;
        end
      end
      axil_awvalid     = 1'b0;
      axil_wvalid      = 1'b0;
      axil_bready      = 1'b0;
      if (write_done && write_check && write_resp !== write_expect) begin
        fail($sformatf("write of %08h to %s answered %s, %s expected", write_data, reg_name(write_addr),
                       resp_name(write_resp), resp_name(write_expect)));
      end
      axi_w_last_edge  = core_edges;
      axi_w_aligned_at = $realtime;
      write_request    = 1'b0;
    end
  end

  initial begin : read_master
    int cycle;
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    forever begin
      wait (read_request);
      read_done = 1'b0;
      read_resp = 2'bxx;
      read_data = 'x;
      if ($realtime != axi_r_aligned_at) begin
        @(negedge cfg_clk);
      end
      cycle   = 0;
      ar_done = 1'b0;
      forever begin
        axil_araddr  = read_addr;
        axil_arvalid = !ar_done && cycle >= read_delays[0];
        axil_rready  = cycle >= read_delays[1];
        ar_fire = axil_arvalid && axil_arready === 1'b1;
        r_fire  = axil_rready && axil_rvalid === 1'b1 && ar_done;
        if (r_fire) begin
          read_resp = axil_rresp;
          read_data = axil_rdata;
        end
        @(negedge cfg_clk);
        ar_done = ar_done || ar_fire;
        if (r_fire) begin
          read_done = 1'b1;
          break;
        end
        cycle++;
        if (axi_abort_in_reset && cfg_rst_n !== 1'b1) begin
          break;
        end
        if (cycle > AXI_TIMEOUT) begin
          fail($sformatf("read of %s: no response after %0d cfg cycles", reg_name(read_addr), AXI_TIMEOUT));
          break;
        end
      end
      axil_arvalid     = 1'b0;
      axil_rready      = 1'b0;
      if (read_done && read_check && read_resp !== read_expect) begin
        fail($sformatf("read of %s answered %s, %s expected", reg_name(read_addr), resp_name(read_resp),
                       resp_name(read_expect)));
      end else if (read_done && read_compare && (read_data & read_mask) !== (read_expected & read_mask)) begin
        fail($sformatf("%s reads %08h, %08h expected (mask %08h)", reg_name(read_addr), read_data,
                       read_expected, read_mask));
      end
      axi_r_aligned_at = $realtime;
      read_request     = 1'b0;
    end
  end

  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output logic [1:0] resp, output bit done);
    write_addr      = addr;
    write_data      = data;
    write_strb      = strb;
    write_delays[0] = aw_delay;
    write_delays[1] = w_delay;
    write_delays[2] = b_delay;
    write_check     = 1'b0;
    write_request   = 1'b1;
    wait (!write_request);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic axi_read_timed(input logic [11:0] addr, input int ar_delay, input int r_delay,
                                output logic [31:0] data, output logic [1:0] resp, output bit done);
    read_addr      = addr;
    read_delays[0] = ar_delay;
    read_delays[1] = r_delay;
    read_check     = 1'b0;
    read_compare   = 1'b0;
    read_request   = 1'b1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    axi_write_timed(addr, data, strb, axi_delay(), axi_delay(), axi_delay(), resp, done);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    axi_read_timed(addr, axi_delay(), axi_delay(), data, resp, done);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    write_addr      = addr;
    write_data      = data;
    write_strb      = 4'hF;
    write_delays[0] = axi_delay();
    write_delays[1] = axi_delay();
    write_delays[2] = axi_delay();
    write_expect    = expected;
    write_check     = 1'b1;
    write_request   = 1'b1;
    wait (!write_request);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected);
    read_addr      = addr;
    read_delays[0] = axi_delay();
    read_delays[1] = axi_delay();
    read_expect    = expected;
    read_check     = 1'b1;
    read_compare   = 1'b0;
    read_request   = 1'b1;
    wait (!read_request);
    data = read_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_resp);
    read_addr      = addr;
    read_delays[0] = axi_delay();
    read_delays[1] = axi_delay();
    read_expect    = expected_resp;
    read_check     = 1'b1;
    read_compare   = 1'b1;
    read_expected  = expected;
    read_mask      = mask;
    read_request   = 1'b1;
    wait (!read_request);
  endtask

  // ==========================================================================
  // Register sequences
  // ==========================================================================
  task automatic program_case();
    reg_write(REG_ROWS, 32'(case_rows), RESP_OKAY);
    reg_write(REG_LUMA_TAPS0, case_config[1], RESP_OKAY);
    reg_write(REG_LUMA_TAPS1, case_config[2], RESP_OKAY);
    reg_write(REG_CHROMA_TAPS0, case_config[3], RESP_OKAY);
    reg_write(REG_CHROMA_TAPS1, case_config[4], RESP_OKAY);
  endtask

  task automatic stage_word(input logic [7:0] addr, input logic [255:0] word);
    for (int i = 0; i < 8; i++) begin
      reg_write(REG_COEF_DATA0 + 12'(4 * i), word[32 * i +: 32], RESP_OKAY);
    end
    reg_write(REG_COEF_ADDR, 32'(addr), RESP_OKAY);
  endtask

  task automatic commit_word(input logic [7:0] addr, input logic [255:0] word, input logic [1:0] expected);
    stage_word(addr, word);
    reg_write(REG_COEF_COMMIT, 32'h0, expected);
  endtask

  task automatic load_coefficients();
    for (int addr = 0; addr < 256; addr++) begin
      commit_word(8'(addr), coef_words[addr], RESP_OKAY);
    end
  endtask

  task automatic read_word(input logic [7:0] addr, output logic [255:0] word);
    logic [31:0] data;
    reg_write(REG_COEF_ADDR, 32'(addr), RESP_OKAY);
    reg_write(REG_COEF_READ, 32'h0, RESP_OKAY);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_COEF_DATA0 + 12'(4 * i), data, RESP_OKAY);
      word[32 * i +: 32] = data;
    end
  endtask

  task automatic expect_word(input logic [7:0] addr, input logic [255:0] expected);
    logic [255:0] word;
    read_word(addr, word);
    if (word !== expected) begin
      fail($sformatf("coefficient word %0d reads back %064h, %064h expected", addr, word, expected));
    end
  endtask

  task automatic check_counters(input int misses, input int short_maps, input int dropped, input int extra,
                                input int row_errors, input int order_errors, input int stripes_done);
    reg_expect(REG_MAP_MISSES, 32'(misses), 32'hFFFF, RESP_OKAY);
    reg_expect(REG_MAP_SHORT, 32'(short_maps), 32'hFFFF, RESP_OKAY);
    reg_expect(REG_MAP_DROPPED, 32'(dropped), 32'hFFFF, RESP_OKAY);
    reg_expect(REG_MAP_EXTRA, 32'(extra), 32'hFFFF, RESP_OKAY);
    reg_expect(REG_ROW_ERRORS, 32'(row_errors), 32'hFFFF, RESP_OKAY);
    reg_expect(REG_ORDER_ERRORS, 32'(order_errors), 32'hFFFF, RESP_OKAY);
    reg_expect(REG_STRIPES_DONE, 32'(stripes_done), 32'hFFFF, RESP_OKAY);
  endtask

  task automatic check_case_counters(input int order_errors, input int stripes_done);
    check_counters(int'(case_config[8]), int'(case_config[9]), int'(case_config[10]), int'(case_config[11]),
                   0, order_errors, stripes_done);
  endtask

  task automatic check_idle();
    reg_expect(REG_STATUS, STATUS_IDLE, 32'h3, RESP_OKAY);
  endtask

  task automatic setup_case(input string name);
    load_case(name);
    program_case();
    load_coefficients();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  function automatic int stripe_limit();
    return (out_ready_random ? 6 : 2) * case_bands * STRIPE_TILES * 1024 + 40000;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  task automatic wait_plan(input int target);
    int start;
    start = core_edges;
    while (plan_pos < target) begin
      @(negedge core_clk);
      if (plan_pos < target && core_edges - start > stripe_limit() * (target - plan_pos)) begin
        fail($sformatf("stripe %0d not finished after %0d core cycles (%0d pixels of it seen)", plan_pos, core_edges - start, stripe_pixels));
        return;
      end
    end
  endtask

  task automatic wait_first_output();
    int start;
    start = core_edges;
    while (stripe_pixels == 0) begin
      @(negedge core_clk);
      if (core_edges - start > stripe_limit()) begin
        fail("no output beat");
        return;
      end
    end
  endtask

  // Every stripe of the loaded case, each after its map words have settled
  task automatic send_case();
    int taken_before;
    npu_sent = 0;
    npu_send(0, int'(case_config[12]), -1);
    for (int k = 0; k < case_stripes; k++) begin
      if (npu_sent < schedule_of(k)) begin
        npu_send(npu_sent, schedule_of(k), -1);
      end
      wait_map_settled();
      taken_before = isp_taken;
      fork
        isp_send(k * stripe_beats, stripe_beats, -1);
        begin
          if (k + 1 < case_stripes && schedule_of(k + 1) > npu_sent) begin
            wait (isp_taken > taken_before);
            npu_send(npu_sent, schedule_of(k + 1), -1);
          end
        end
      join
    end
    if (npu_sent < case_map_count) begin
      npu_send(npu_sent, case_map_count, -1);
    end
  endtask

  // One stripe of the loaded case, with its map sent first
  task automatic send_stripe_with_map(input int stripe, input int frame);
    npu_send(0, schedule_of(stripe), frame);
    wait_map_settled();
    isp_send(stripe * stripe_beats, stripe_beats, frame);
  endtask

  task automatic run_case(input string name, input bit gaps);
    setup_case(name);
    plan_clear();
    plan_add_case();
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    isp_gap_mode = gaps ? 1 : 0;
    npu_gaps     = gaps;
    send_case();
    wait_plan(plan_len);
    check_case_counters(0, case_stripes);
    check_idle();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_basic();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY);
    run_case("basic", 1'b0);
  endtask

  task automatic test_backpressure();
    out_ready_random = 1'b1;
    run_case("basic", 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------
  task automatic wait_cfg_after_fall(input int pin, input int edges);
    while (cfg_edges < fall_at[pin][DOM_CFG] + edges) begin
      @(negedge cfg_clk);
    end
  endtask

  // Accesses while core is held in reset with no traffic
  task automatic core_reset_accesses(input real rise_time);
    wait_cfg_after_fall(PIN_CORE, 5);

    // Core-side registers answer SLVERR and read 0
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_expect(REG_STRIPES_DONE, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_expect(REG_ORDER_ERRORS, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write(REG_COEF_ADDR, 32'h45, RESP_OKAY);
    reg_write(REG_COEF_DATA0, ~coef_words[8'h45][31:0], RESP_OKAY);
    reg_write(REG_COEF_COMMIT, 32'h0, RESP_SLVERR);
    reg_write(REG_COEF_READ, 32'h0, RESP_SLVERR);

    // cfg-side registers keep their values
    reg_expect(REG_ROWS, 32'(case_rows), 32'h7FF, RESP_OKAY);
    reg_expect(REG_CTRL, 32'h1, 32'h1, RESP_OKAY);
    reg_expect(REG_LUMA_TAPS0, case_config[1], 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_COEF_DATA0, ~coef_words[8'h45][31:0], 32'hFFFF_FFFF, RESP_OKAY);
    if ($realtime >= rise_time) begin
      fail("bench: the accesses during core reset ran past its release");
    end
  endtask

  task automatic test_reset_core();
    real width;
    real rise_time;
    int  npu_before;
    int  isp_edge;
    int  npu_edge;
    setup_case("basic");
    plan_clear();
    plan_add_case();
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    npu_send(0, schedule_of(0), -1);
    wait_map_settled();

    fork
      begin
        isp_gap_mode = 2;
        isp_send(0, stripe_beats, -1);
      end
      begin
        // A map of the running frame is dropped at once
        wait (isp_taken > BEATS_PER_ROW);
        npu_send(0, schedule_of(0), -1);
        wait_map_settled();
        reg_expect(REG_MAP_DROPPED, 32'h1, 32'hFFFF, RESP_OKAY);
        reg_expect(REG_MAP_EXTRA, 32'h0, 32'hFFFF, RESP_OKAY);
        wait_first_output();
        core_cycles(50 + random_below(SRC_MISC, 300));

        // Minimum pulse, valid held on the ISP stream and the NPU link
        isp_hold = 1'b1;
        npu_before = npu_taken;
        fork
          npu_send(0, schedule_of(0), -1);
          begin
            wait (npu_taken >= npu_before + 5);
            @(negedge core_clk);
            #(random_fraction() * period_ns);
            if (isp_tvalid !== 1'b1 || npu_map_valid !== 1'b1 || !isp_busy) begin
              fail("bench: core reset did not find valid held on both streams");
            end
            $display("[%0.3f ns] core_rst_n low for %0.1f ns, %0d ISP beats and %0d pixels of the stripe sent",
                     $realtime, reset_min_ns(), isp_taken, stripe_pixels);
            rise_time = $realtime + reset_min_ns();
            fork
              reset_pulse(1'b1, 1'b0, 1'b0, reset_min_ns());
              begin
                // The address is taken at the fourth cfg edge, when core is in reset as cfg sees it
                wait_cfg_after_fall(PIN_CORE, 3);
                reg_expect(REG_STRIPES_DONE, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
                if ($realtime >= rise_time) begin
                  fail("bench: the read during core reset ran past its release");
                end
              end
            join
            checker_restart();
            isp_mark        = 1'b1;
            npu_mark        = 1'b1;
            isp_stop_packet = 1'b1;
          end
        join
      end
    join

    // The held beat and word are taken soon after release
    wait (!isp_mark && !npu_mark);
    isp_edge = isp_marked_edge - rise_at[PIN_CORE][DOM_CORE];
    npu_edge = npu_marked_edge - rise_at[PIN_CORE][DOM_NPU];
    $display("held ISP beat taken at core edge %0d and NPU word at npu edge %0d after release", isp_edge, npu_edge);
    if (isp_edge < 5 || isp_edge > 12) begin
      fail($sformatf("held ISP beat taken at core edge %0d after core_rst_n rose, 5..12 expected", isp_edge));
    end
    if (npu_edge < 5 || npu_edge > 12) begin
      fail($sformatf("held NPU word taken at npu edge %0d after core_rst_n rose, 5..12 expected", npu_edge));
    end
    isp_stop_packet = 1'b0;
    isp_hold        = 1'b0;
    isp_gap_mode    = 0;

    // All maps were lost: send the map and the stripe again
    npu_send(0, schedule_of(0), -1);
    wait_map_settled();
    isp_send(0, stripe_beats, -1);
    wait_plan(1);
    check_counters(0, 0, 0, 0, 0, 1, 1);
    check_idle();

    // A long pulse while idle: register access and counters
    width = (112.0 + 28.0 * random_fraction()) * period_ns;
    @(negedge core_clk);
    #(random_fraction() * period_ns);
    rise_time = $realtime + width;
    fork
      reset_pulse(1'b1, 1'b0, 1'b0, width);
      core_reset_accesses(rise_time);
    join
    core_cycles(30);
    check_counters(0, 0, 0, 0, 0, 0, 0);
    check_idle();

    // The commit refused during reset changed nothing
    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
    expect_word(8'h45, coef_words[8'h45]);
  endtask

  // --------------------------------------------------------------------------
  // cfg reset alone
  // --------------------------------------------------------------------------
  task automatic cfg_reset_accesses();
    logic [31:0] taps;
    int  cycle;
    bit  aw_done;
    bit  w_done;
    bit  ar_done;
    bit  aw_fire;
    bit  w_fire;
    bit  ar_fire;
    bit  b_fire;
    bit  r_fire;
    int  b_seen;
    int  r_seen;
    int  quiet;
    int  edge_next;
    int  first_after;
    logic [31:0] answer_value;
    logic [1:0]  answer_read;
    logic [1:0]  answer_write;
    bit          pulse_started;
    taps = 32'h0A1B_2C3D;

    // A write and a read in progress, responses not yet taken
    @(negedge cfg_clk);
    axil_awaddr  = REG_CTRL;
    axil_wdata   = 32'h1;
    axil_wstrb   = 4'hF;
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycle   = 0;
    while (!(aw_done && w_done)) begin
      axil_awvalid = !aw_done;
      axil_wvalid  = !w_done;
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire  = axil_wvalid && axil_wready === 1'b1;
      @(negedge cfg_clk);
      aw_done = aw_done || aw_fire;
      w_done  = w_done || w_fire;
      if (++cycle > AXI_TIMEOUT) begin
        fail("write to CTRL not taken");
        return;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_araddr  = REG_ROWS;
    axil_arvalid = 1'b1;
    while (axil_arready !== 1'b1) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    while (axil_bvalid !== 1'b1 || axil_rvalid !== 1'b1) begin
      @(negedge cfg_clk);
      if (++cycle > AXI_TIMEOUT) begin
        fail("responses of CTRL write and ROWS read never came");
        return;
      end
    end

    // New accesses held across the reset edge
    axil_awaddr  = REG_COEF_DATA0 + 12'h1C;
    axil_wdata   = taps;
    axil_araddr  = REG_ROWS;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    axil_arvalid = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ar_done = 1'b0;
    b_seen  = 0;
    r_seen  = 0;
    quiet   = 0;
    first_after   = 0;
    pulse_started = 1'b0;
    fork
      begin
        #((real'(random_below(SRC_MISC, 2)) + random_fraction()) * period_ns);
        pulse_started = 1'b1;
        reset_pulse(1'b0, 1'b1, 1'b0, reset_min_ns());
      end
      begin
        cycle = 0;
        while (!(aw_done && w_done && ar_done && b_seen > 0 && r_seen > 0 && quiet > 20)) begin
          edge_next = cfg_edges + 1;
          axil_bready = pulse_started && edge_next >= fall_at[PIN_CFG][DOM_CFG] + 5;
          axil_rready = axil_bready;
          aw_fire = axil_awvalid && axil_awready === 1'b1;
          w_fire  = axil_wvalid && axil_wready === 1'b1;
          ar_fire = axil_arvalid && axil_arready === 1'b1;
          b_fire  = axil_bready && axil_bvalid === 1'b1;
          r_fire  = axil_rready && axil_rvalid === 1'b1;
          if (b_fire) begin
            answer_write = axil_bresp;
          end
          if (r_fire) begin
            answer_read  = axil_rresp;
            answer_value = axil_rdata;
          end
          @(negedge cfg_clk);

          // A transfer before the reset acts is abandoned: offer it again
          if (pulse_started && !pin_low[PIN_CFG] && edge_next > rise_at[PIN_CFG][DOM_CFG] + 4) begin
            if (aw_fire || w_fire || ar_fire) begin
              if (first_after == 0) begin
                first_after = edge_next - rise_at[PIN_CFG][DOM_CFG];
              end
            end
            aw_done = aw_done || aw_fire;
            w_done  = w_done || w_fire;
            ar_done = ar_done || ar_fire;
          end
          axil_awvalid = !aw_done;
          axil_wvalid  = !w_done;
          axil_arvalid = !ar_done;
          b_seen += b_fire;
          r_seen += r_fire;
          if (aw_done && w_done && ar_done && b_seen > 0 && r_seen > 0) begin
            quiet++;
          end
          if (++cycle > AXI_TIMEOUT) begin
            fail($sformatf("accesses after cfg reset not finished (aw %0b w %0b ar %0b b %0d r %0d)",
                           aw_done, w_done, ar_done, b_seen, r_seen));
            break;
          end
        end
      end
    join
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axi_w_aligned_at = $realtime;
    axi_r_aligned_at = $realtime;

    // Old accesses were abandoned, new ones answered once
    $display("cfg reset: first access after release taken at cfg edge %0d, %0d write and %0d read responses",
             first_after, b_seen, r_seen);
    if (first_after < 5 || first_after > 12) begin
      fail($sformatf("first AXI4-Lite access after cfg reset taken at edge %0d after release, 5..12 expected", first_after));
    end
    if (b_seen != 1 || answer_write !== RESP_OKAY) begin
      fail($sformatf("%0d write responses after cfg reset (last %s), one OKAY expected", b_seen, resp_name(answer_write)));
    end
    if (r_seen != 1 || answer_read !== RESP_OKAY || answer_value[10:0] !== 11'(DEFAULT_ROWS)) begin
      fail($sformatf("%0d read responses after cfg reset, last %s %08h, one OKAY with ROWS 1080 expected",
                     r_seen, resp_name(answer_read), answer_value));
    end

    // Registers back at reset values, the new write kept
    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
    reg_expect(REG_COEF_DATA0 + 12'h1C, taps, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_LUMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_LUMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_CHROMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_CHROMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_COEF_ADDR, 32'h0, 32'hFF, RESP_OKAY);
    reg_expect(REG_COEF_DATA0, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
  endtask

  task automatic test_reset_cfg();
    int taken_before;
    setup_case("short_band");
    plan_clear();
    plan_add(0, case_tags[0][8:0]);
    plan_add(0, case_tags[0][8:0]);
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    npu_send(0, schedule_of(0), -1);
    wait_map_settled();

    fork
      begin
        isp_gap_mode = 2;
        isp_send(0, stripe_beats, -1);
        isp_gap_mode = 0;

        // The next stripe waits for RUN
        taken_before = isp_taken;
        isp_send(0, stripe_beats, -1);
      end
      begin
        wait_first_output();
        core_cycles(50 + random_below(SRC_MISC, 300));
        cfg_reset_accesses();

        // The stripe ends with the parameters it started with
        wait_plan(1);
        core_cycles(300);
        if (isp_taken != taken_before) begin
          fail("a start-of-stripe packet was taken while CTRL.RUN was 0");
        end
        reg_expect(REG_STATUS, 32'h0, 32'h3, RESP_OKAY);
        reg_write(REG_COEF_COMMIT, 32'h0, RESP_SLVERR);
        program_case();
        reg_write(REG_CTRL, 32'h1, RESP_OKAY);
        wait_plan(2);
      end
    join
    check_case_counters(0, 2);
    check_idle();

    // The refused commit left word 0 alone
    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
    expect_word(8'h00, coef_words[0]);
  endtask

  // --------------------------------------------------------------------------
  // NPU reset alone
  // --------------------------------------------------------------------------
  task automatic test_reset_npu();
    int npu_before;
    int marked;
    setup_case("basic");
    plan_clear();
    plan_add(0, case_tags[0][8:0]);
    plan_add(0, {case_tags[0][8:7], 4'd1, case_tags[0][2:0]});
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    npu_send(0, schedule_of(0), -1);
    wait_map_settled();

    fork
      begin
        isp_gap_mode = 2;
        isp_send(0, stripe_beats, -1);
        isp_gap_mode = 0;
      end
      begin
        wait_first_output();
        core_cycles(50 + random_below(SRC_MISC, 300));

        // The map of the next frame is cut by the reset
        npu_before = npu_taken;
        fork
          npu_send(0, schedule_of(0), 1);
          begin
            wait (npu_taken >= npu_before + 6);
            @(negedge core_clk);
            #(random_fraction() * period_ns);
            if (npu_map_valid !== 1'b1) begin
              fail("bench: NPU reset did not find valid held");
            end
            reset_pulse(1'b0, 1'b0, 1'b1, reset_min_ns());
            npu_mark = 1'b1;
          end
        join
      end
    join
    marked = npu_marked_edge - rise_at[PIN_NPU][DOM_NPU];
    $display("npu reset: held word taken at npu edge %0d after release", marked);
    if (marked < 5 || marked > 12) begin
      fail($sformatf("held NPU word taken at npu edge %0d after npu_rst_n rose, 5..12 expected", marked));
    end
    wait_map_settled();
    reg_expect(REG_MAP_SHORT, 32'h1, 32'hFFFF, RESP_OKAY);
    wait_plan(1);

    // The map again, then the next frame uses it
    send_stripe_with_map(0, 1);
    wait_plan(2);
    check_counters(0, 1, 0, 0, 0, 0, 2);
    check_idle();
  endtask

  // --------------------------------------------------------------------------
  // All resets together
  // --------------------------------------------------------------------------
  task automatic recover_and_run();
    core_cycles(30);
    reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'h7FF, RESP_OKAY);
    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
    reg_expect(REG_STRIPES_DONE, 32'h0, 32'hFFFF, RESP_OKAY);
    program_case();
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    send_stripe_with_map(0, -1);
    wait_plan(plan_len);
    check_case_counters(0, 1);
    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
  endtask

  task automatic test_reset_all();
    int          duration;
    int          sweep_step;
    int          points;
    int          committed;
    logic [7:0]  addr;
    logic [255:0] changed;
    logic [255:0] word;
    logic [1:0]  resp;
    bit          done;
    real         offset;
    sweep_step = 1;
    void'($value$plusargs("sweep_step=%d", sweep_step));
    if (sweep_step < 1) begin
      sweep_step = 1;
    end

    // Random start in mid-traffic
    setup_case("basic");
    plan_clear();
    plan_add(0, case_tags[0][8:0]);
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    npu_send(0, schedule_of(0), -1);
    wait_map_settled();
    isp_gap_mode = 1;
    fork
      isp_send(0, stripe_beats, -1);
      begin
        wait (isp_taken > 0);
        core_cycles(500 + random_below(SRC_MISC, 14000));
        #(random_fraction() * period_ns);
        isp_abort          = 1'b1;
        axi_abort_in_reset = 1'b1;
        $display("[%0.3f ns] all resets from a random point, %0d ISP beats and %0d pixels sent",
                 $realtime, isp_taken, stripe_pixels);
        reset_pulse(1'b1, 1'b1, 1'b1, reset_min_ns());
      end
    join
    isp_abort    = 1'b0;
    isp_gap_mode = 0;
    checker_restart();
    if (plan_pos == plan_len) begin
      plan_add(0, case_tags[0][8:0]);
    end
    recover_and_run();

    // Length of a commit from its write to its response
    addr = 8'h11;
    stage_word(addr, coef_words[addr]);
    reg_write(REG_COEF_COMMIT, 32'h0, RESP_OKAY);
    duration = (axi_w_last_edge - axi_w_first_edge) + 2;
    $display("commit takes %0d core cycles from write to response", duration - 2);

    // Commit crossing cfg to core, reset in each core cycle of it
    points = 0;
    for (int k = 0; k <= duration; k += sweep_step) begin
      addr    = 8'(37 * k + 5);
      changed = ~coef_words[addr];
      stage_word(addr, changed);
      @(negedge cfg_clk);
      axi_w_aligned_at = $realtime;
      offset = (real'(k) + random_fraction()) * period_ns;
      fork
        axi_write(REG_COEF_COMMIT, 32'h0, 4'hF, resp, done);
        begin
          #(offset);
          reset_pulse(1'b1, 1'b1, 1'b1, reset_min_ns());
        end
      join
      core_cycles(30);

      // Either the whole word or nothing was written
      read_word(addr, word);
      committed = (word === changed) ? 1 : (word === coef_words[addr]) ? 0 : -1;
      if (committed < 0) begin
        fail($sformatf("commit cut by reset at %0.3f ns left word %0d as %064h", offset, addr, word));
      end else if (done && resp === RESP_OKAY && committed == 0) begin
        fail($sformatf("commit answered OKAY before reset but word %0d was not written", addr));
      end else if (done && resp === RESP_SLVERR && committed == 1) begin
        fail($sformatf("commit answered SLVERR but word %0d was written", addr));
      end
      $display("[%0.3f ns] reset %0.3f ns into a commit: response %s, word %s", $realtime, offset,
               done ? resp_name(resp) : "none", committed == 1 ? "written" : "kept");
      commit_word(addr, coef_words[addr], RESP_OKAY);
      plan_add(0, case_tags[0][8:0]);
      recover_and_run();
      points++;
    end

    // Map word crossing npu to core, reset in each npu cycle around it
    for (int k = -1; k <= 7; k += sweep_step) begin
      npu_send(0, schedule_of(0) - 2, -1);
      offset = (1.0 + real'(k) + random_fraction()) * NPU_PERIOD_NS;
      fork
        npu_send(schedule_of(0) - 2, schedule_of(0), -1);
        begin
          #(offset);
          reset_pulse(1'b1, 1'b1, 1'b1, reset_min_ns());
        end
      join
      $display("[%0.3f ns] reset %0.3f ns around the last map word", $realtime, offset - 1.5);
      plan_add(0, case_tags[0][8:0]);
      recover_and_run();
      points++;
    end
    axi_abort_in_reset = 1'b0;
    $display("%0d reset points swept", points);
  endtask

  // --------------------------------------------------------------------------
  // Coefficient store
  // --------------------------------------------------------------------------
  task automatic test_coef();
    logic [255:0] garbage;
    int           basic_counts [4];
    logic [7:0]   probes [8];
    probes = '{8'h00, 8'h17, 8'h45, 8'h5A, 8'h83, 8'hA6, 8'hC1, 8'hFF};

    // Load and read back every word
    setup_case("basic");
    for (int addr = 0; addr < 256; addr++) begin
      expect_word(8'(addr), coef_words[addr]);
    end

    // Refused while RUN is set
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    garbage = {8{32'hDEAD_BEEF}};
    commit_word(probes[0], garbage, RESP_SLVERR);
    reg_write(REG_COEF_READ, 32'h0, RESP_SLVERR);

    // Refused while a stripe runs, with RUN set and then cleared
    plan_clear();
    plan_add_case();
    fork
      send_case();
      begin
        wait_first_output();
        reg_expect(REG_STATUS, STATUS_BUSY, 32'h1, RESP_OKAY);
        for (int i = 1; i < 5; i++) begin
          commit_word(probes[i], garbage ^ 256'(i), RESP_SLVERR);
        end
        reg_write(REG_COEF_READ, 32'h0, RESP_SLVERR);
        reg_write(REG_CTRL, 32'h0, RESP_OKAY);
        reg_expect(REG_STATUS, STATUS_BUSY, 32'h1, RESP_OKAY);
        for (int i = 5; i < 8; i++) begin
          commit_word(probes[i], garbage ^ 256'(i), RESP_SLVERR);
        end
        reg_write(REG_COEF_READ, 32'h0, RESP_SLVERR);
      end
    join
    wait_plan(1);
    check_idle();
    for (int i = 0; i < 8; i++) begin
      expect_word(probes[i], coef_words[probes[i]]);
    end
    check_case_counters(0, 1);
    for (int i = 0; i < 4; i++) begin
      basic_counts[i] = int'(case_config[8 + i]);
    end

    // A second set, loaded and used by another case
    load_case("seams");
    program_case();
    load_coefficients();
    for (int i = 0; i < 8; i++) begin
      expect_word(probes[i], coef_words[probes[i]]);
    end
    plan_clear();
    plan_add_case();
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    send_case();
    wait_plan(plan_len);
    check_counters(int'(case_config[8]) + basic_counts[0], int'(case_config[9]) + basic_counts[1],
                   int'(case_config[10]) + basic_counts[2], int'(case_config[11]) + basic_counts[3], 0, 0, 2);
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    real figure;
    run_case("workload", 1'b0);
    if (measure_first < 0 || measure_last <= measure_first || measure_pixels <= 0) begin
      fail($sformatf("no steady-state window: first beat of band 2 at %0d, first beat of band %0d at %0d",
                     measure_first, last_full_band(case_rows) + 1, measure_last));
      return;
    end
    figure = real'(measure_pixels) / real'(measure_last - measure_first);
    $display("steady state: %0d luma pixels in %0d core cycles", measure_pixels, measure_last - measure_first);
    $display("FIGURE luma_px_per_cycle %0.3f", figure);
    $display("FIGURE steady_start_ns %0.3f", real'(measure_first) * period_ns);
    $display("FIGURE steady_end_ns %0.3f", real'(measure_last) * period_ns);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------
  task automatic test_axi();
    logic [11:0] rw_regs [12];
    logic [31:0] pattern;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  overlap_resp;
    bit          done;
    bit          overlap_done;
    int          bad_rows [10];
    logic [3:0]  strobes [6];
    logic [11:0] unmapped [7];
    rw_regs  = '{REG_LUMA_TAPS0, REG_LUMA_TAPS1, REG_CHROMA_TAPS0, REG_CHROMA_TAPS1,
                 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
    bad_rows = '{0, 8, 24, 31, 33, 36, 1081, 1084, 1088, 2047};
    strobes  = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};
    unmapped = '{12'h04C, 12'h06C, 12'h070, 12'h100, 12'h400, 12'h7FC, 12'hFFC};

    // Reset values
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);
    reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'h7FF, RESP_OKAY);
    reg_expect(REG_STATUS, STATUS_IDLE, 32'h3, RESP_OKAY);
    reg_expect(REG_LUMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_LUMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_CHROMA_TAPS0, DEFAULT_TAPS0, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_CHROMA_TAPS1, DEFAULT_TAPS1, 32'hFFFF_FFFF, RESP_OKAY);
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_COEF_DATA0 + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
    end
    reg_expect(REG_COEF_ADDR, 32'h0, 32'hFF, RESP_OKAY);
    reg_expect(REG_COEF_COMMIT, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_COEF_READ, 32'h0, 32'hFFFF_FFFF, RESP_OKAY);
    check_counters(0, 0, 0, 0, 0, 0, 0);

    // Every RW register holds two patterns
    for (int i = 0; i < 12; i++) begin
      pattern = 32'hA5C3_0F96 ^ (32'h0101_0101 * i);
      reg_write(rw_regs[i], pattern, RESP_OKAY);
      reg_expect(rw_regs[i], pattern, 32'hFFFF_FFFF, RESP_OKAY);
      reg_write(rw_regs[i], ~pattern, RESP_OKAY);
      reg_expect(rw_regs[i], ~pattern, 32'hFFFF_FFFF, RESP_OKAY);
    end
    reg_write(REG_COEF_ADDR, 32'hA5, RESP_OKAY);
    reg_expect(REG_COEF_ADDR, 32'hA5, 32'hFF, RESP_OKAY);
    reg_write(REG_COEF_ADDR, 32'h5A, RESP_OKAY);
    reg_expect(REG_COEF_ADDR, 32'h5A, 32'hFF, RESP_OKAY);
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    reg_expect(REG_CTRL, 32'h1, 32'h1, RESP_OKAY);
    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);

    // ROWS takes only multiples of 8 from 32 to 1080
    foreach (bad_rows[i]) begin
      reg_write(REG_ROWS, 32'(bad_rows[i]), RESP_SLVERR);
    end
    reg_expect(REG_ROWS, 32'(DEFAULT_ROWS), 32'h7FF, RESP_OKAY);
    reg_write(REG_ROWS, 32'd32, RESP_OKAY);
    reg_expect(REG_ROWS, 32'd32, 32'h7FF, RESP_OKAY);
    reg_write(REG_ROWS, 32'd1072, RESP_OKAY);
    reg_expect(REG_ROWS, 32'd1072, 32'h7FF, RESP_OKAY);
    reg_write(REG_ROWS, 32'd1080, RESP_OKAY);
    reg_expect(REG_ROWS, 32'd1080, 32'h7FF, RESP_OKAY);
    reg_write(REG_ROWS, 32'd520, RESP_OKAY);
    reg_expect(REG_ROWS, 32'd520, 32'h7FF, RESP_OKAY);
    reg_write(REG_ROWS, 32'd33, RESP_SLVERR);
    reg_expect(REG_ROWS, 32'd520, 32'h7FF, RESP_OKAY);

    // Partial strobes change nothing
    reg_write(REG_LUMA_TAPS0, 32'h1122_3344, RESP_OKAY);
    foreach (strobes[i]) begin
      axi_write(REG_LUMA_TAPS0, 32'hFFFF_FFFF, strobes[i], resp, done);
      if (!done || resp !== RESP_SLVERR) begin
        fail($sformatf("write with wstrb %h answered %s, SLVERR expected", strobes[i], resp_name(resp)));
      end
    end
    reg_expect(REG_LUMA_TAPS0, 32'h1122_3344, 32'hFFFF_FFFF, RESP_OKAY);
    axi_write(REG_ROWS, 32'd64, 4'h1, resp, done);
    if (!done || resp !== RESP_SLVERR) begin
      fail("write to ROWS with wstrb 1 was not refused");
    end
    axi_write(REG_CTRL, 32'h1, 4'h1, resp, done);
    if (!done || resp !== RESP_SLVERR) begin
      fail("write to CTRL with wstrb 1 was not refused");
    end
    reg_expect(REG_ROWS, 32'd520, 32'h7FF, RESP_OKAY);
    reg_expect(REG_CTRL, 32'h0, 32'h1, RESP_OKAY);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_SLVERR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end

    // Read-only registers keep their values
    axi_write(REG_ID, 32'h0, 4'hF, resp, done);
    axi_write(REG_STATUS, 32'h0, 4'hF, resp, done);
    axi_write(REG_STRIPES_DONE, 32'h1234, 4'hF, resp, done);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY);
    reg_expect(REG_STATUS, STATUS_IDLE, 32'h3, RESP_OKAY);
    reg_expect(REG_STRIPES_DONE, 32'h0, 32'hFFFF, RESP_OKAY);

    // Address before data, data before address, late response ready
    axi_write_timed(REG_CHROMA_TAPS0, 32'h0102_0304, 4'hF, 0, 6, 0, resp, done);
    if (!done || resp !== RESP_OKAY) begin
      fail("write with AW before W failed");
    end
    axi_write_timed(REG_CHROMA_TAPS1, 32'h0506_0708, 4'hF, 6, 0, 9, resp, done);
    if (!done || resp !== RESP_OKAY) begin
      fail("write with W before AW failed");
    end
    axi_read_timed(REG_CHROMA_TAPS0, 0, 7, data, resp, done);
    if (!done || resp !== RESP_OKAY || data !== 32'h0102_0304) begin
      fail($sformatf("CHROMA_TAPS0 reads %08h after a write with AW first", data));
    end
    reg_expect(REG_CHROMA_TAPS1, 32'h0506_0708, 32'hFFFF_FFFF, RESP_OKAY);

    // A read and a write in progress together
    fork
      axi_write_timed(REG_LUMA_TAPS1, 32'h7777_0001, 4'hF, 1, 0, 3, resp, done);
      axi_read_timed(REG_CHROMA_TAPS1, 0, 2, data, overlap_resp, overlap_done);
    join
    if (!done || resp !== RESP_OKAY || !overlap_done || overlap_resp !== RESP_OKAY || data !== 32'h0506_0708) begin
      fail($sformatf("overlapped read and write: write %s, read %s %08h", resp_name(resp), resp_name(overlap_resp), data));
    end
    reg_expect(REG_LUMA_TAPS1, 32'h7777_0001, 32'hFFFF_FFFF, RESP_OKAY);

    // Commit and read back two words
    commit_word(8'h12, {8{32'h1357_9BDF}}, RESP_OKAY);
    commit_word(8'hED, {8{32'h2468_ACE0}}, RESP_OKAY);
    expect_word(8'h12, {8{32'h1357_9BDF}});
    expect_word(8'hED, {8{32'h2468_ACE0}});
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
    commit_word(8'h12, 256'h0, RESP_SLVERR);
    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
    expect_word(8'h12, {8{32'h1357_9BDF}});

    // A stripe after loading with random channel timing
    axi_jitter = 1'b1;
    run_case("basic", 1'b0);
    axi_jitter = 1'b0;
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin
    int seed;
    int watchdog_cycles;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B + 32'h1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end

    case (test_name)
      "basic":        watchdog_cycles = 200_000;
      "backpressure": watchdog_cycles = 600_000;
      "seams":        watchdog_cycles = 250_000;
      "short_band":   watchdog_cycles = 250_000;
      "maps":         watchdog_cycles = 700_000;
      "reset_core":   watchdog_cycles = 300_000;
      "reset_cfg":    watchdog_cycles = 300_000;
      "reset_npu":    watchdog_cycles = 300_000;
      "reset_all":    watchdog_cycles = 3_000_000;
      "coef":         watchdog_cycles = 500_000;
      "workload":     watchdog_cycles = 600_000;
      "axi":          watchdog_cycles = 250_000;
      default:        watchdog_cycles = 1000;
    endcase
    watchdog_ns = real'(watchdog_cycles) * period_ns;

    for (int pin = 0; pin < 3; pin++) begin
      note_pin(pin, 1'b1);
    end
    #(reset_min_ns() + 4.0);
    pins_up(1'b1, 1'b1, 1'b1);
    started = 1'b1;
    core_cycles(20);
    $display("[%0.3f ns] run %s, core_clk %0.3f ns, seed %0d", $realtime, test_name, period_ns, seed);

    case (test_name)
      "basic":        test_basic();
      "backpressure": test_backpressure();
      "seams":        run_case("seams", 1'b0);
      "short_band":   run_case("short_band", 1'b0);
      "maps":         run_case("maps", 1'b0);
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "reset_npu":    test_reset_npu();
      "reset_all":    test_reset_all();
      "coef":         test_coef();
      "workload":     test_workload();
      "axi":          test_axi();
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase

    core_cycles(50);
    if (plan_pos != plan_len) begin
      fail($sformatf("%0d of %0d stripes came out", plan_pos, plan_len));
    end
    if (pixels_checked == 0) begin
      fail("no output pixel was checked");
    end
    $display("checked %0d pixels in %0d beats, %0d stripes, %0d stalled output cycles",
             pixels_checked, beats_taken, stripes_checked, stall_cycles);
    $display("FIGURE cycles %0d", core_edges);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.1f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
