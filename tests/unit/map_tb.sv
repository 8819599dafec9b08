// ============================================================================
// map_tb.sv : NPU map path unit testbench
// ============================================================================
`timescale 1ps/1ps

module map_tb;

  localparam int CORE_HALF = 357;
  localparam int NPU_HALF  = 500;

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
  // Clocks, unrelated
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic npu_clk  = 1'b0;
  int   seed     = 1;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = (seed == 0) ? 1 : seed;
    #(random_range(1, 2 * NPU_HALF - 1));
    forever #NPU_HALF npu_clk = ~npu_clk;
  end

  always #CORE_HALF core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Resets as at the top level. The two-stage synchronizers here let a first
  // stage that sees the pin change resolve one cycle late at random, as a
  // metastable flip-flop may, so that the reset skews between domains reach
  // their worst case.
  // --------------------------------------------------------------------------
  logic       core_rst_n = 1'b0;
  logic       npu_rst_n  = 1'b0;
  logic [1:0] core_sync = 2'bxx;
  logic [1:0] npu_core_sync = 2'bxx;
  logic [1:0] npu_sync = 2'bxx;
  logic [1:0] core_npu_sync = 2'bxx;
  logic       core_rst;
  logic       npu_rst_core;
  logic       npu_rst;
  logic       core_rst_npu;
  bit         late_resolve = 1'b1;

  time core_pin_change = 0;
  time npu_pin_change  = 0;

  always @(core_rst_n) core_pin_change = $time;
  always @(npu_rst_n) npu_pin_change = $time;

  // A pin that changed within the last period may be caught one edge late
  function automatic logic [1:0] sync_step(input logic [1:0] stages, input logic pin,
                                           input time changed, input int period);
    logic first;
    first = stages[0];
    if (pin !== first
        && !(late_resolve && $time - changed < period && random_range(0, 1) == 0)) begin
      first = pin;
    end
    return {stages[0], first};
  endfunction

  always @(posedge core_clk) begin
    core_sync     <= sync_step(core_sync, core_rst_n, core_pin_change, 2 * CORE_HALF);
    npu_core_sync <= sync_step(npu_core_sync, npu_rst_n, npu_pin_change, 2 * CORE_HALF);
  end

  always @(posedge npu_clk) begin
    npu_sync      <= sync_step(npu_sync, npu_rst_n, npu_pin_change, 2 * NPU_HALF);
    core_npu_sync <= sync_step(core_npu_sync, core_rst_n, core_pin_change, 2 * NPU_HALF);
  end

  assign core_rst     = ~core_sync[1];
  assign npu_rst_core = ~npu_core_sync[1];
  assign npu_rst      = ~npu_sync[1];
  assign core_rst_npu = ~core_npu_sync[1];

  // --------------------------------------------------------------------------
  // DUT: receiver, crossing FIFO, tile map
  // --------------------------------------------------------------------------
  logic [31:0] npu_map_data = '0;
  logic        npu_map_valid = 1'b0;
  logic        npu_map_ready;
  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic [31:0] fifo_wr_data;
  logic        fifo_rd_valid;
  logic        fifo_rd_ready;
  logic [31:0] fifo_rd_data;
  logic        wr_rst;
  logic        rd_rst;

  logic [10:0] rows_cfg = 11'd40;
  logic        stripe_start = 1'b0;
  logic [2:0]  stripe_stream = '0;
  logic [3:0]  stripe_frame = '0;
  logic [1:0]  stripe_number = '0;
  logic        entry_req = 1'b0;
  logic [6:0]  entry_band = '0;
  logic [4:0]  entry_col = '0;
  logic        entry_valid;
  logic [3:0]  entry_data;
  logic        map_miss;
  logic        map_short;
  logic        map_dropped;
  logic        map_extra;

  assign wr_rst = npu_rst | core_rst_npu;
  assign rd_rst = core_rst | npu_rst_core;

  npu_rx u_npu_rx (
    .clk           (npu_clk),
    .rst           (npu_rst),
    .core_rst      (core_rst_npu),
    .npu_map_data  (npu_map_data),
    .npu_map_valid (npu_map_valid),
    .npu_map_ready (npu_map_ready),
    .fifo_valid    (fifo_wr_valid),
    .fifo_ready    (fifo_wr_ready),
    .fifo_data     (fifo_wr_data)
  );

  map_fifo u_map_fifo (
    .wr_clk   (npu_clk),
    .wr_rst   (wr_rst),
    .wr_valid (fifo_wr_valid),
    .wr_ready (fifo_wr_ready),
    .wr_data  (fifo_wr_data),
    .rd_clk   (core_clk),
    .rd_rst   (rd_rst),
    .rd_valid (fifo_rd_valid),
    .rd_ready (fifo_rd_ready),
    .rd_data  (fifo_rd_data)
  );

  tile_map u_tile_map (
    .clk           (core_clk),
    .rst           (core_rst),
    .npu_rst       (npu_rst_core),
    .rows_cfg      (rows_cfg),
    .fifo_valid    (fifo_rd_valid),
    .fifo_ready    (fifo_rd_ready),
    .fifo_data     (fifo_rd_data),
    .stripe_start  (stripe_start),
    .stripe_stream (stripe_stream),
    .stripe_frame  (stripe_frame),
    .stripe_number (stripe_number),
    .entry_req     (entry_req),
    .entry_band    (entry_band),
    .entry_col     (entry_col),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .map_miss      (map_miss),
    .map_short     (map_short),
    .map_dropped   (map_dropped),
    .map_extra     (map_extra)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $time, text);
  endtask

  // --------------------------------------------------------------------------
  // Reference of the map life, fed with the words the tile map decodes
  // --------------------------------------------------------------------------
  localparam int MISS    = 0;
  localparam int SHORT   = 1;
  localparam int DROPPED = 2;
  localparam int EXTRA   = 3;

  typedef enum {M_WAIT, M_FILL, M_SKIP, M_DONE} model_receive_t;

  bit             m_used [2];
  bit             m_complete [2];
  int             m_stream [2];
  int             m_frame [2];
  int             m_bands [2];
  int             m_length [2];
  int             m_order [2];
  logic [31:0]    m_words [2][$];
  int             m_filling;
  model_receive_t m_receive;
  int             m_left;
  bit             m_last_valid [8];
  int             m_last_frame [8];
  int             m_in_use;
  int             m_stripe;
  int             m_headers;
  int             m_count [4];
  int             hw_count [4];
  int             total_count [4] = '{0, 0, 0, 0};
  int             entries_checked = 0;
  int             entries_nonzero = 0;
  int             npu_resets = 0;
  int             core_resets = 0;
  time            first_take = 0;
  time            last_take = 0;

  function automatic int bands_of(input int rows);
    return (rows + 15) / 16;
  endfunction

  function automatic void model_core_reset();
    for (int i = 0; i < 2; i++) begin
      m_used[i] = 1'b0;
      m_words[i].delete();
    end
    m_filling = -1;
    m_receive = M_WAIT;
    m_left    = 0;
    for (int s = 0; s < 8; s++) begin
      m_last_valid[s] = 1'b0;
    end
    m_in_use  = -1;
    m_stripe  = 0;
    m_headers = 0;
    m_count   = '{0, 0, 0, 0};
  endfunction

  function automatic void model_cut_short();
    if (m_filling >= 0) begin
      m_used[m_filling] = 1'b0;
      m_filling = -1;
      m_count[SHORT]++;
    end
  endfunction

  function automatic void model_npu_reset();
    model_cut_short();
    m_receive = M_WAIT;
  endfunction

  function automatic void model_header(input int stream, input int frame);
    int index;
    model_cut_short();
    if (m_last_valid[stream] && m_last_frame[stream] == frame) begin
      m_count[DROPPED]++;
      m_receive = M_SKIP;
      m_left    = bands_of(rows_cfg) * 15;
      return;
    end
    if (!m_used[0]) begin
      index = 0;
    end else if (!m_used[1]) begin
      index = 1;
    end else begin
      if (m_in_use >= 0) begin
        index = 1 - m_in_use;
      end else begin
        index = (m_order[0] < m_order[1]) ? 0 : 1;
      end
      m_count[DROPPED]++;
    end
    m_headers++;
    m_used[index]     = 1'b1;
    m_complete[index] = 1'b0;
    m_stream[index]   = stream;
    m_frame[index]    = frame;
    m_bands[index]    = bands_of(rows_cfg);
    m_length[index]   = bands_of(rows_cfg) * 15;
    m_order[index]    = m_headers;
    m_words[index].delete();
    m_filling = index;
    m_receive = M_FILL;
  endfunction

  function automatic void model_word(input logic [31:0] value);
    if (value[31]) begin
      model_header(int'(value[2:0]), int'(value[7:4]));
    end else if (m_receive == M_FILL) begin
      m_words[m_filling].push_back(value);
      if (m_words[m_filling].size() == m_length[m_filling]) begin
        m_complete[m_filling] = 1'b1;
        m_filling = -1;
        m_receive = M_DONE;
      end
    end else if (m_receive == M_SKIP) begin
      m_left--;
      if (m_left == 0) m_receive = M_DONE;
    end else if (m_receive == M_DONE) begin
      m_count[EXTRA]++;
    end
  endfunction

  function automatic bit model_key(input int index, input int stream, input int frame);
    return m_used[index] && m_stream[index] == stream && m_frame[index] == frame;
  endfunction

  function automatic void model_stripe(input int stream, input int frame, input int number);
    int held [$];
    if (number == 0) begin
      m_last_valid[stream] = 1'b1;
      m_last_frame[stream] = frame;
      if (m_in_use >= 0 && !model_key(m_in_use, stream, frame)) begin
        m_used[m_in_use] = 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        if (m_used[i] && m_complete[i] && m_stream[i] == stream && m_frame[i] != frame) begin
          m_used[i] = 1'b0;
          m_count[DROPPED]++;
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (m_complete[i] && model_key(i, stream, frame)) held.push_back(i);
    end
    m_stripe = number;
    if (held.size() == 0) begin
      m_in_use = -1;
      m_count[MISS]++;
    end else if (held.size() == 1) begin
      m_in_use = held[0];
    end else begin
      m_in_use = (m_order[held[0]] > m_order[held[1]]) ? held[0] : held[1];
    end
  endfunction

  function automatic logic [3:0] model_entry(input int band, input int col);
    int entry;
    if (m_in_use < 0 || band >= m_bands[m_in_use]) return 4'd0;
    entry = band * 120 + 30 * m_stripe + col;
    return m_words[m_in_use][entry / 8][4 * (entry % 8) +: 4];
  endfunction

  initial model_core_reset();

  // --------------------------------------------------------------------------
  // NPU link driver and receiver reference (npu_clk, mid-cycle)
  // --------------------------------------------------------------------------
  logic [31:0] npu_queue [$];
  logic [31:0] expect_push [$];
  logic [31:0] fifo_words [$];
  int          valid_chance = 100;
  bit          taken_pending = 1'b0;
  bit          rx_synced = 1'b0;
  int          taken_count = 0;
  int          push_count = 0;
  int          pop_count = 0;
  int          decoded_count = 0;

  always @(negedge npu_clk) begin
    if (taken_pending) begin
      taken_count++;
      if (first_take == 0) first_take = $time;
      last_take = $time;
      if (npu_map_data[31] || rx_synced) expect_push.push_back(npu_map_data);
      if (npu_map_data[31]) rx_synced = 1'b1;
      if (npu_queue.size() > 0) void'(npu_queue.pop_front());
      npu_map_valid = 1'b0;
      npu_map_data  = 'x;
      taken_pending = 1'b0;
    end
    if (npu_rst | core_rst_npu) begin
      expect_push.delete();
      rx_synced = 1'b0;
      if (npu_map_ready !== 1'b0) fail("npu_map_ready high in reset");
    end
    if (!npu_map_valid && npu_queue.size() > 0 && random_range(1, 100) <= valid_chance) begin
      npu_map_valid = 1'b1;
      npu_map_data  = npu_queue[0];
    end
    if (npu_map_valid && npu_map_ready) taken_pending = 1'b1;

    // Pushes follow the taken words, less those before a header
    if (fifo_wr_valid && fifo_wr_ready) begin
      push_count++;
      if (expect_push.size() == 0) begin
        fail($sformatf("push of 0x%08h that was not expected", fifo_wr_data));
      end else begin
        if (fifo_wr_data !== expect_push[0]) begin
          fail($sformatf("push of 0x%08h, expected 0x%08h", fifo_wr_data, expect_push[0]));
        end
        void'(expect_push.pop_front());
      end
      fifo_words.push_back(fifo_wr_data);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO and tile map monitors (core_clk, mid-cycle)
  // --------------------------------------------------------------------------
  bit core_reset_applied = 1'b0;
  bit npu_reset_applied  = 1'b0;
  bit core_reset_seen    = 1'b0;

  always @(negedge core_clk) begin
    // Words leave the FIFO in order, never invented
    if (wr_rst && rd_rst) fifo_words.delete();
    if (fifo_rd_valid && fifo_rd_ready) begin
      pop_count++;
      if (fifo_words.size() == 0) begin
        fail($sformatf("pop of 0x%08h from an empty FIFO", fifo_rd_data));
      end else begin
        if (fifo_rd_data !== fifo_words[0]) begin
          fail($sformatf("pop of 0x%08h, expected 0x%08h", fifo_rd_data, fifo_words[0]));
        end
        void'(fifo_words.pop_front());
      end
    end
    if (rd_rst === 1'b1 && fifo_rd_valid !== 1'b0) fail("FIFO read side valid in reset");

    // Decoded words, stripe starts and resets, in the order the tile map takes them
    if (core_rst) begin
      model_core_reset();
      hw_count = '{0, 0, 0, 0};
    end else begin
      if (u_tile_map.consume) begin
        decoded_count++;
        model_word(u_tile_map.word);
      end
      if (npu_rst_core) model_npu_reset();
      if (stripe_start) model_stripe(int'(stripe_stream), int'(stripe_frame), int'(stripe_number));
      if (map_miss) hw_count[MISS]++;
      if (map_short) hw_count[SHORT]++;
      if (map_dropped) hw_count[DROPPED]++;
      if (map_extra) hw_count[EXTRA]++;
      total_count[MISS]    += map_miss;
      total_count[SHORT]   += map_short;
      total_count[DROPPED] += map_dropped;
      total_count[EXTRA]   += map_extra;
    end
    if (core_reset_applied
        && $isunknown({fifo_rd_valid, fifo_rd_ready, entry_valid, map_miss, map_short, map_dropped, map_extra})) begin
      fail("unknown tile map control output");
    end
    if (npu_reset_applied && $isunknown({npu_map_ready, fifo_wr_valid, fifo_wr_ready})) begin
      fail("unknown receiver control output");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst === 1'b1) core_reset_applied = 1'b1;
    if (core_rst === 1'b1) core_reset_seen = 1'b1;
  end

  always @(posedge npu_clk) begin
    if (npu_rst === 1'b1) npu_reset_applied = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  int sequence_number = 0;

  function automatic logic [31:0] header_word(input int stream, input int frame);
    return {1'b1, 23'd0, 4'(frame), 1'b0, 3'(stream)};
  endfunction

  function automatic logic [31:0] data_word();
    sequence_number++;
    return {1'b0, 15'(sequence_number), 16'(random32())};
  endfunction

  task automatic queue_map(input int stream, input int frame, input int words);
    npu_queue.push_back(header_word(stream, frame));
    repeat (words) npu_queue.push_back(data_word());
  endtask

  task automatic queue_data(input int words);
    repeat (words) npu_queue.push_back(data_word());
  endtask

  function automatic int map_length();
    return bands_of(rows_cfg) * 15;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Until every queued word has been decoded
  task automatic settle();
    int quiet;
    while (!(npu_queue.size() == 0 && !npu_map_valid)) @(negedge core_clk);
    quiet = 0;
    while (quiet < 30) begin
      @(negedge core_clk);
      if (u_tile_map.consume || fifo_rd_valid || fifo_wr_valid || u_tile_map.word_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic check_counts(input string when);
    for (int k = 0; k < 4; k++) begin
      if (hw_count[k] != m_count[k]) begin
        fail($sformatf("%s: counter %0d is %0d, reference %0d", when, k, hw_count[k], m_count[k]));
      end
    end
  endtask

  task automatic expect_delta(input int base [4], input int miss, input int short_maps,
                              input int dropped, input int extra, input string when);
    int delta [4];
    delta = '{miss, short_maps, dropped, extra};
    for (int k = 0; k < 4; k++) begin
      if (hw_count[k] - base[k] != delta[k]) begin
        fail($sformatf("%s: counter %0d moved by %0d, expected %0d", when, k,
                       hw_count[k] - base[k], delta[k]));
      end
    end
  endtask

  // Entry reads, one at a time or back to back
  task automatic read_entries(input int bands, input bit pipelined);
    logic [3:0] expected [$];
    int         requests;
    int         answers;
    int         wait_count;
    requests = 0;
    answers  = 0;
    core_reset_seen = 1'b0;
    for (int band = 0; band < bands; band++) begin
      for (int col = 0; col < 30; col++) begin
        entry_req  = 1'b1;
        entry_band = 7'(band);
        entry_col  = 5'(col);
        expected.push_back(model_entry(band, col));
        requests++;
        @(negedge core_clk);
        entry_req  = 1'b0;
        entry_band = 'x;
        entry_col  = 'x;
        wait_count = 0;
        while (entry_valid || (!pipelined && answers < requests)) begin
          if (entry_valid) begin
            entries_checked++;
            if (entry_data != 4'd0) entries_nonzero++;
            if (entry_data !== expected[0] && !core_reset_seen) begin
              fail($sformatf("entry read %0d (band %0d, column %0d) of stripe %0d reads %h, expected %h",
                             answers, answers / 30, answers % 30, m_stripe, entry_data, expected[0]));
            end
            void'(expected.pop_front());
            answers++;
          end
          @(negedge core_clk);
          wait_count++;
          if (wait_count > 20) begin
            if (!core_reset_seen) fail("entry read gives no answer");
            return;
          end
        end
        if (!pipelined) core_cycles(random_range(0, 2));
      end
    end
    wait_count = 0;
    while (answers < requests && wait_count < 20) begin
      if (entry_valid) begin
        entries_checked++;
        if (entry_data != 4'd0) entries_nonzero++;
        if (entry_data !== expected[0] && !core_reset_seen) begin
          fail($sformatf("entry read %0d reads %h, expected %h", answers, entry_data, expected[0]));
        end
        void'(expected.pop_front());
        answers++;
      end
      @(negedge core_clk);
      wait_count++;
    end
    if (answers != requests && !core_reset_seen) begin
      fail($sformatf("%0d entry reads gave %0d answers", requests, answers));
    end
  endtask

  task automatic run_stripe(input int stream, input int frame, input int number, input bit pipelined = 1'b0);
    @(negedge core_clk);
    stripe_start  = 1'b1;
    stripe_stream = 3'(stream);
    stripe_frame  = 4'(frame);
    stripe_number = 2'(number);
    @(negedge core_clk);
    stripe_start  = 1'b0;
    stripe_stream = 'x;
    stripe_frame  = 'x;
    stripe_number = 'x;
    core_cycles(random_range(2, 6));
    read_entries(bands_of(rows_cfg), pipelined);
  endtask

  task automatic expect_stripe_uses_map(input bit uses);
    if ((m_in_use >= 0) != uses) fail($sformatf("reference %s a map", uses ? "lacks" : "holds"));
  endtask

  task automatic pulse_reset(input bit core, input bit npu, input int length_ps);
    core_resets += core;
    npu_resets  += npu;
    if (core) core_rst_n = 1'b0;
    if (npu) npu_rst_n = 1'b0;
    #(length_ps);
    if (core) core_rst_n = 1'b1;
    if (npu) npu_rst_n = 1'b1;
  endtask

  // npu_map_ready rises 2 to 8 npu_clk edges after the synchronized release
  task automatic check_ready_rise();
    int edges;
    @(negedge npu_clk iff (npu_rst | core_rst_npu));
    @(negedge npu_clk iff !(npu_rst | core_rst_npu));
    edges = 0;
    while (!npu_map_ready && edges <= 8) begin
      @(negedge npu_clk);
      edges++;
    end
    if (edges < 2 || edges > 8) fail($sformatf("npu_map_ready rose %0d edges after release", edges));
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  int snapshot [4];

  task automatic take_snapshot();
    snapshot = hw_count;
  endtask

  task automatic scenario_complete_maps();
    take_snapshot();
    queue_map(1, 0, map_length());
    settle();
    run_stripe(1, 0, 0);
    expect_stripe_uses_map(1'b1);
    for (int s = 1; s < 4; s++) begin
      run_stripe(1, 0, s, s[0]);
    end
    expect_delta(snapshot, 0, 0, 0, 0, "complete map");
    check_counts("complete map");
  endtask

  task automatic scenario_extra_words();
    take_snapshot();
    queue_map(1, 1, map_length());
    queue_data(3);
    settle();
    expect_delta(snapshot, 0, 0, 0, 3, "extra words");
    check_counts("extra words");
  endtask

  // Both slots full: the map not in use is overwritten, then cut short
  task automatic scenario_cut_by_header();
    take_snapshot();
    queue_map(2, 0, 10);
    queue_map(2, 1, map_length());
    settle();
    expect_delta(snapshot, 0, 1, 1, 0, "cut by header");
    check_counts("cut by header");
    run_stripe(2, 1, 0);
    expect_stripe_uses_map(1'b1);
    check_counts("stripe of a map after a cut one");
  endtask

  // Stripe 0 of (2, 1) started: a new map of it is dropped with its words
  task automatic scenario_started_frame();
    take_snapshot();
    queue_map(2, 1, map_length());
    queue_data(2);
    settle();
    expect_delta(snapshot, 0, 0, 1, 2, "map of a started frame");
    check_counts("map of a started frame");
    run_stripe(2, 1, 1);
    expect_stripe_uses_map(1'b1);
  endtask

  task automatic scenario_other_streams();
    take_snapshot();
    queue_map(5, 3, map_length());
    settle();
    run_stripe(4, 3, 0);
    expect_stripe_uses_map(1'b0);
    run_stripe(5, 3, 2);
    expect_stripe_uses_map(1'b1);
    run_stripe(3, 0, 0);
    expect_stripe_uses_map(1'b0);
    check_counts("other streams");
  endtask

  // Two complete maps of a stream released by stripe 0 of a third frame
  task automatic scenario_release_both();
    take_snapshot();
    run_stripe(7, 9, 0);
    queue_map(6, 1, map_length());
    queue_map(6, 2, map_length());
    settle();
    run_stripe(6, 3, 0);
    expect_stripe_uses_map(1'b0);
    core_cycles(4);
    expect_delta(snapshot, 2, 0, 2, 0, "release of two maps");
    check_counts("release of two maps");
  endtask

  // A map completing after its stripe 0 started serves stripes 1 to 3
  task automatic scenario_late_map();
    queue_map(3, 4, map_length() / 2);
    settle();
    run_stripe(3, 4, 0);
    expect_stripe_uses_map(1'b0);
    queue_data(map_length() - map_length() / 2);
    settle();
    run_stripe(3, 4, 1);
    expect_stripe_uses_map(1'b1);
    run_stripe(3, 4, 3, 1'b1);
    check_counts("late map");
  endtask

  // Entry reads while map words stream in
  task automatic scenario_reads_during_writes();
    queue_map(0, 5, map_length());
    settle();
    run_stripe(0, 5, 0);
    valid_chance = 100;
    queue_map(0, 6, map_length());
    queue_map(1, 6, map_length());
    fork
      for (int s = 1; s < 4; s++) run_stripe(0, 5, s, s[0]);
    join
    settle();
    run_stripe(1, 6, 0);
    expect_stripe_uses_map(1'b1);
    check_counts("reads during writes");
  endtask

  // npu reset in mid-map keeps complete maps
  task automatic scenario_npu_reset(input int words_before);
    int start;
    queue_map(4, 7, map_length());
    settle();
    run_stripe(4, 7, 0);
    expect_stripe_uses_map(1'b1);
    take_snapshot();
    start = decoded_count;
    queue_map(4, 8, map_length());
    while (!(decoded_count >= start + 1 + words_before)) @(negedge core_clk);
    fork
      pulse_reset(1'b0, 1'b1, 16000 + random_range(0, 4000));
      check_ready_rise();
    join
    npu_queue.delete();
    settle();
    expect_delta(snapshot, 0, 1, 0, 0, "npu reset in mid-map");
    check_counts("npu reset in mid-map");
    queue_data(5);
    settle();
    check_counts("data after npu reset");
    run_stripe(4, 7, 1);
    expect_stripe_uses_map(1'b1);
    run_stripe(4, 8, 0);
    expect_stripe_uses_map(1'b0);
  endtask

  // core reset empties the slots and the started-frame records
  task automatic scenario_core_reset();
    run_stripe(2, 2, 0);
    expect_stripe_uses_map(1'b0);
    queue_map(2, 3, map_length());
    queue_map(2, 4, map_length() / 2);
    while (!(decoded_count > 0)) @(negedge core_clk);
    while (!(npu_queue.size() < 8)) @(negedge core_clk);
    fork
      pulse_reset(1'b1, 1'b0, 16000 + random_range(0, 4000));
      check_ready_rise();
    join
    npu_queue.delete();
    settle();
    for (int k = 0; k < 4; k++) begin
      if (hw_count[k] != 0) fail("counter survives core reset");
    end
    run_stripe(2, 3, 1);
    expect_stripe_uses_map(1'b0);
    queue_data(4);
    queue_map(2, 2, map_length());
    settle();
    expect_delta('{1, 0, 0, 0}, 0, 0, 0, 0, "map of a frame started before core reset");
    run_stripe(2, 2, 1);
    expect_stripe_uses_map(1'b1);
    check_counts("core reset");
  endtask

  // Map shorter than the stripe: entries beyond it read zero
  task automatic scenario_rows_change();
    rows_cfg = 11'd32;
    core_cycles(4);
    queue_map(6, 6, map_length());
    settle();
    rows_cfg = 11'd56;
    core_cycles(4);
    run_stripe(6, 6, 0, 1'b1);
    expect_stripe_uses_map(1'b1);
    rows_cfg = 11'd40;
    core_cycles(4);
    check_counts("rows change");
  endtask

  // Full-height map across both macros of a slot
  task automatic scenario_long_map();
    rows_cfg = 11'd1080;
    core_cycles(4);
    queue_map(1, 12, map_length());
    queue_map(2, 12, map_length() - 1);
    queue_map(3, 12, map_length());
    settle();
    run_stripe(1, 12, 0, 1'b1);
    expect_stripe_uses_map(1'b0);
    run_stripe(3, 12, 2, 1'b1);
    expect_stripe_uses_map(1'b1);
    rows_cfg = 11'd40;
    core_cycles(4);
    check_counts("long maps");
  endtask

  // Two complete maps of one frame: the newer serves; with no map in use a
  // header overwrites the older map
  task automatic scenario_same_frame_twice();
    pulse_reset(1'b1, 1'b0, 16000);
    settle();
    take_snapshot();
    queue_map(6, 5, map_length());
    queue_map(5, 9, map_length());
    queue_map(5, 9, map_length());
    settle();
    expect_delta(snapshot, 0, 0, 1, 0, "second map of a frame");
    run_stripe(6, 5, 1);
    expect_stripe_uses_map(1'b0);
    run_stripe(5, 9, 1, 1'b1);
    expect_stripe_uses_map(1'b1);
    check_counts("two maps of one frame");
  endtask

  // Only stripe 0 records the started frame of a stream
  task automatic scenario_started_record();
    take_snapshot();
    run_stripe(3, 1, 0);
    run_stripe(3, 2, 2);
    queue_map(3, 2, map_length());
    queue_map(3, 1, map_length());
    settle();
    expect_delta(snapshot, 2, 0, 1, 0, "started-frame record");
    run_stripe(3, 2, 3);
    expect_stripe_uses_map(1'b1);
    check_counts("started-frame record");
  endtask

  // Resets stepped across an npu_clk cycle while words stream, so that each
  // pointer is cleared at every phase against the other side's clock
  task automatic scenario_reset_phase_sweep(input int steps);
    for (int step = 0; step < steps; step++) begin
      queue_map(step % 8, step % 16, map_length());
      while (!(decoded_count > 0 && npu_queue.size() < map_length() - 8)) @(negedge core_clk);
      @(posedge npu_clk);
      #(step * 23 % (2 * NPU_HALF));
      case (step % 3)
        0:       pulse_reset(1'b1, 1'b0, 16000);
        1:       pulse_reset(1'b0, 1'b1, 16000);
        default: pulse_reset(1'b1, 1'b1, 16000);
      endcase
      npu_queue.delete();
      settle();
      check_counts($sformatf("reset phase sweep %0d", step));
    end
  endtask

  // Random traffic with resets of either or both pins at random points
  task automatic scenario_reset_storm(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      valid_chance = random_range(30, 100);
      repeat (random_range(1, 3)) begin
        kind = random_range(0, 9);
        if (kind < 6) begin
          queue_map(random_range(0, 7), random_range(0, 15), map_length());
        end else if (kind < 8) begin
          queue_map(random_range(0, 7), random_range(0, 15), random_range(0, map_length() - 1));
        end else begin
          queue_data(random_range(1, 6));
        end
      end
      fork
        begin
          #(random_range(0, 60000));
          case (random_range(0, 3))
            0: pulse_reset(1'b0, 1'b1, 16000 + random_range(0, 8000));
            1: pulse_reset(1'b1, 1'b0, 16000 + random_range(0, 8000));
            2: fork
                 pulse_reset(1'b1, 1'b0, 16000 + random_range(0, 8000));
                 begin
                   #(random_range(0, 16000));
                   pulse_reset(1'b0, 1'b1, 16000 + random_range(0, 8000));
                 end
               join
            default: begin
            end
          endcase
        end
        begin
          core_cycles(random_range(0, 60));
          run_stripe(random_range(0, 7), random_range(0, 15), random_range(0, 3), random_range(0, 1));
        end
      join
      if (npu_rst_n && core_rst_n) begin
        if (!random_range(0, 3)) npu_queue.delete();
      end
      settle();
      check_counts($sformatf("reset storm %0d", round));
    end
    valid_chance = 100;
  endtask

  // npu reset stepped across a word's whole crossing
  task automatic scenario_reset_sweep();
    for (int step = 0; step < 40; step++) begin
      queue_map(0, step % 16, map_length());
      settle();
      queue_map(1, step % 16, 8);
      @(negedge npu_clk iff (npu_map_valid && npu_map_ready));
      #(step * 137);
      pulse_reset(step % 3 != 0, step % 3 != 1, 16000);
      npu_queue.delete();
      settle();
      check_counts($sformatf("reset sweep %0d", step));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    #2_000_000_000;
    $error("watchdog");
    $finish;
  end

  initial begin
    #20000;
    fork
      begin
        core_rst_n = 1'b1;
        npu_rst_n  = 1'b1;
      end
      check_ready_rise();
    join
    core_cycles(4);

    // Link rate: one word a cycle with the FIFO draining
    queue_map(0, 0, map_length());
    settle();
    if (taken_count != map_length() + 1) fail("words lost on a clean link");
    $display("first map: %0d words taken in %0t ps", taken_count, last_take - first_take);
    if (last_take - first_take > map_length() * 1000 + 500) fail("link slower than a word a cycle");
    run_stripe(0, 0, 0);
    expect_stripe_uses_map(1'b1);
    check_counts("first map");

    scenario_complete_maps();
    scenario_extra_words();
    scenario_cut_by_header();
    scenario_started_frame();
    scenario_other_streams();
    scenario_release_both();
    scenario_late_map();
    scenario_reads_during_writes();
    for (int n = 0; n < 4; n++) begin
      scenario_npu_reset(n * 10);
    end
    scenario_core_reset();
    scenario_rows_change();
    scenario_long_map();
    scenario_same_frame_twice();
    scenario_started_record();
    scenario_reset_sweep();
    scenario_reset_phase_sweep(300);
    scenario_reset_storm(60);

    $display("taken %0d, pushed %0d, popped %0d, decoded %0d words; time %0t ps",
             taken_count, push_count, pop_count, decoded_count, $time);
    $display("events: miss %0d, short %0d, dropped %0d, extra %0d; resets: npu %0d, core %0d",
             total_count[MISS], total_count[SHORT], total_count[DROPPED], total_count[EXTRA],
             npu_resets, core_resets);
    $display("entries checked %0d, nonzero %0d", entries_checked, entries_nonzero);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
