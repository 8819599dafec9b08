// ============================================================================
// input_tb.sv : ISP receiver and line buffer unit testbench
// ============================================================================
`timescale 1ns/1ps

module input_tb;
  import sru_pkg::*;

  parameter int LANES = 2;

  localparam real PERIOD = 0.714;
  localparam real HOLD   = 0.05;

  // --------------------------------------------------------------------------
  // Clock, DUT
  // --------------------------------------------------------------------------
  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic                 rst_drive;
  wire                  rst;
  logic                 run_drive;
  wire                  run;
  logic [10:0]          rows_cfg_drive;
  wire  [10:0]          rows_cfg;
  logic [63:0]          isp_tdata_drive;
  wire  [63:0]          isp_tdata;
  logic                 isp_tvalid_drive;
  wire                  isp_tvalid;
  logic                 isp_tready;
  logic                 isp_tlast_drive;
  wire                  isp_tlast;
  logic [9:0]           isp_tuser_drive;
  wire  [9:0]           isp_tuser;
  logic                 wr_valid;
  logic                 wr_ready;
  logic [3:0]           wr_macro;
  logic [7:0]           wr_addr;
  logic [63:0]          wr_data;
  logic                 wr_row_end;
  logic                 stripe_start;
  logic [2:0]           stripe_stream;
  logic [3:0]           stripe_frame;
  logic [1:0]           stripe_number;
  logic [10:0]          stripe_rows;
  logic [6:0]           bands_done_drive;
  wire  [6:0]           bands_done;
  logic                 stripe_busy_drive;
  wire                  stripe_busy;
  logic                 waiting;
  logic                 row_error;
  logic                 order_error;
  logic                 luma_row_done;

  // Luma rows reaching their macro, seen inside the line buffer
  always @(posedge clk) begin
    if (rst) begin
      luma_row_done <= 1'b0;
    end else begin
      luma_row_done <= u_line_buffer.write_go & u_line_buffer.queue_row_end[u_line_buffer.head]
                       & (u_line_buffer.head_macro < 4'd10);
    end
  end
  logic                 chroma_row_done;
  logic [LANES-1:0]     slot;
  logic [LANES-1:0]     luma_req;
  logic [LANES*40-1:0]  luma_addr;
  logic [LANES*20-1:0]  luma_macro;
  logic [LANES-1:0]     chroma_req;
  logic [LANES*40-1:0]  chroma_addr;
  logic [LANES*15-1:0]  chroma_macro;
  logic [10*64-1:0]     luma_rdata;
  logic [5*64-1:0]      chroma_rdata;

  // Stimulus changes just after the clock edge, as a register output would
  assign #(HOLD) rst         = rst_drive;
  assign #(HOLD) run         = run_drive;
  assign #(HOLD) rows_cfg    = rows_cfg_drive;
  assign #(HOLD) isp_tdata   = isp_tdata_drive;
  assign #(HOLD) isp_tvalid  = isp_tvalid_drive;
  assign #(HOLD) isp_tlast   = isp_tlast_drive;
  assign #(HOLD) isp_tuser   = isp_tuser_drive;
  assign #(HOLD) stripe_busy = stripe_busy_drive;
  assign #(HOLD) bands_done  = bands_done_drive;

  isp_rx u_isp_rx (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .rows_cfg      (rows_cfg),
    .isp_tdata     (isp_tdata),
    .isp_tvalid    (isp_tvalid),
    .isp_tready    (isp_tready),
    .isp_tlast     (isp_tlast),
    .isp_tuser     (isp_tuser),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_row_end    (wr_row_end),
    .stripe_start  (stripe_start),
    .stripe_stream (stripe_stream),
    .stripe_frame  (stripe_frame),
    .stripe_number (stripe_number),
    .stripe_rows   (stripe_rows),
    .bands_done    (bands_done),
    .stripe_busy   (stripe_busy),
    .waiting       (waiting),
    .row_error     (row_error),
    .order_error   (order_error)
  );

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk             (clk),
    .rst             (rst),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_macro        (wr_macro),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_row_end      (wr_row_end),
    .chroma_row_done (chroma_row_done),
    .slot            (slot),
    .luma_req        (luma_req),
    .luma_addr       (luma_addr),
    .luma_macro      (luma_macro),
    .chroma_req      (chroma_req),
    .chroma_addr     (chroma_addr),
    .chroma_macro    (chroma_macro),
    .luma_rdata      (luma_rdata),
    .chroma_rdata    (chroma_rdata)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $error("input_tb: %s (cycle %0d)", text, cycle);
  endtask

  function automatic logic [63:0] pixel_word(input int seq, input int plane, input int row, input int word);
    logic [31:0] mix;
    mix = 32'(seq * 1000003 + plane * 7919 + row * 104729 + word * 131 + 12345);
    mix = mix ^ (mix << 13);
    mix = mix ^ (mix >> 7);
    return {8'(seq), 4'(plane), 12'(row), 8'(word), mix};
  endfunction

  function automatic int ring_rows(input int plane);
    return (plane == 0) ? LUMA_ROWS : CHROMA_ROWS;
  endfunction

  function automatic int ring_macro(input int plane, input int row);
    return (plane == 0) ? (row % LUMA_MACROS) : (row % CHROMA_MACROS);
  endfunction

  function automatic int ring_addr(input int plane, input int row, input int word);
    int per;
    per = (plane == 0) ? LUMA_MACROS : CHROMA_MACROS;
    return ((row / per) % 4) * ROW_WORDS + word;
  endfunction

  function automatic int row_limit(input int plane, input int done);
    if (plane == 0) begin
      return (done == 0) ? 39 : 16 * done + 37;
    end
    return (done == 0) ? 19 : 8 * done + 17;
  endfunction

  // Stripe state seen by the checks
  int cur_seq = 0;
  int cur_rows = 0;
  int started [2];
  int done_rows [2];
  int row_words [2][1100];

  int exp_order_errors = 0;
  int exp_row_errors = 0;
  int got_order_errors = 0;
  int got_row_errors = 0;
  int got_starts = 0;
  int ring_stalls = 0;
  int full_cycles = 0;
  int skid_cycles = 0;
  int waiting_cycles = 0;
  int reads_checked = 0;
  int queue_deep = 0;
  int slot_phase = 0;

  // --------------------------------------------------------------------------
  // ISP driver
  // --------------------------------------------------------------------------
  typedef struct {
    int          seq;
    int          plane;
    int          row;
    int          beats;
    logic [9:0]  user;
    bit          quiet_tail;
  } packet_t;

  packet_t     pkt_queue [$];
  packet_t     cur;
  bit          have_pkt = 0;
  int          beat_idx = 0;
  int          gap_percent = 0;
  int          boundary_wait = 0;
  bit          in_reset_window = 0;
  logic [9:0]  exp_user;
  logic [10:0] exp_rows;

  typedef struct {
    int   macro;
    int   addr;
    logic [63:0] data;
    bit   row_end;
  } write_t;

  write_t write_queue [$];

  task automatic row_started(input packet_t p);
    int writes;
    write_t w;
    if (p.row > row_limit(p.plane, bands_done)) begin
      fail($sformatf("plane %0d row %0d taken with %0d bands done", p.plane, p.row, bands_done));
    end
    started[p.plane] = p.row + 1;
    writes = (p.beats < ROW_WORDS) ? p.beats : ROW_WORDS;
    row_words[p.plane][p.row] = writes;
    for (int k = 0; k < writes; k++) begin
      w.macro   = ring_macro(p.plane, p.row) + ((p.plane == 0) ? 0 : LUMA_MACROS);
      w.addr    = ring_addr(p.plane, p.row, k);
      w.data    = pixel_word(p.seq, p.plane, p.row, k);
      w.row_end = (k == writes - 1);
      write_queue.push_back(w);
    end
  endtask

  always @(posedge clk) begin
    // Beat taken
    if (isp_tvalid && isp_tready) begin
      if (beat_idx == 0 && cur.plane < 2) begin
        row_started(cur);
      end
      beat_idx = beat_idx + 1;
      if (beat_idx == cur.beats) begin
        have_pkt = 0;
        beat_idx = 0;
      end
    end

    // Stall at a packet boundary in a stripe must be the ring's
    if (have_pkt && beat_idx == 0 && cur.plane < 2 && !cur.user[0] && isp_tvalid && !isp_tready && !rst && !in_reset_window) begin
      boundary_wait = boundary_wait + 1;
      if (boundary_wait == 12) begin
        if (cur.row <= row_limit(cur.plane, bands_done) && wr_ready) begin
          fail($sformatf("port held at plane %0d row %0d, within the ring limit", cur.plane, cur.row));
        end else if (cur.row > row_limit(cur.plane, bands_done)) begin
          ring_stalls++;
        end
      end
    end else begin
      boundary_wait = 0;
    end

    // Next beat
    if (!isp_tvalid || isp_tready) begin
      if (!have_pkt && pkt_queue.size() > 0) begin
        cur = pkt_queue.pop_front();
        have_pkt = 1;
        beat_idx = 0;
      end
      if (have_pkt && ($urandom_range(99) >= gap_percent)) begin
        isp_tvalid_drive <= 1'b1;
        isp_tlast_drive  <= (beat_idx == cur.beats - 1);
        if (cur.plane < 2) begin
          isp_tdata_drive <= pixel_word(cur.seq, cur.plane, cur.row, beat_idx);
        end else begin
          isp_tdata_drive <= {$urandom, $urandom};
        end
        if (beat_idx == 0) begin
          isp_tuser_drive <= cur.user;
        end else if (cur.quiet_tail) begin
          isp_tuser_drive <= {10'($urandom) & 10'h3fe};
        end else begin
          isp_tuser_drive <= 10'($urandom);
        end
      end else begin
        isp_tvalid_drive <= 1'b0;
        isp_tdata_drive  <= {$urandom, $urandom};
        isp_tlast_drive  <= 1'($urandom);
        isp_tuser_drive  <= 10'($urandom);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port and write monitors
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    write_t w;
    if (rst) begin
      if (isp_tready) begin
        fail("isp_tready high during reset");
      end
    end else begin
      if ($isunknown({isp_tready, wr_valid, wr_macro, wr_addr, wr_row_end, stripe_start, stripe_stream, stripe_frame,
                      stripe_number, stripe_rows, waiting, row_error, order_error, wr_ready, luma_row_done,
                      chroma_row_done, slot})
          || (wr_valid && $isunknown(wr_data))) begin
        fail("unknown value on a control output");
      end
      if (wr_valid && wr_ready) begin
        if (write_queue.size() == 0) begin
          fail($sformatf("unexpected write to macro %0d address %0d", wr_macro, wr_addr));
        end else begin
          w = write_queue.pop_front();
          if (wr_macro != 4'(w.macro) || wr_addr != 8'(w.addr) || wr_data != w.data || wr_row_end != w.row_end) begin
            fail($sformatf("write macro %0d addr %0d end %0d, expected macro %0d addr %0d end %0d%s",
                           wr_macro, wr_addr, wr_row_end, w.macro, w.addr, w.row_end,
                           (wr_data != w.data) ? " (data differs)" : ""));
          end
        end
      end
      if (!wr_ready) begin
        full_cycles++;
      end
      if (u_line_buffer.count == 3'd4) begin
        queue_deep++;
      end
      if (u_isp_rx.skid_valid) begin
        skid_cycles++;
      end
      if (waiting) begin
        waiting_cycles++;
      end
      if (row_error) begin
        got_row_errors++;
      end
      if (order_error) begin
        got_order_errors++;
      end
      if (luma_row_done) begin
        done_rows[0] = done_rows[0] + 1;
      end
      if (chroma_row_done) begin
        done_rows[1] = done_rows[1] + 1;
      end
      if (stripe_start) begin
        got_starts++;
        if (stripe_busy) begin
          fail("stripe started while the previous one is busy");
        end
        if (stripe_stream != exp_user[3:1] || stripe_number != exp_user[5:4] || stripe_frame != exp_user[9:6]
            || stripe_rows != exp_rows) begin
          fail($sformatf("stripe start fields %0d %0d %0d %0d", stripe_stream, stripe_number, stripe_frame, stripe_rows));
        end
      end
    end
  end

  // Stand-in for the scheduler's stripe state
  always @(posedge clk) begin
    if (rst) begin
      stripe_busy_drive <= 1'b0;
      bands_done_drive  <= 7'd0;
    end else if (stripe_start) begin
      stripe_busy_drive <= 1'b1;
      bands_done_drive  <= 7'd0;
      done_rows[0] = 0;
      done_rows[1] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane read port
  // --------------------------------------------------------------------------
  typedef struct {
    int  due;
    bit  luma;
    bit  chroma;
    int  luma_row [WINDOW_ROWS];
    int  chroma_row [WINDOW_ROWS];
    int  word;
    bit  luma_check [WINDOW_ROWS];
    bit  chroma_check [WINDOW_ROWS];
    bit  strict;
    int  seq;
  } read_t;

  read_t read_queue [$];
  read_t pending [$];

  int hog_left = 0;

  function automatic bit row_present(input int plane, input int row);
    return (row < done_rows[plane]) && (started[plane] <= row + ring_rows(plane));
  endfunction

  always @(negedge clk) begin
    read_t r;
    int lane;
    int m;
    logic [63:0] got;

    // Data due in this cycle
    while (pending.size() > 0 && pending[0].due == cycle) begin
      r = pending.pop_front();
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        if (r.luma && r.luma_check[i]) begin
          m = ring_macro(0, r.luma_row[i]);
          got = luma_rdata[64*m +: 64];
          reads_checked++;
          if (got !== pixel_word(r.seq, 0, r.luma_row[i], r.word)) begin
            fail($sformatf("luma row %0d word %0d read %h", r.luma_row[i], r.word, got));
          end
        end
        if (r.chroma && r.chroma_check[i]) begin
          m = ring_macro(1, r.chroma_row[i]);
          got = chroma_rdata[64*m +: 64];
          reads_checked++;
          if (got !== pixel_word(r.seq, 1, r.chroma_row[i], r.word)) begin
            fail($sformatf("chroma row %0d word %0d read %h", r.chroma_row[i], r.word, got));
          end
        end
      end
    end

    // Slot rotates from lane 0 after reset
    if (rst) begin
      slot_phase = 0;
    end else begin
      if (slot !== LANES'(1 << slot_phase)) begin
        fail($sformatf("slot %b, expected lane %0d", slot, slot_phase));
      end
      slot_phase = (slot_phase + 1) % LANES;
    end

    // Request on the lane owning the slot
    luma_req     = '0;
    chroma_req   = '0;
    luma_addr    = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    chroma_addr  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    luma_macro   = {$urandom, $urandom, $urandom};
    chroma_macro = {$urandom, $urandom, $urandom};
    if (read_queue.size() == 0 && hog_left > 0 && !rst) begin
      m = int'(u_line_buffer.head_macro);
      r.word   = 0;
      r.luma   = (m < LUMA_MACROS);
      r.chroma = (m >= LUMA_MACROS);
      r.strict = 0;
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        r.luma_row[i]     = (m < LUMA_MACROS) ? m : 0;
        r.chroma_row[i]   = (m >= LUMA_MACROS) ? m - LUMA_MACROS : 0;
        r.luma_check[i]   = 0;
        r.chroma_check[i] = 0;
      end
      read_queue.push_back(r);
      hog_left = hog_left - 1;
    end
    if (read_queue.size() > 0 && !rst) begin
      r = read_queue.pop_front();
      lane = 0;
      for (int l = 0; l < LANES; l++) begin
        if (slot[l]) begin
          lane = l;
        end
      end
      luma_req[lane]   = r.luma;
      chroma_req[lane] = r.chroma;
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        luma_addr[lane*40 + 8*i +: 8]   = 8'(ring_addr(0, r.luma_row[i], r.word));
        luma_macro[lane*20 + 4*i +: 4]  = 4'(ring_macro(0, r.luma_row[i]));
        chroma_addr[lane*40 + 8*i +: 8] = 8'(ring_addr(1, r.chroma_row[i], r.word));
        chroma_macro[lane*15 + 3*i +: 3] = 3'(ring_macro(1, r.chroma_row[i]));
        if (r.luma_check[i]) begin
          if (!row_present(0, r.luma_row[i])) begin
            if (r.strict) begin
              fail($sformatf("luma row %0d missing or overwritten while needed", r.luma_row[i]));
            end
            r.luma_check[i] = 0;
          end else if (r.word >= row_words[0][r.luma_row[i]]) begin
            r.luma_check[i] = 0;
          end
        end
        if (r.chroma_check[i]) begin
          if (!row_present(1, r.chroma_row[i])) begin
            if (r.strict) begin
              fail($sformatf("chroma row %0d missing or overwritten while needed", r.chroma_row[i]));
            end
            r.chroma_check[i] = 0;
          end else if (r.word >= row_words[1][r.chroma_row[i]]) begin
            r.chroma_check[i] = 0;
          end
        end
      end
      r.due = cycle + LB_LATENCY;
      r.seq = cur_seq;
      pending.push_back(r);
    end
  end

  // Reads every row a band needs and checks that each one is still intact.
  task automatic read_band(input int band);
    int lfirst;
    int llast;
    int cfirst;
    int clast;
    int windows;
    read_t r;
    lfirst = (16 * band - 2 < 0) ? 0 : 16 * band - 2;
    llast  = (16 * band + 17 > cur_rows - 1) ? cur_rows - 1 : 16 * band + 17;
    cfirst = (8 * band - 2 < 0) ? 0 : 8 * band - 2;
    clast  = (8 * band + 9 > cur_rows / 2 - 1) ? cur_rows / 2 - 1 : 8 * band + 9;
    for (int row = lfirst; row <= llast; row++) begin
      if (!(row < done_rows[0] && started[0] <= row + LUMA_ROWS)) begin
        fail($sformatf("band %0d needs luma row %0d, which is missing or overwritten", band, row));
      end
    end
    for (int row = cfirst; row <= clast; row++) begin
      if (!(row < done_rows[1] && started[1] <= row + CHROMA_ROWS)) begin
        fail($sformatf("band %0d needs chroma row %0d, which is missing or overwritten", band, row));
      end
    end
    windows = (llast - lfirst + 5) / 5;
    for (int k = 0; k < windows; k++) begin
      for (int w = 0; w < ROW_WORDS; w++) begin
        r.luma   = 1;
        r.chroma = (cfirst + 5 * k <= clast);
        r.strict = 1;
        r.word   = w;
        for (int i = 0; i < WINDOW_ROWS; i++) begin
          r.luma_row[i]     = (lfirst + 5 * k + i > llast) ? llast : lfirst + 5 * k + i;
          r.chroma_row[i]   = (cfirst + 5 * k + i > clast) ? clast : cfirst + 5 * k + i;
          r.luma_check[i]   = 1;
          r.chroma_check[i] = r.chroma;
        end
        read_queue.push_back(r);
      end
    end
    wait (read_queue.size() == 0 && pending.size() == 0);
  endtask

  // Reads the macro at the head of the write queue every cycle, so that
  // writes back up into the receiver.
  task automatic hog(input int cycles);
    hog_left = cycles;
    wait (hog_left == 0 && read_queue.size() == 0 && pending.size() == 0);
  endtask

  // --------------------------------------------------------------------------
  // Stripes
  // --------------------------------------------------------------------------
  task automatic enqueue_stripe(input int seq, input int rows, input logic [9:0] user, input int short_at,
                                input int long_at, input int junk_at, input bit quiet);
    packet_t p;
    int index;
    index = 0;
    for (int j = 0; j < rows / 2; j++) begin
      for (int k = 0; k < 3; k++) begin
        if (index == junk_at) begin
          p.seq        = seq;
          p.plane      = 2;
          p.row        = 0;
          p.beats      = 60;
          p.user       = user | 10'd1;
          p.quiet_tail = quiet;
          pkt_queue.push_back(p);
          exp_order_errors++;
        end
        p.seq        = seq;
        p.plane      = (k == 2) ? 1 : 0;
        p.row        = (k == 2) ? j : 2 * j + k;
        p.beats      = 60;
        p.user       = (index == 0) ? (user | 10'd1) : (10'($urandom) & 10'h3fe);
        p.quiet_tail = quiet;
        if (index == short_at) begin
          p.beats = 37;
          exp_row_errors++;
        end
        if (index == long_at) begin
          p.beats = (index % 2 == 1) ? 64 : 130;
          exp_row_errors++;
        end
        pkt_queue.push_back(p);
        index++;
      end
    end
  endtask

  task automatic enqueue_junk(input int count, input int beats);
    packet_t p;
    for (int n = 0; n < count; n++) begin
      p.seq        = 0;
      p.plane      = 2;
      p.row        = 0;
      p.beats      = beats;
      p.user       = 10'($urandom) & 10'h3fe;
      p.quiet_tail = 1;
      pkt_queue.push_back(p);
      exp_order_errors++;
    end
  endtask

  task automatic expect_start(input int seq, input int rows, input logic [9:0] user);
    int timeout;
    exp_user = user;
    exp_rows = 11'(rows);
    timeout  = 0;
    while (!stripe_start && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (!stripe_start) begin
      fail("stripe start not seen");
    end
    cur_seq   = seq;
    cur_rows  = rows;
    started   = '{0, 0};
    @(posedge clk);
  endtask

  // Plays the scheduler for one stripe: band by band, reads back every needed
  // row, optionally after letting the ISP run into the ring limit.
  task automatic process_stripe(input bit ring_wait, input bit with_hog, input int busy_tail);
    int bands;
    int timeout;
    bands = (cur_rows + 15) / 16;
    for (int b = 0; b < bands; b++) begin
      timeout = 0;
      while (!(done_rows[0] >= ((16 * b + 18 < cur_rows) ? 16 * b + 18 : cur_rows)
               && done_rows[1] >= ((8 * b + 10 < cur_rows / 2) ? 8 * b + 10 : cur_rows / 2))) begin
        @(posedge clk);
        timeout++;
        if (timeout > 100000) begin
          fail($sformatf("band %0d rows never arrived", b));
          return;
        end
      end
      if (with_hog && b == 0) begin
        hog(40);
      end
      if (ring_wait) begin
        timeout = 0;
        while (boundary_wait < 20 && started[0] < cur_rows && timeout < 4000) begin
          @(posedge clk);
          timeout++;
        end
      end
      read_band(b);
      @(posedge clk);
      bands_done_drive <= 7'(b + 1);
      repeat (8) @(posedge clk);
    end
    repeat (busy_tail) @(posedge clk);
    if (done_rows[0] != cur_rows || done_rows[1] != cur_rows / 2) begin
      fail($sformatf("rows done %0d/%0d of %0d", done_rows[0], done_rows[1], cur_rows));
    end
  endtask

  // The next stripe's first packet must wait while this one is busy.
  task automatic finish_stripe(input int starts_so_far);
    repeat (30) @(posedge clk);
    if (pkt_queue.size() > 0 || have_pkt) begin
      if (!waiting || isp_tready || got_starts != starts_so_far) begin
        fail("next stripe not held while the stripe is busy");
      end
    end
    @(posedge clk);
    stripe_busy_drive <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int release_cycle;
    logic [9:0] user_a;
    logic [9:0] user_b;
    logic [9:0] user_c;
    logic [9:0] user_d;
    logic [9:0] user_e;

    rst_drive          = 1'b1;
    run_drive          = 1'b0;
    rows_cfg_drive     = 11'd32;
    isp_tvalid_drive   = 1'b0;
    isp_tdata_drive    = '0;
    isp_tlast_drive    = 1'b0;
    isp_tuser_drive    = '0;
    luma_req     = '0;
    chroma_req   = '0;
    luma_addr    = '0;
    luma_macro   = '0;
    chroma_addr  = '0;
    chroma_macro = '0;
    started      = '{0, 0};
    done_rows    = '{0, 0};
    repeat (23) @(posedge clk);
    rst_drive <= 1'b0;

    // Junk before any stripe, then a stripe held by RUN = 0
    user_a = {4'd3, 2'd0, 3'd5, 1'b1};
    enqueue_junk(2, 60);
    enqueue_stripe(1, 32, user_a, 40, 7, 20, 0);
    repeat (400) @(posedge clk);
    if (got_starts != 0 || !waiting || isp_tready) begin
      fail("start-of-stripe packet not held while RUN = 0");
    end
    if (got_order_errors != 2) begin
      fail($sformatf("%0d order errors before the first stripe, expected 2", got_order_errors));
    end
    run_drive <= 1'b1;
    expect_start(1, 32, user_a);
    process_stripe(1, 1, 300);

    // Stripe B with an 8-row last band, queued while A is still busy
    user_b = {4'd3, 2'd1, 3'd5, 1'b1};
    rows_cfg_drive <= 11'd40;
    gap_percent = 25;
    enqueue_stripe(2, 40, user_b, 5, 58, 33, 0);
    finish_stripe(1);
    expect_start(2, 40, user_b);
    process_stripe(1, 0, 600);

    // Stripe C, several trips round the ring
    user_c = {4'd9, 2'd2, 3'd1, 1'b1};
    gap_percent = 0;
    enqueue_stripe(3, 96, user_c, 100, 71, 128, 0);
    rows_cfg_drive <= 11'd96;
    finish_stripe(2);
    expect_start(3, 96, user_c);
    process_stripe(1, 1, 20);

    // Stripe D, cut by a reset in the middle of a packet
    user_d = {4'd1, 2'd3, 3'd2, 1'b1};
    gap_percent = 10;
    enqueue_stripe(4, 64, user_d, -1, -1, -1, 1);
    rows_cfg_drive <= 11'd64;
    finish_stripe(3);
    expect_start(4, 64, user_d);
    wait (started[0] >= 12 && beat_idx == 30);
    @(posedge clk);
    in_reset_window = 1;
    rst_drive <= 1'b1;
    repeat (23) @(posedge clk);
    pkt_queue.delete();
    write_queue.delete();
    read_queue.delete();
    pending.delete();
    exp_order_errors++;
    rst_drive <= 1'b0;
    @(negedge clk);
    release_cycle = cycle;
    while (!isp_tready && cycle < release_cycle + 20) begin
      @(negedge clk);
    end
    if (cycle - release_cycle < 2 || cycle - release_cycle > 8) begin
      fail($sformatf("isp_tready rose %0d edges after the release", cycle - release_cycle));
    end
    in_reset_window = 0;

    // Stripe E after the reset
    user_e = {4'd4, 2'd0, 3'd6, 1'b1};
    rows_cfg_drive <= 11'd48;
    enqueue_stripe(5, 48, user_e, 2, -1, 71, 0);
    expect_start(5, 48, user_e);
    process_stripe(0, 1, 10);
    finish_stripe(5);
    repeat (200) @(posedge clk);

    // Totals
    if (got_starts != 5) begin
      fail($sformatf("%0d stripe starts, expected 5", got_starts));
    end
    if (got_order_errors != exp_order_errors) begin
      fail($sformatf("%0d order errors, expected %0d", got_order_errors, exp_order_errors));
    end
    if (got_row_errors != exp_row_errors) begin
      fail($sformatf("%0d row errors, expected %0d", got_row_errors, exp_row_errors));
    end
    if (write_queue.size() != 0) begin
      fail($sformatf("%0d expected writes never seen", write_queue.size()));
    end
    if (ring_stalls == 0 || queue_deep == 0 || skid_cycles == 0 || waiting_cycles == 0) begin
      fail($sformatf("coverage: ring stalls %0d, queue full %0d, skid %0d, waiting %0d",
                     ring_stalls, queue_deep, skid_cycles, waiting_cycles));
    end
    $display("input_tb: %0d cycles, %0d words read back, %0d ring stalls, %0d queue-full cycles, %0d skid cycles",
             cycle, reads_checked, ring_stalls, full_cycles, skid_cycles);
    $display("input_tb: order errors %0d, row errors %0d, stripes %0d", got_order_errors, got_row_errors, got_starts);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("input_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 400000);
    $error("input_tb: watchdog expired");
    $finish;
  end

endmodule
