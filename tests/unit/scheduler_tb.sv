// ============================================================================
// scheduler_tb.sv : tile scheduler unit testbench
// ============================================================================
`timescale 1ns/1ps

module scheduler_tb;
  import sru_pkg::*;

  parameter int LANES = 2;

  localparam real PERIOD = 0.714;
  localparam real HOLD   = 0.05;
  localparam int  MAX_BANDS = 70;

  // --------------------------------------------------------------------------
  // Clock, DUT
  // --------------------------------------------------------------------------
  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic              rst_drive;
  wire               rst;
  logic              stripe_start_drive;
  wire               stripe_start;
  logic [2:0]        stripe_stream_drive;
  wire  [2:0]        stripe_stream;
  logic [3:0]        stripe_frame_drive;
  wire  [3:0]        stripe_frame;
  logic [1:0]        stripe_number_drive;
  wire  [1:0]        stripe_number;
  logic [10:0]       stripe_rows_drive;
  wire  [10:0]       stripe_rows;
  logic [63:0]       luma_taps_cfg_drive;
  wire  [63:0]       luma_taps_cfg;
  logic [63:0]       chroma_taps_cfg_drive;
  wire  [63:0]       chroma_taps_cfg;
  logic              luma_row_done_drive;
  wire               luma_row_done;
  logic              chroma_row_done_drive;
  wire               chroma_row_done;
  logic              entry_req;
  logic [6:0]        entry_band;
  logic [4:0]        entry_col;
  logic              entry_valid_drive;
  wire               entry_valid;
  logic [3:0]        entry_data_drive;
  wire  [3:0]        entry_data;
  logic [LANES-1:0]  tile_valid;
  logic [LANES-1:0]  tile_ready_drive;
  wire  [LANES-1:0]  tile_ready;
  logic [6:0]        tile_band;
  logic [4:0]        tile_col;
  logic              tile_roi;
  logic [1:0]        tile_class;
  logic              retire_valid_drive;
  wire               retire_valid;
  logic [6:0]        retire_band_drive;
  wire  [6:0]        retire_band;
  logic [4:0]        retire_col_drive;
  wire  [4:0]        retire_col;
  logic              stripe_done_drive;
  wire               stripe_done;
  logic [6:0]        bands_done;
  logic              stripe_busy;
  logic [10:0]       sp_rows;
  logic [63:0]       sp_luma_taps;
  logic [63:0]       sp_chroma_taps;
  logic [2:0]        sp_stream;
  logic [3:0]        sp_frame;
  logic [1:0]        sp_stripe;

  // Stimulus changes just after the clock edge, as a register output would
  assign #(HOLD) rst             = rst_drive;
  assign #(HOLD) stripe_start    = stripe_start_drive;
  assign #(HOLD) stripe_stream   = stripe_stream_drive;
  assign #(HOLD) stripe_frame    = stripe_frame_drive;
  assign #(HOLD) stripe_number   = stripe_number_drive;
  assign #(HOLD) stripe_rows     = stripe_rows_drive;
  assign #(HOLD) luma_taps_cfg   = luma_taps_cfg_drive;
  assign #(HOLD) chroma_taps_cfg = chroma_taps_cfg_drive;
  assign #(HOLD) luma_row_done   = luma_row_done_drive;
  assign #(HOLD) chroma_row_done = chroma_row_done_drive;
  assign #(HOLD) entry_valid     = entry_valid_drive;
  assign #(HOLD) entry_data      = entry_data_drive;
  assign #(HOLD) tile_ready      = tile_ready_drive;
  assign #(HOLD) retire_valid    = retire_valid_drive;
  assign #(HOLD) retire_band     = retire_band_drive;
  assign #(HOLD) retire_col      = retire_col_drive;
  assign #(HOLD) stripe_done     = stripe_done_drive;

  tile_scheduler #(
    .LANES (LANES)
  ) u_tile_scheduler (
    .clk             (clk),
    .rst             (rst),
    .stripe_start    (stripe_start),
    .stripe_stream   (stripe_stream),
    .stripe_frame    (stripe_frame),
    .stripe_number   (stripe_number),
    .stripe_rows     (stripe_rows),
    .luma_taps_cfg   (luma_taps_cfg),
    .chroma_taps_cfg (chroma_taps_cfg),
    .chroma_row_done (chroma_row_done),
    .entry_req       (entry_req),
    .entry_band      (entry_band),
    .entry_col       (entry_col),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_band       (tile_band),
    .tile_col        (tile_col),
    .tile_roi        (tile_roi),
    .tile_class      (tile_class),
    .retire_valid    (retire_valid),
    .retire_band     (retire_band),
    .retire_col      (retire_col),
    .stripe_done     (stripe_done),
    .bands_done      (bands_done),
    .stripe_busy     (stripe_busy),
    .sp_rows         (sp_rows),
    .sp_luma_taps    (sp_luma_taps),
    .sp_chroma_taps  (sp_chroma_taps),
    .sp_stream       (sp_stream),
    .sp_frame        (sp_frame),
    .sp_stripe       (sp_stripe)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $error("scheduler_tb: %s (cycle %0d)", text, cycle);
  endtask

  function automatic int min2(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // Scenario knobs
  int row_time     = 62;
  int plain_cycles = 512;
  int roi_cycles   = 1024;
  int retire_min   = 10;
  int retire_max   = 80;
  int map_min      = 1;
  int map_max      = 6;
  int done_delay   = 40;
  int slow_band [3] = '{-1, -1, -1};
  int slow_col [3]  = '{-1, -1, -1};
  int slow_extra    = 0;

  // Stripe state
  bit          active = 0;
  int          rows = 0;
  int          band_total = 0;
  int          luma_in = 0;
  int          chroma_in = 0;
  int          exp_band = 0;
  int          exp_col = 0;
  int          fetch_band = 0;
  int          fetch_col = 0;
  int          dispatched = 0;
  int          retired = 0;
  int          exp_done = 0;
  int          lag = 0;
  int          start_cycle = 0;
  int          done_cycle = -1;
  logic [3:0]  map_entry [MAX_BANDS][TILE_COLUMNS];
  int          dispatch_at [MAX_BANDS][TILE_COLUMNS];
  int          rows_at [MAX_BANDS];
  int          retire_at [MAX_BANDS][TILE_COLUMNS];
  logic [63:0] exp_luma_taps;
  logic [63:0] exp_chroma_taps;
  logic [2:0]  exp_stream;
  logic [3:0]  exp_frame;
  logic [1:0]  exp_stripe;

  // Measures
  int bubbles [LANES];
  int refill_max = 0;
  int max_in_flight = 0;
  int idle_waits = 0;
  int longest_wait = 0;

  // --------------------------------------------------------------------------
  // Row feeder: packets Y, Y, C under the ring limit
  // --------------------------------------------------------------------------
  int feed_packet = 0;
  int feed_left = 0;

  function automatic int feed_limit(input int plane, input int done);
    if (plane == 0) begin
      return (done == 0) ? 39 : 16 * done + 37;
    end
    return (done == 0) ? 19 : 8 * done + 17;
  endfunction

  always @(posedge clk) begin
    int plane;
    int row;
    luma_row_done_drive   <= 1'b0;
    chroma_row_done_drive <= 1'b0;
    if (rst || !active) begin
      feed_left = 0;
    end else if (feed_packet < rows * 3 / 2) begin
      plane = (feed_packet % 3 == 2) ? 1 : 0;
      row   = (plane == 1) ? feed_packet / 3 : 2 * (feed_packet / 3) + feed_packet % 3;
      if (feed_left == 0) begin
        if (row <= feed_limit(plane, bands_done)) begin
          feed_left = row_time;
        end
      end else begin
        feed_left = feed_left - 1;
        if (feed_left == 0) begin
          if (plane == 0) begin
            luma_row_done_drive <= 1'b1;
          end else begin
            chroma_row_done_drive <= 1'b1;
          end
          feed_packet = feed_packet + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile map stand-in: one request at a time, answered in order
  // --------------------------------------------------------------------------
  bit map_busy = 0;
  int map_wait = 0;
  int map_band = 0;
  int map_col = 0;

  always @(posedge clk) begin
    entry_valid_drive <= 1'b0;
    entry_data_drive  <= 4'($urandom);
    if (rst) begin
      map_busy = 0;
    end else begin
      if (entry_req) begin
        if (map_busy) begin
          fail("entry request while one is outstanding");
        end
        if (!active || int'(entry_band) != fetch_band || int'(entry_col) != fetch_col || fetch_band >= band_total) begin
          fail($sformatf("entry request (%0d, %0d), expected (%0d, %0d)", entry_band, entry_col, fetch_band, fetch_col));
        end
        fetch_col = fetch_col + 1;
        if (fetch_col == TILE_COLUMNS) begin
          fetch_col  = 0;
          fetch_band = fetch_band + 1;
        end
        map_busy = 1;
        map_wait = $urandom_range(map_max, map_min);
        map_band = entry_band;
        map_col  = entry_col;
      end else if (map_busy) begin
        map_wait = map_wait - 1;
        if (map_wait <= 0) begin
          entry_valid_drive <= 1'b1;
          entry_data_drive  <= map_entry[map_band][map_col];
          map_busy = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lanes: one tile running, one waiting in the next-tile register
  // --------------------------------------------------------------------------
  typedef struct {
    int band;
    int col;
    bit roi;
  } tile_t;

  typedef struct {
    int due;
    int band;
    int col;
  } retire_t;

  bit      cur_valid [LANES];
  bit      next_valid [LANES];
  int      cur_left [LANES];
  int      next_since [LANES];
  bit      lane_started [LANES];
  tile_t   cur_tile [LANES];
  tile_t   next_tile [LANES];
  retire_t retire_list [$];
  logic [LANES-1:0] ready_before;

  function automatic int tile_cycles(input tile_t t);
    int cycles;
    cycles = t.roi ? roi_cycles : plain_cycles;
    if (t.band == band_total - 1 && rows % 16 == 8) begin
      cycles = cycles / 2;
    end
    return cycles;
  endfunction

  always @(posedge clk) begin
    retire_t r;
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        cur_valid[l]    = 0;
        next_valid[l]   = 0;
        lane_started[l] = 0;
      end
      retire_list.delete();
      tile_ready_drive   <= '1;
      ready_before <= '1;
    end else begin
      ready_before <= tile_ready;
      for (int l = 0; l < LANES; l++) begin
        // Tile end
        if (cur_valid[l]) begin
          cur_left[l] = cur_left[l] - 1;
          if (cur_left[l] == 0) begin
            cur_valid[l] = 0;
            r.band = cur_tile[l].band;
            r.col  = cur_tile[l].col;
            r.due  = cycle + $urandom_range(retire_max, retire_min);
            for (int k = 0; k < 3; k++) begin
              if (r.band == slow_band[k] && r.col == slow_col[k]) begin
                r.due = r.due + slow_extra;
              end
            end
            retire_list.push_back(r);
          end
        end

        // Next tile starts at once
        if (!cur_valid[l] && next_valid[l]) begin
          cur_tile[l]     = next_tile[l];
          cur_valid[l]    = 1;
          cur_left[l]     = tile_cycles(next_tile[l]);
          next_valid[l]   = 0;
          next_since[l]   = cycle;
          lane_started[l] = 1;
        end

        // Offered tile
        if (tile_valid[l]) begin
          if (next_valid[l]) begin
            fail($sformatf("lane %0d offered a tile while its next-tile register is full", l));
          end
          next_tile[l].band = tile_band;
          next_tile[l].col  = tile_col;
          next_tile[l].roi  = tile_roi;
          next_valid[l]     = 1;
          if (lane_started[l] && cur_valid[l] && exp_band >= 1 && cycle - next_since[l] > refill_max) begin
            refill_max = cycle - next_since[l];
          end
        end

        // Idle lane while tiles remain
        if (active && lane_started[l] && !cur_valid[l] && dispatched < 30 * band_total) begin
          bubbles[l]++;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        tile_ready_drive[l] <= !next_valid[l];
      end
    end
  end

  // Seam blender stand-in: one retire per cycle, earliest due first
  always @(posedge clk) begin
    int pick;
    retire_valid_drive <= 1'b0;
    retire_band_drive  <= 7'($urandom);
    retire_col_drive   <= 5'($urandom);
    if (!rst) begin
      pick = -1;
      for (int k = 0; k < retire_list.size(); k++) begin
        if (retire_list[k].due <= cycle && (pick < 0 || retire_list[k].due < retire_list[pick].due)) begin
          pick = k;
        end
      end
      if (pick >= 0) begin
        retire_valid_drive <= 1'b1;
        retire_band_drive  <= 7'(retire_list[pick].band);
        retire_col_drive   <= 5'(retire_list[pick].col);
        retire_list.delete(pick);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks on every cycle
  // --------------------------------------------------------------------------
  function automatic bit retired_before(input int band, input int col);
    if (band < 0 || col < 0 || col >= TILE_COLUMNS) begin
      return 1;
    end
    return (retire_at[band][col] >= 0) && (retire_at[band][col] < cycle);
  endfunction

  function automatic bit band_retired(input int band);
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      if (!retired_before(band, c)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    int lane;
    int in_flight;
    bit open;
    if (!rst) begin
      if ($isunknown({entry_req, entry_band, entry_col, tile_valid, tile_band, tile_col, tile_roi, tile_class,
                      bands_done, stripe_busy, sp_rows, sp_luma_taps, sp_chroma_taps, sp_stream, sp_frame, sp_stripe})) begin
        fail("unknown value on an output");
      end
      if (luma_row_done) begin
        luma_in++;
      end
      if (chroma_row_done) begin
        chroma_in++;
      end
      for (int b = 0; b < band_total; b++) begin
        if (rows_at[b] < 0 && luma_in >= min2(16 * b + 18, rows) && chroma_in >= min2(8 * b + 10, rows / 2)) begin
          rows_at[b] = cycle;
        end
      end

      // Dispatch
      if (tile_valid != '0) begin
        lane = -1;
        for (int l = LANES - 1; l >= 0; l--) begin
          if (tile_valid[l]) begin
            lane = l;
          end
        end
        if (!$onehot(tile_valid)) begin
          fail($sformatf("tile_valid %b not one-hot", tile_valid));
        end
        if (!active) begin
          fail("tile dispatched outside a stripe");
        end
        if (!ready_before[lane]) begin
          fail($sformatf("tile offered to lane %0d, which was not ready", lane));
        end
        for (int l = 0; l < lane; l++) begin
          if (ready_before[l]) begin
            fail($sformatf("tile offered to lane %0d while lane %0d was ready", lane, l));
          end
        end
        if (int'(tile_band) != exp_band || int'(tile_col) != exp_col) begin
          fail($sformatf("tile (%0d, %0d) dispatched, expected (%0d, %0d)", tile_band, tile_col, exp_band, exp_col));
        end
        if (tile_roi != map_entry[exp_band][exp_col][0] || tile_class != map_entry[exp_band][exp_col][2:1]) begin
          fail($sformatf("tile (%0d, %0d) carries roi %0d class %0d", exp_band, exp_col, tile_roi, tile_class));
        end
        if (luma_in < min2(16 * exp_band + 18, rows) || chroma_in < min2(8 * exp_band + 10, rows / 2)) begin
          fail($sformatf("band %0d dispatched with %0d luma and %0d chroma rows", exp_band, luma_in, chroma_in));
        end
        if (exp_band >= 2 && !band_retired(exp_band - 2)) begin
          fail($sformatf("band %0d dispatched before band %0d finished", exp_band, exp_band - 2));
        end
        if (exp_band >= 1) begin
          for (int d = -1; d <= 1; d++) begin
            if (!retired_before(exp_band - 1, exp_col + d)) begin
              fail($sformatf("tile (%0d, %0d) dispatched before (%0d, %0d) retired", exp_band, exp_col, exp_band - 1, exp_col + d));
            end
          end
        end
        dispatch_at[exp_band][exp_col] = cycle;
        dispatched++;
        exp_col++;
        if (exp_col == TILE_COLUMNS) begin
          exp_col = 0;
          exp_band++;
        end
        in_flight = 0;
        for (int b = 0; b < band_total; b++) begin
          open = 0;
          for (int c = 0; c < TILE_COLUMNS; c++) begin
            if (dispatch_at[b][c] >= 0 && !retired_before(b, c)) begin
              open = 1;
            end
          end
          in_flight += open;
        end
        if (in_flight > 2) begin
          fail($sformatf("%0d bands in flight", in_flight));
        end
        if (in_flight > max_in_flight) begin
          max_in_flight = in_flight;
        end
      end

      // A free lane and a tile that may go must meet within a few cycles; the
      // allowance covers the entry read after two quick dispatches.
      if (active && tile_valid == '0 && exp_band < band_total && (tile_ready & ready_before) != '0
          && luma_in >= min2(16 * exp_band + 18, rows) && chroma_in >= min2(8 * exp_band + 10, rows / 2)
          && retired_before(exp_band - 1, exp_col - 1) && retired_before(exp_band - 1, exp_col)
          && retired_before(exp_band - 1, exp_col + 1)) begin
        idle_waits++;
        if (idle_waits > longest_wait) begin
          longest_wait = idle_waits;
        end
        if (idle_waits == map_max + 8) begin
          fail($sformatf("tile (%0d, %0d) may go and a lane is free, but nothing is dispatched", exp_band, exp_col));
        end
      end else begin
        idle_waits = 0;
      end

      // Retire
      if (retire_valid) begin
        if (retire_at[retire_band][retire_col] >= 0 || dispatch_at[retire_band][retire_col] < 0) begin
          fail($sformatf("bad retire of (%0d, %0d)", retire_band, retire_col));
        end
        retire_at[retire_band][retire_col] = cycle;
        retired++;
      end

      // Leading bands retired
      while (exp_done < band_total && band_retired(exp_done)) begin
        exp_done++;
      end
      if (active && cycle > start_cycle + 1 && int'(bands_done) > exp_done) begin
        fail($sformatf("bands_done %0d ahead of %0d", bands_done, exp_done));
      end
      lag = (active && int'(bands_done) < exp_done) ? lag + 1 : 0;
      if (lag > 3) begin
        fail($sformatf("bands_done %0d stays behind %0d", bands_done, exp_done));
        lag = 0;
      end

      // Busy from start to the end-of-stripe beat
      if (active && cycle > start_cycle && (done_cycle < 0 || cycle <= done_cycle) && !stripe_busy) begin
        fail("stripe_busy low inside the stripe");
      end
      if (done_cycle >= 0 && cycle > done_cycle && stripe_busy) begin
        fail("stripe_busy high after stripe_done");
      end

      // Parameters held for the stripe
      if (active && cycle > start_cycle
          && (int'(sp_rows) != rows || sp_luma_taps != exp_luma_taps || sp_chroma_taps != exp_chroma_taps
              || sp_stream != exp_stream || sp_frame != exp_frame || sp_stripe != exp_stripe)) begin
        fail("stripe parameters differ from those at the start");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stripe driver
  // --------------------------------------------------------------------------
  task automatic begin_stripe(input int stripe_rows_value);
    rows       = stripe_rows_value;
    band_total = (rows + 15) / 16;
    for (int b = 0; b < MAX_BANDS; b++) begin
      rows_at[b] = -1;
      for (int c = 0; c < TILE_COLUMNS; c++) begin
        map_entry[b][c]   = 4'($urandom);
        dispatch_at[b][c] = -1;
        retire_at[b][c]   = -1;
      end
    end
    luma_in     = 0;
    chroma_in   = 0;
    exp_band    = 0;
    exp_col     = 0;
    fetch_band  = 0;
    fetch_col   = 0;
    dispatched  = 0;
    retired     = 0;
    exp_done    = 0;
    feed_packet = 0;
    done_cycle  = -1;
    for (int l = 0; l < LANES; l++) begin
      bubbles[l]      = 0;
      lane_started[l] = 0;
    end
    refill_max = 0;

    exp_luma_taps   = {$urandom, $urandom};
    exp_chroma_taps = {$urandom, $urandom};
    exp_stream      = 3'($urandom);
    exp_frame       = 4'($urandom);
    exp_stripe      = 2'($urandom);
    stripe_start_drive    <= 1'b1;
    stripe_rows_drive     <= 11'(rows);
    stripe_stream_drive   <= exp_stream;
    stripe_frame_drive    <= exp_frame;
    stripe_number_drive   <= exp_stripe;
    luma_taps_cfg_drive   <= exp_luma_taps;
    chroma_taps_cfg_drive <= exp_chroma_taps;
    @(posedge clk);
    start_cycle = cycle;
    active = 1;
    stripe_start_drive    <= 1'b0;
    stripe_rows_drive     <= 11'($urandom);
    stripe_stream_drive   <= 3'($urandom);
    stripe_frame_drive    <= 4'($urandom);
    stripe_number_drive   <= 2'($urandom);
    luma_taps_cfg_drive   <= {$urandom, $urandom};
    chroma_taps_cfg_drive <= {$urandom, $urandom};
  endtask

  task automatic end_stripe();
    int timeout;
    timeout = 0;
    while (retired < 30 * band_total && timeout < 600000) begin
      @(posedge clk);
      timeout++;
    end
    if (retired < 30 * band_total) begin
      fail($sformatf("stripe stuck: %0d dispatched, %0d retired", dispatched, retired));
    end
    repeat (done_delay) @(posedge clk);
    if (!stripe_busy || int'(bands_done) != band_total) begin
      fail($sformatf("at the end of the stripe busy %0d, bands_done %0d", stripe_busy, bands_done));
    end
    stripe_done_drive <= 1'b1;
    @(posedge clk);
    done_cycle = cycle;
    stripe_done_drive <= 1'b0;
    repeat (3) @(posedge clk);
    active = 0;
    repeat (20) @(posedge clk);
  endtask

  function automatic int bubble_total();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      total += bubbles[l];
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  initial begin
    int held [3];

    rst_drive             = 1'b1;
    stripe_start_drive    = 1'b0;
    stripe_rows_drive     = '0;
    stripe_stream_drive   = '0;
    stripe_frame_drive    = '0;
    stripe_number_drive   = '0;
    luma_taps_cfg_drive   = '0;
    chroma_taps_cfg_drive = '0;
    luma_row_done_drive   = 1'b0;
    chroma_row_done_drive = 1'b0;
    entry_valid_drive     = 1'b0;
    entry_data_drive      = '0;
    tile_ready_drive      = '1;
    retire_valid_drive    = 1'b0;
    retire_band_drive     = '0;
    retire_col_drive      = '0;
    stripe_done_drive     = 1'b0;
    repeat (23) @(posedge clk);
    rst_drive <= 1'b0;
    repeat (5) @(posedge clk);
    if (stripe_busy || bands_done != 0 || tile_valid != 0 || entry_req) begin
      fail("outputs active after reset");
    end

    // A: full tile times, 8 full bands and an 8-row band
    begin_stripe(136);
    end_stripe();
    $display("scheduler_tb: A rows 136, %0d lanes, lane bubbles %0d, longest refill %0d cycles, %0d bands in flight at most",
             LANES, bubble_total(), refill_max, max_in_flight);
    if (bubble_total() != 0) begin
      fail($sformatf("lanes idle for %0d cycles in steady state", bubble_total()));
    end
    if (refill_max > 8) begin
      fail($sformatf("next-tile register refilled %0d cycles after the tile started", refill_max));
    end
    if (LANES > 1 && max_in_flight != 2) begin
      fail("two bands never overlapped");
    end

    // B: rows arrive slowly, 8-row last band
    row_time     = 500;
    plain_cycles = 64;
    roi_cycles   = 128;
    begin_stripe(40);
    end_stripe();
    $display("scheduler_tb: B bands went out %0d, %0d, %0d cycles after their rows",
             dispatch_at[0][0] - rows_at[0], dispatch_at[1][0] - rows_at[1], dispatch_at[2][0] - rows_at[2]);

    // C: late retires hold their seam neighbours
    row_time     = 20;
    plain_cycles = 48;
    roi_cycles   = 96;
    map_max      = 12;
    retire_max   = 30;
    slow_band    = '{0, 2, 1};
    slow_col     = '{5, 17, 0};
    slow_extra   = 3000;
    begin_stripe(64);
    end_stripe();
    slow_extra = 0;
    slow_band  = '{-1, -1, -1};
    held[0] = dispatch_at[1][4] - max2(retire_at[0][5], rows_at[1]);
    held[1] = dispatch_at[3][16] - max2(retire_at[2][17], rows_at[3]);
    held[2] = dispatch_at[2][0] - max2(retire_at[1][0], rows_at[2]);
    $display("scheduler_tb: C held tiles went out %0d, %0d and %0d cycles after the late retires",
             held[0], held[1], held[2]);

    // D: reset in the middle of a stripe
    begin_stripe(48);
    wait (dispatched >= 40);
    @(posedge clk);
    rst_drive <= 1'b1;
    repeat (23) @(posedge clk);
    active = 0;
    rst_drive <= 1'b0;
    @(posedge clk);
    if (stripe_busy || bands_done != 0 || tile_valid != 0 || entry_req) begin
      fail("outputs active after a reset in mid-stripe");
    end
    repeat (20) @(posedge clk);

    // E: a short stripe after the reset
    begin_stripe(32);
    end_stripe();

    $display("scheduler_tb: %0d cycles, %0d lanes, longest wait of a free tile for a free lane %0d cycles",
             cycle, LANES, longest_wait);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("scheduler_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 2000000);
    $error("scheduler_tb: watchdog expired");
    $finish;
  end

endmodule
