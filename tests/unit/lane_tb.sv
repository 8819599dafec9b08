// ============================================================================
// lane_tb.sv : unit testbench of one lane against the reference model
// ============================================================================
module lane_tb;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string  vectors;
  int     slots;
  int     ready_percent;
  int     gap_percent;
  int     seed;
  bit     timed;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/lane/vec1";
    if (!$value$plusargs("slots=%d", slots)) slots = 2;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    timed = (ready_percent == 100 && gap_percent == 0);
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  // 714 ps period in picosecond units
  always #357 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  logic         scan_en = 1'b0;
  logic         tile_valid;
  logic         tile_ready;
  logic [6:0]   tile_band;
  logic [4:0]   tile_col;
  logic         tile_roi;
  logic [1:0]   tile_class;
  logic [10:0]  sp_rows;
  logic [63:0]  sp_luma_taps;
  logic [63:0]  sp_chroma_taps;
  logic         lb_slot;
  logic         luma_req;
  logic [39:0]  luma_addr;
  logic [19:0]  luma_macro;
  logic         chroma_req;
  logic [39:0]  chroma_addr;
  logic [14:0]  chroma_macro;
  logic [639:0] luma_rdata;
  logic [319:0] chroma_rdata;
  logic         coef_write;
  logic         coef_read;
  logic [7:0]   coef_addr;
  logic [255:0] coef_wdata;
  logic [255:0] coef_rdata;
  logic         coef_rvalid;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic [1:0]   rec_plane;
  logic [4:0]   rec_y;
  logic [6:0]   rec_band;
  logic [4:0]   rec_col;
  logic         rec_last;

  lane dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_band      (tile_band),
    .tile_col       (tile_col),
    .tile_roi       (tile_roi),
    .tile_class     (tile_class),
    .sp_rows        (sp_rows),
    .sp_luma_taps   (sp_luma_taps),
    .sp_chroma_taps (sp_chroma_taps),
    .lb_slot        (lb_slot),
    .luma_req       (luma_req),
    .luma_addr      (luma_addr),
    .luma_macro     (luma_macro),
    .chroma_req     (chroma_req),
    .chroma_addr    (chroma_addr),
    .chroma_macro   (chroma_macro),
    .luma_rdata     (luma_rdata),
    .chroma_rdata   (chroma_rdata),
    .coef_write     (coef_write),
    .coef_read      (coef_read),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .coef_rvalid    (coef_rvalid),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_plane      (rec_plane),
    .rec_y          (rec_y),
    .rec_band       (rec_band),
    .rec_col        (rec_col),
    .rec_last       (rec_last)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0]  config_words [8];
  logic [63:0]  luma_rows    [40*60];
  logic [63:0]  chroma_rows  [20*60];
  logic [255:0] coef_words   [256];
  logic [15:0]  tile_words   [90];
  logic [255:0] expect_luma  [90*32];
  logic [127:0] expect_chroma [90*32];
  int           tile_count;
  int           rows;

  initial begin
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/luma.hex"}, luma_rows);
    $readmemh({vectors, "/chroma.hex"}, chroma_rows);
    $readmemh({vectors, "/coef.hex"}, coef_words);
    $readmemh({vectors, "/tiles.hex"}, tile_words);
    $readmemh({vectors, "/expect_luma.hex"}, expect_luma);
    $readmemh({vectors, "/expect_chroma.hex"}, expect_chroma);
    rows = int'(config_words[0]);
    tile_count = int'(config_words[5]);
    sp_rows = 11'(rows);
    sp_luma_taps = {config_words[2], config_words[1]};
    sp_chroma_taps = {config_words[4], config_words[3]};
  end

  // --------------------------------------------------------------------------
  // Line buffer: rings as the design lays them out, read slots, latency 3
  // --------------------------------------------------------------------------
  logic [63:0] luma_ring   [10][256];
  logic [63:0] chroma_ring [5][256];
  int          slot_phase = 0;

  initial begin
    #1;
    for (int r = 0; r < rows; r++) begin
      for (int w = 0; w < 60; w++) begin
        luma_ring[r % 10][(r / 10 % 4) * 60 + w] = luma_rows[r*60 + w];
      end
    end
    for (int j = 0; j < rows / 2; j++) begin
      for (int w = 0; w < 60; w++) begin
        chroma_ring[j % 5][(j / 5 % 4) * 60 + w] = chroma_rows[j*60 + w];
      end
    end
  end

  assign lb_slot = (slot_phase == 0);

  always @(posedge clk) begin
    slot_phase <= (slot_phase + 1) % slots;
  end

  logic         luma_pipe_valid   [3];
  logic [39:0]  luma_pipe_addr    [3];
  logic [19:0]  luma_pipe_macro   [3];
  logic         chroma_pipe_valid [3];
  logic [39:0]  chroma_pipe_addr  [3];
  logic [14:0]  chroma_pipe_macro [3];
  int           luma_requests = 0;
  int           chroma_requests = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        luma_pipe_valid[k] <= 1'b0;
        chroma_pipe_valid[k] <= 1'b0;
      end
    end else begin
      if ((luma_req || chroma_req) && !lb_slot) begin
        $error("request outside the lane's slot at cycle %0d", cycle);
      end
      if (luma_req) luma_requests <= luma_requests + 1;
      if (chroma_req) chroma_requests <= chroma_requests + 1;
      luma_pipe_valid[0] <= luma_req;
      luma_pipe_addr[0] <= luma_addr;
      luma_pipe_macro[0] <= luma_macro;
      chroma_pipe_valid[0] <= chroma_req;
      chroma_pipe_addr[0] <= chroma_addr;
      chroma_pipe_macro[0] <= chroma_macro;
      for (int k = 1; k < 3; k++) begin
        luma_pipe_valid[k] <= luma_pipe_valid[k-1];
        luma_pipe_addr[k] <= luma_pipe_addr[k-1];
        luma_pipe_macro[k] <= luma_pipe_macro[k-1];
        chroma_pipe_valid[k] <= chroma_pipe_valid[k-1];
        chroma_pipe_addr[k] <= chroma_pipe_addr[k-1];
        chroma_pipe_macro[k] <= chroma_pipe_macro[k-1];
      end
    end
  end

  // Read data of the macros the request named, unknown elsewhere
  always_comb begin
    int m;
    m = 0;
    luma_rdata = 'x;
    chroma_rdata = 'x;
    if (luma_pipe_valid[2]) begin
      for (int i = 0; i < 5; i++) begin
        m = int'(luma_pipe_macro[2][4*i +: 4]);
        luma_rdata[64*m +: 64] = luma_ring[m][luma_pipe_addr[2][8*i +: 8]];
      end
    end
    if (chroma_pipe_valid[2]) begin
      for (int i = 0; i < 5; i++) begin
        m = int'(chroma_pipe_macro[2][3*i +: 3]);
        chroma_rdata[64*m +: 64] = chroma_ring[m][chroma_pipe_addr[2][8*i +: 8]];
      end
    end
  end

  // Rows that share a macro must share the address
  always @(posedge clk) begin
    if (!rst && luma_req) begin
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < i; k++) begin
          if (luma_macro[4*i +: 4] == luma_macro[4*k +: 4] && luma_addr[8*i +: 8] != luma_addr[8*k +: 8]) begin
            $error("luma rows %0d and %0d share a macro with different addresses", k, i);
          end
          if (luma_macro[4*i +: 4] > 4'd9) begin
            $error("luma macro out of range");
          end
        end
      end
    end
    if (!rst && chroma_req) begin
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < i; k++) begin
          if (chroma_macro[3*i +: 3] == chroma_macro[3*k +: 3] && chroma_addr[8*i +: 8] != chroma_addr[8*k +: 8]) begin
            $error("chroma rows %0d and %0d share a macro with different addresses", k, i);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs are known after reset
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({tile_ready, luma_req, chroma_req, rec_valid, coef_rvalid})) begin
        $error("unknown control output at cycle %0d", cycle);
      end
      if ($isunknown({luma_addr, luma_macro, chroma_addr, chroma_macro})) begin
        $error("unknown request address at cycle %0d", cycle);
      end
      if (rec_valid && $isunknown({rec_data, rec_plane, rec_y, rec_band, rec_col, rec_last})) begin
        $error("unknown record field at cycle %0d", cycle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  int received [90];
  int next_y   [90][3];
  int records = 0;
  int errors = 0;
  int tiles_done = 0;

  always @(posedge clk) begin
    rec_ready <= ($urandom % 100) < ready_percent;
  end

  // A record on offer stays, unchanged, until it is taken
  logic         offer_held = 1'b0;
  logic [275:0] offer;

  always @(posedge clk) begin
    if (!rst && offer_held && (!rec_valid || {rec_data, rec_plane, rec_y, rec_band, rec_col, rec_last} !== offer)) begin
      $error("record on offer changed before it was taken at cycle %0d", cycle);
      errors <= errors + 1;
    end
    offer_held <= !rst && rec_valid && !rec_ready;
    offer      <= {rec_data, rec_plane, rec_y, rec_band, rec_col, rec_last};
  end

  always @(posedge clk) begin
    if (!rst && rec_valid && rec_ready) begin
      int t;
      bit short_tile;
      int total;
      t = int'(rec_band) * 30 + int'(rec_col);
      short_tile = (int'(rec_band) * 16 + 8 == rows);
      total = short_tile ? 32 : 64;
      records <= records + 1;
      if (t >= tile_count) begin
        $error("record for unknown tile band %0d col %0d", rec_band, rec_col);
        errors <= errors + 1;
      end else begin
        int plane;
        plane = int'(rec_plane);
        if (plane > 2 || int'(rec_y) != next_y[t][plane]) begin
          $error("tile %0d plane %0d: row %0d out of order (expected %0d)", t, plane, rec_y, next_y[t][plane]);
          errors <= errors + 1;
        end
        next_y[t][plane] <= next_y[t][plane] + 1;
        if (plane == 0) begin
          if (rec_data !== expect_luma[t*32 + int'(rec_y)]) begin
            $error("tile %0d (band %0d col %0d roi %0d) luma row %0d\n  got  %h\n  want %h", t, rec_band, rec_col,
                   tile_words[t][14], rec_y, rec_data, expect_luma[t*32 + int'(rec_y)]);
            errors <= errors + 1;
          end
        end else begin
          logic [255:0] want;
          want = {128'd0, expect_chroma[t*32 + (plane - 1) * 16 + int'(rec_y)]};
          if (rec_data !== want) begin
            $error("tile %0d plane %0d row %0d\n  got  %h\n  want %h", t, plane, rec_y, rec_data, want);
            errors <= errors + 1;
          end
        end
        received[t] <= received[t] + 1;
        if (rec_last != (received[t] + 1 == total)) begin
          $error("tile %0d: rec_last %0d on record %0d of %0d", t, rec_last, received[t] + 1, total);
          errors <= errors + 1;
        end
        if (received[t] + 1 == total) begin
          tiles_done <= tiles_done + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile dispatch and tile timing
  // --------------------------------------------------------------------------
  int     dispatched = 0;
  int     starts = 0;
  longint last_start = 0;
  longint first_dispatch = 0;
  int     start_tile [90];
  logic   gap;
  logic   loaded = 1'b0;
  logic   pause;

  always @(posedge clk) begin
    gap <= ($urandom % 100) < gap_percent;
  end

  // Dispatch stops before these tiles until the lane has been idle a while
  function automatic bit idle_before(int t);
    return t == 10 || t == 45 || t == 75;
  endfunction

  assign tile_valid = !rst && loaded && dispatched < tile_count && !gap && !pause;
  assign tile_band = 7'(int'(tile_words[dispatched][11:5]));
  assign tile_col = tile_words[dispatched][4:0];
  assign tile_class = tile_words[dispatched][13:12];
  assign tile_roi = tile_words[dispatched][14];

  always @(posedge clk) begin
    if (tile_valid && tile_ready) begin
      if (dispatched == 0) first_dispatch <= cycle;
      dispatched <= dispatched + 1;
    end
  end

  // tile_ready rises the cycle after a tile leaves the next-tile register
  logic   ready_seen = 1'b0;
  int     timing_errors = 0;
  longint startup = 0;
  longint paused = 0;

  function automatic bit short_tile(int t);
    return int'(tile_words[t][11:5]) * 16 + 8 == rows;
  endfunction

  function automatic int tile_cycles(int t);
    int length;
    length = tile_words[t][14] ? 1024 : 512;
    if (short_tile(t)) length = length / 2;
    return length;
  endfunction

  always @(posedge clk) begin
    if (!rst && loaded) begin
      ready_seen <= tile_ready;
      if (tile_ready && !ready_seen && dispatched > 0) begin
        if (starts == 0) begin
          startup <= cycle - first_dispatch;
        end else if (idle_before(starts)) begin
          paused <= paused + cycle - last_start - 64'(tile_cycles(starts - 1));
        end else if (timed && starts < tile_count && cycle - last_start != 64'(tile_cycles(starts - 1))) begin
          $error("tile %0d took %0d cycles, expected %0d", starts - 1, cycle - last_start, tile_cycles(starts - 1));
          timing_errors <= timing_errors + 1;
        end
        starts <= starts + 1;
        last_start <= cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane clock gate: closed while idle, open while working
  // --------------------------------------------------------------------------
  // Both states are judged from the ports. Finished records may wait behind a
  // closed gate, up to 12 of them in the two record FIFOs, so only a larger
  // debt of records shows that a tile is still being worked on.
  localparam int RECORD_ROOM  = 12;
  localparam int IDLE_STRETCH = 24;

  int   accepted_records = 0;
  int   owed;
  logic write_sent = 1'b0;
  logic read_pending = 1'b0;
  logic fetch_pending;
  logic lane_idle;
  logic lane_working;
  int   idle_run = 0;
  int   resumed_at = -1;
  logic expect_closed = 1'b0;
  logic expect_open = 1'b0;
  bit   gated_rise = 1'b0;
  int   idle_checked = 0;
  int   working_checked = 0;
  int   gate_errors = 0;

  always @(posedge clk) begin
    if (tile_valid && tile_ready) begin
      accepted_records <= accepted_records + (short_tile(dispatched) ? 32 : 64);
    end
  end

  assign owed = accepted_records - records;

  always_comb begin
    fetch_pending = luma_req || chroma_req;
    for (int k = 0; k < 3; k++) begin
      fetch_pending = fetch_pending || luma_pipe_valid[k] || chroma_pipe_valid[k];
    end
  end

  assign lane_idle = !rst && owed == 0 && !fetch_pending && !write_sent && !read_pending && !coef_write && !coef_read;
  assign lane_working = !rst && (owed > RECORD_ROOM || !tile_ready || fetch_pending || write_sent ||
                                 (read_pending && !coef_rvalid));

  // Idle cycles are checked from the first one without a drain margin,
  // because a gated edge depends on exactly the cycle that it ends.
  always @(posedge clk) begin
    write_sent <= !rst && coef_write;
    read_pending <= !rst && (coef_read || (read_pending && !coef_rvalid));
    idle_run <= lane_idle ? idle_run + 1 : 0;
    expect_closed <= lane_idle && !scan_en;
    expect_open <= lane_working || (!rst && scan_en);
  end

  assign pause = idle_before(dispatched) && resumed_at != dispatched;

  always @(posedge clk) begin
    if (pause && idle_run >= IDLE_STRETCH) begin
      resumed_at <= dispatched;
    end
  end

  always @(posedge dut.u_clock_gate.gated_clk) begin
    gated_rise = 1'b1;
  end

  // The edge that ends a cycle is judged half a cycle later
  always @(negedge clk) begin
    if (expect_closed) begin
      idle_checked = idle_checked + 1;
      if (gated_rise) begin
        gate_errors = gate_errors + 1;
        if (gate_errors <= 10) $error("gated clock edge at cycle %0d while the lane is idle", cycle - 1);
      end
    end
    if (expect_open) begin
      working_checked = working_checked + 1;
      if (!gated_rise) begin
        gate_errors = gate_errors + 1;
        if (gate_errors <= 10) $error("no gated clock edge at cycle %0d while the lane works or scan_en is 1", cycle - 1);
      end
    end
    gated_rise = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int     expected_cycles;

  initial begin
    coef_write = 1'b0;
    coef_read = 1'b0;
    coef_addr = '0;
    coef_wdata = '0;
    for (int t = 0; t < 90; t++) begin
      received[t] = 0;
      for (int p = 0; p < 3; p++) next_y[t][p] = 0;
    end
    repeat (24) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Coefficients, written while the lane is idle
    for (int a = 0; a < 256; a++) begin
      coef_write = 1'b1;
      coef_addr = 8'(a);
      coef_wdata = coef_words[a];
      @(negedge clk);
      coef_write = 1'b0;
      @(negedge clk);
    end

    // Idle after the load, then the test enable alone opens the gate
    repeat (IDLE_STRETCH) @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    repeat (IDLE_STRETCH) @(negedge clk);

    // Read back a few words
    for (int k = 0; k < 6; k++) begin
      int a;
      a = (k * 53 + 7) % 256;
      coef_read = 1'b1;
      coef_addr = 8'(a);
      @(negedge clk);
      coef_read = 1'b0;
      coef_addr = 8'($urandom);
      for (int wait_cycles = 0; wait_cycles < 8 && !coef_rvalid; wait_cycles++) @(negedge clk);
      if (!coef_rvalid) begin
        $error("coefficient read of %0d: no coef_rvalid within 8 cycles", a);
        errors = errors + 1;
      end else if (coef_rdata !== coef_words[a]) begin
        $error("coefficient read of %0d: got %h", a, coef_rdata);
        errors = errors + 1;
      end
      @(negedge clk);
    end

    loaded = 1'b1;
    expected_cycles = 0;
    for (int t = 0; t < tile_count; t++) expected_cycles += tile_cycles(t);

    fork
      begin
        wait (tiles_done == tile_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (expected_cycles * 4 + 20000) @(posedge clk);
        $error("watchdog: %0d of %0d tiles complete, %0d records", tiles_done, tile_count, records);
      end
    join_any

    $display("lane_tb: slots %0d ready %0d%% gaps %0d%%: %0d tiles, %0d records, %0d luma and %0d chroma requests",
             slots, ready_percent, gap_percent, tiles_done, records, luma_requests, chroma_requests);
    $display("lane_tb: first tile started %0d cycles after dispatch; tiles took %0d cycles (sum of tile lengths %0d, idle pauses %0d)",
             startup, last_start - first_dispatch - startup, 64'(expected_cycles - tile_cycles(tile_count - 1)), paused);
    $display("lane_tb: clock gate checked closed in %0d idle cycles and open in %0d working or scan cycles, %0d errors",
             idle_checked, working_checked, gate_errors);
    if (idle_checked == 0 || working_checked == 0) begin
      $error("clock gate unchecked: %0d idle and %0d working cycles", idle_checked, working_checked);
    end
    if (errors == 0 && timing_errors == 0 && gate_errors == 0 && idle_checked > 0 && working_checked > 0 &&
        tiles_done == tile_count && records == (tile_count - 30) * 64 + 30 * 32) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL: %0d data errors, %0d timing errors, %0d clock gate errors", errors, timing_errors, gate_errors);
    end
    $finish;
  end

endmodule
