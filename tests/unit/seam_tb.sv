// ============================================================================
// seam_tb.sv : seam blender and packer unit testbench
// ============================================================================
`timescale 1ns/1ps

module seam_tb;

  parameter int LANES = 2;

  localparam int MAX_TILES  = 90;
  localparam int FIFO_DEPTH = 12;
  localparam int WINDOW     = 5;

  // --------------------------------------------------------------------------
  // Clock, reset, options
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = ~clk;

  string  vectors;
  int     seed;
  bit     rate_mode;
  int     errors;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic                  stripe_start;
  logic [10:0]           sp_rows;
  logic [2:0]            sp_stream;
  logic [3:0]            sp_frame;
  logic [1:0]            sp_stripe;
  logic [LANES-1:0]      rec_valid;
  logic [LANES-1:0]      rec_ready;
  logic [LANES*256-1:0]  rec_data;
  logic [LANES*2-1:0]    rec_plane;
  logic [LANES*5-1:0]    rec_y;
  logic [LANES*7-1:0]    rec_band;
  logic [LANES*5-1:0]    rec_col;
  logic [LANES-1:0]      rec_last;
  logic                  retire_valid;
  logic [6:0]            retire_band;
  logic [4:0]            retire_col;
  logic                  beat_valid;
  logic                  beat_ready;
  logic [127:0]          beat_data;
  logic [15:0]           beat_keep;
  logic [32:0]           beat_user;
  logic                  beat_last;
  logic [127:0]          out_tdata;
  logic [15:0]           out_tkeep;
  logic [32:0]           out_tuser;
  logic                  out_tlast;
  logic                  out_tvalid;
  logic                  out_tready;
  logic                  stripe_done;

  seam_blender #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .stripe_start (stripe_start),
    .sp_rows      (sp_rows),
    .sp_stream    (sp_stream),
    .sp_frame     (sp_frame),
    .sp_stripe    (sp_stripe),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_plane    (rec_plane),
    .rec_y        (rec_y),
    .rec_band     (rec_band),
    .rec_col      (rec_col),
    .rec_last     (rec_last),
    .retire_valid (retire_valid),
    .retire_band  (retire_band),
    .retire_col   (retire_col),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_user    (beat_user),
    .beat_last    (beat_last)
  );

  packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tuser   (out_tuser),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .stripe_done (stripe_done)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0]   config_words [0:8];
  logic [255:0]  luma_rec     [0:MAX_TILES*32-1];
  logic [127:0]  chroma_rec   [0:MAX_TILES*32-1];
  logic [127:0]  expect_y     [0:80*60-1];
  logic [127:0]  expect_cb    [0:40*30-1];
  logic [127:0]  expect_cr    [0:40*30-1];
  logic [7:0]    got_y        [0:80*960-1];
  logic [7:0]    got_c        [0:2*40*480-1];
  bit            seen_y       [0:80*960-1];
  bit            seen_c       [0:2*40*480-1];

  int rows;
  int bands;
  int tiles;
  int stripe_number;

  // --------------------------------------------------------------------------
  // Lane models
  // --------------------------------------------------------------------------
  // Record code: plane * 32 + y
  int  lane_tile   [LANES];
  bit  lane_busy   [LANES];
  bit  lane_roi    [LANES];
  bit  lane_run    [LANES];
  int  lane_step   [LANES];
  int  lane_steps  [LANES];
  int  lane_time   [LANES];
  int  lane_length [LANES];
  int  emit_time   [LANES][8];
  int  emit_code   [LANES][8];
  int  fifo_tile   [LANES][FIFO_DEPTH];
  int  fifo_code   [LANES][FIFO_DEPTH];
  bit  fifo_last   [LANES][FIFO_DEPTH];
  int  fifo_rd     [LANES];
  int  fifo_wr     [LANES];
  int  fifo_count  [LANES];
  bit  hide        [LANES];

  int  tile_state  [MAX_TILES];
  int  tile_left   [MAX_TILES];
  bit  lanes_on;
  int  retired;
  int  pixels;
  int  beats;
  bit  eos_seen;
  bit  done_seen;
  longint lane_stalls;
  longint idle_stalls;
  longint lane_busy_cycles;
  longint first_cycle;
  longint eos_cycle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int tile;
      int code;
      tile = fifo_tile[l][fifo_rd[l]];
      code = fifo_code[l][fifo_rd[l]];
      rec_valid[l]           = (fifo_count[l] != 0) && !hide[l];
      rec_plane[l*2 +: 2]    = 2'(code / 32);
      rec_y[l*5 +: 5]        = 5'(code % 32);
      rec_band[l*7 +: 7]     = 7'(tile / 30);
      rec_col[l*5 +: 5]      = 5'(tile % 30);
      rec_last[l]            = fifo_last[l][fifo_rd[l]];
      if (code < 32) begin
        rec_data[l*256 +: 256] = luma_rec[tile*32 + code];
      end else begin
        rec_data[l*256 +: 256] = {128'd0, chroma_rec[(tile*16 + code % 32)*2 + code / 32 - 1]};
      end
    end
  end

  // Records of one step: four luma rows, two rows of each chroma plane
  task automatic plan_step(input int l);
    int luma_next;
    int cb_next;
    int cr_next;
    int s;
    int order [8];
    int times [8];
    s = lane_step[l];
    if (rate_mode) begin
      // Plain lane timing: a luma row every 16 cycles (32 on ROI tiles),
      // chroma rows every 16 cycles
      lane_length[l] = lane_roi[l] ? 128 : 64;
      for (int i = 0; i < 4; i++) begin
        order[2*i]     = 4*s + i;
        times[2*i]     = lane_roi[l] ? 32*i + 31 : 16*i + 15;
        order[2*i + 1] = ((i % 2) ? 64 : 32) + 2*s + i / 2;
        times[2*i + 1] = 16*i + 15;
      end
      // keep emission times in order
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (times[j] < times[i]) begin
            int t;
            t = times[i];
            times[i] = times[j];
            times[j] = t;
            t = order[i];
            order[i] = order[j];
            order[j] = t;
          end
        end
      end
    end else begin
      // Random interleave keeping each plane in row order
      lane_length[l] = 8 + $urandom_range(0, 12);
      luma_next = 0;
      cb_next   = 0;
      cr_next   = 0;
      for (int i = 0; i < 8; i++) begin
        int pick;
        pick = $urandom_range(0, 7 - i);
        if (pick < 4 - luma_next) begin
          order[i] = 4*s + luma_next;
          luma_next++;
        end else if (pick < 4 - luma_next + 2 - cb_next) begin
          order[i] = 32 + 2*s + cb_next;
          cb_next++;
        end else begin
          order[i] = 64 + 2*s + cr_next;
          cr_next++;
        end
        times[i] = (i == 0) ? 0 : times[i-1] + (($urandom_range(0, 3) == 0) ? 1 : 0);
      end
    end
    for (int i = 0; i < 8; i++) begin
      emit_code[l][i] = order[i];
      emit_time[l][i] = times[i];
    end
  endtask

  function automatic bit eligible(input int tile);
    int band;
    int col;
    band = tile / 30;
    col  = tile % 30;
    if (tile_state[tile] != 0) begin
      return 1'b0;
    end
    if (band == 0) begin
      return 1'b1;
    end
    for (int c = col - 1; c <= col + 1; c++) begin
      if ((c >= 0) && (c < 30) && (tile_state[(band - 1)*30 + c] != 2)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Handshakes seen at the rising edge, handled at the falling edge
  logic [LANES-1:0]  took;
  logic              beat_took;
  logic [127:0]      took_data;
  logic [15:0]       took_keep;
  logic [32:0]       took_user;
  logic              took_last;
  logic              retire_seen;
  logic [6:0]        retire_seen_band;
  logic [4:0]        retire_seen_col;
  logic              done_pulse;
  logic              stall_pending;
  logic [177:0]      stall_beat;

  always @(posedge clk) begin
    took             <= rec_valid & rec_ready;
    beat_took        <= out_tvalid && out_tready;
    took_data        <= out_tdata;
    took_keep        <= out_tkeep;
    took_user        <= out_tuser;
    took_last        <= out_tlast;
    retire_seen      <= retire_valid;
    retire_seen_band <= retire_band;
    retire_seen_col  <= retire_col;
    done_pulse       <= stripe_done;

    // AXI4-Stream: valid holds and data stays until taken
    if (!rst) begin
      if (stall_pending) begin
        if (!out_tvalid || ({out_tlast, out_tuser, out_tkeep, out_tdata} != stall_beat)) begin
          $error("output beat changed or dropped while stalled");
          errors++;
        end
      end
      stall_pending <= out_tvalid && !out_tready;
      stall_beat    <= {out_tlast, out_tuser, out_tkeep, out_tdata};
      if ($isunknown({rec_ready, retire_valid, out_tvalid, stripe_done, beat_ready})) begin
        $error("unknown control output");
        errors++;
      end
      if (out_tvalid && $isunknown({out_tlast, out_tuser, out_tkeep, out_tdata})) begin
        $error("unknown output beat");
        errors++;
      end
      if (retire_valid && $isunknown({retire_band, retire_col})) begin
        $error("unknown retire fields");
        errors++;
      end
    end else begin
      stall_pending <= 1'b0;
    end
  end

  always @(negedge clk) begin
    // records taken by the blender
    for (int l = 0; l < LANES; l++) begin
      if (took[l]) begin
        tile_left[fifo_tile[l][fifo_rd[l]]]--;
        fifo_rd[l] = (fifo_rd[l] + 1) % FIFO_DEPTH;
        fifo_count[l]--;
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
      end
    end

    // retired tiles
    if (retire_seen) begin
      int tile;
      tile = int'(retire_seen_band) * 30 + int'(retire_seen_col);
      if ((tile >= tiles) || (tile_state[tile] != 1) || (tile_left[tile] != 0)) begin
        $error("retire of tile %0d (band %0d col %0d) out of turn", tile, retire_seen_band, retire_seen_col);
        errors++;
      end else begin
        tile_state[tile] = 2;
        retired++;
      end
    end

    if (beat_took) begin
      check_beat();
    end
    if (done_pulse) begin
      if (!eos_seen || done_seen) begin
        $error("stripe_done without the end-of-stripe beat");
        errors++;
      end
      done_seen = 1'b1;
    end

    // lanes produce records a step at a time, as the lane's output credit allows
    if (lanes_on) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_busy[l]) begin
          lane_busy_cycles++;
          if (!lane_run[l]) begin
            if (fifo_count[l] + 8 <= FIFO_DEPTH) begin
              plan_step(l);
              lane_run[l]  = 1'b1;
              lane_time[l] = 0;
            end else begin
              lane_stalls++;
              if (!(dut.op_valid && dut.op_beat)) begin
                idle_stalls++;
              end
            end
          end
          if (lane_run[l]) begin
            for (int i = 0; i < 8; i++) begin
              if (emit_time[l][i] == lane_time[l]) begin
                if (fifo_count[l] == FIFO_DEPTH) begin
                  $error("lane fifo overflow");
                  errors++;
                end
                fifo_tile[l][fifo_wr[l]] = lane_tile[l];
                fifo_code[l][fifo_wr[l]] = emit_code[l][i];
                fifo_last[l][fifo_wr[l]] = (i == 7) && (lane_step[l] == lane_steps[l] - 1);
                fifo_wr[l] = (fifo_wr[l] + 1) % FIFO_DEPTH;
                fifo_count[l]++;
              end
            end
            lane_time[l]++;
            if (lane_time[l] == lane_length[l]) begin
              lane_run[l] = 1'b0;
              lane_step[l]++;
              if (lane_step[l] == lane_steps[l]) begin
                lane_busy[l] = 1'b0;
              end
            end
          end
        end
      end

      // dispatch: raster order, or any eligible tile of a small window
      for (int l = 0; l < LANES; l++) begin
        if (!lane_busy[l]) begin
          int pick;
          int seen;
          pick = -1;
          seen = 0;
          for (int t = 0; (t < tiles) && (seen < (rate_mode ? 1 : WINDOW)); t++) begin
            if (tile_state[t] == 0) begin
              seen++;
              if (eligible(t) && ((pick < 0) || ($urandom_range(0, 1) == 0))) begin
                pick = t;
              end
            end
          end
          if (pick >= 0) begin
            tile_state[pick] = 1;
            tile_left[pick]  = (pick / 30 == bands - 1) && (rows % 16 != 0) ? 32 : 64;
            lane_busy[l]     = 1'b1;
            lane_tile[l]     = pick;
            lane_roi[l]      = rate_mode ? 1'b0 : ($urandom_range(0, 2) == 0);
            lane_step[l]     = 0;
            lane_steps[l]    = tile_left[pick] / 8;
            lane_run[l]      = 1'b0;
          end
        end
      end
    end

    // back pressure on both sides in the random runs
    for (int l = 0; l < LANES; l++) begin
      hide[l] = !rate_mode && ($urandom_range(0, 3) == 0);
    end
    out_tready = rate_mode ? 1'b1 : ($urandom_range(0, 2) != 0);
  end

  // --------------------------------------------------------------------------
  // Output beats
  // --------------------------------------------------------------------------
  task automatic check_beat();
    int stream;
    int frame;
    int plane;
    int column;
    int band;
    int x;
    int y;
    int count;
    stream = int'(took_user[2:0]);
    frame  = int'(took_user[6:3]);
    plane  = int'(took_user[8:7]);
    column = int'(took_user[15:9]) - 30*stripe_number;
    band   = int'(took_user[22:16]);
    x      = int'(took_user[27:23]);
    y      = int'(took_user[32:28]);
    count  = 0;
    while ((count < 16) && took_keep[count]) begin
      count++;
    end
    beats++;
    if ((stream != int'(sp_stream)) || (frame != int'(sp_frame))) begin
      $error("beat with stream %0d frame %0d", stream, frame);
      errors++;
    end
    if (took_keep != 16'((32'd1 << count) - 1)) begin
      $error("keep %h not contiguous", took_keep);
      errors++;
    end
    if (eos_seen) begin
      $error("beat after the end-of-stripe beat");
      errors++;
    end
    if (took_last) begin
      if ((count != 0) || (plane != 0) || (column != 0) || (band != bands) || (x != 0) || (y != 0)
          || (took_data != '0)) begin
        $error("end-of-stripe beat fields: user %h keep %h", took_user, took_keep);
        errors++;
      end
      if (retired != tiles) begin
        $error("end-of-stripe beat with %0d of %0d tiles retired", retired, tiles);
        errors++;
      end
      eos_seen  = 1'b1;
      eos_cycle = cycle;
      return;
    end
    if ((count == 0) || (plane > 2) || (column < 0) || (column > 29) || (band >= bands)) begin
      $error("beat fields out of range: user %h keep %h", took_user, took_keep);
      errors++;
      return;
    end
    for (int k = 0; k < count; k++) begin
      int px;
      int py;
      int index;
      if (plane == 0) begin
        px = 32*column + x + k;
        py = 32*band + y;
        if ((px >= 960) || (py >= 2*rows)) begin
          $error("luma pixel %0d,%0d outside the stripe", px, py);
          errors++;
          return;
        end
        index = py*960 + px;
        if (seen_y[index]) begin
          $error("luma pixel %0d,%0d sent twice", px, py);
          errors++;
        end
        seen_y[index] = 1'b1;
        got_y[index]  = took_data[8*k +: 8];
      end else begin
        px = 16*column + x + k;
        py = 16*band + y;
        if ((px >= 480) || (py >= rows)) begin
          $error("chroma pixel %0d,%0d outside the stripe", px, py);
          errors++;
          return;
        end
        index = ((plane - 1)*rows + py)*480 + px;
        if (seen_c[index]) begin
          $error("chroma pixel %0d,%0d of plane %0d sent twice", px, py, plane);
          errors++;
        end
        seen_c[index] = 1'b1;
        got_c[index]  = took_data[8*k +: 8];
      end
      pixels++;
    end
  endtask

  task automatic compare_planes();
    int bad;
    bad = 0;
    for (int py = 0; py < 2*rows; py++) begin
      for (int px = 0; px < 960; px++) begin
        logic [7:0] want;
        want = expect_y[py*60 + px/16][8*(px%16) +: 8];
        if (!seen_y[py*960 + px] || (got_y[py*960 + px] !== want)) begin
          if (bad < 10) begin
            $error("luma %0d,%0d: got %h want %h", px, py, got_y[py*960 + px], want);
          end
          bad++;
        end
      end
    end
    for (int plane = 0; plane < 2; plane++) begin
      for (int py = 0; py < rows; py++) begin
        for (int px = 0; px < 480; px++) begin
          logic [7:0] want;
          int index;
          want  = (plane == 0) ? expect_cb[py*30 + px/16][8*(px%16) +: 8]
                               : expect_cr[py*30 + px/16][8*(px%16) +: 8];
          index = (plane*rows + py)*480 + px;
          if (!seen_c[index] || (got_c[index] !== want)) begin
            if (bad < 10) begin
              $error("chroma %0d %0d,%0d: got %h want %h", plane + 1, px, py, got_c[index], want);
            end
            bad++;
          end
        end
      end
    end
    if (bad != 0) begin
      $error("%0d pixels differ from the expected image", bad);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/seam_packer/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rate_mode = $test$plusargs("rate");
    void'($urandom(seed));
    errors = 0;
    cycle  = 0;
    $readmemh({vectors, "/config.hex"}, config_words);
    if ($isunknown(config_words[0])) begin
      $fatal(1, "no vectors in %s", vectors);
    end

    stripe_start = 1'b0;
    sp_rows      = 11'd32;
    sp_stream    = 3'd0;
    sp_frame     = 4'd0;
    sp_stripe    = 2'd0;
    lanes_on     = 1'b0;
    out_tready   = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l]  = 1'b0;
      lane_run[l]   = 1'b0;
      fifo_rd[l]    = 0;
      fifo_wr[l]    = 0;
      fifo_count[l] = 0;
      hide[l]       = 1'b0;
      fifo_tile[l][0] = 0;
      fifo_code[l][0] = 0;
      fifo_last[l][0] = 1'b0;
    end
    repeat (30) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    for (int k = 0; k < int'(config_words[0]); k++) begin
      string prefix;
      prefix        = $sformatf("%s/stripe%0d", vectors, k);
      rows          = int'(config_words[1 + 4*k]);
      stripe_number = int'(config_words[4 + 4*k]);
      bands         = (rows + 15) / 16;
      tiles         = 30 * bands;
      $readmemh({prefix, "_luma.hex"}, luma_rec);
      $readmemh({prefix, "_chroma.hex"}, chroma_rec);
      $readmemh({prefix, "_out_y.hex"}, expect_y);
      $readmemh({prefix, "_out_cb.hex"}, expect_cb);
      $readmemh({prefix, "_out_cr.hex"}, expect_cr);
      for (int i = 0; i < 80*960; i++) begin
        seen_y[i] = 1'b0;
      end
      for (int i = 0; i < 2*40*480; i++) begin
        seen_c[i] = 1'b0;
      end
      for (int t = 0; t < MAX_TILES; t++) begin
        tile_state[t] = 0;
        tile_left[t]  = 0;
      end
      retired          = 0;
      pixels           = 0;
      beats            = 0;
      eos_seen         = 1'b0;
      done_seen        = 1'b0;
      lane_stalls      = 0;
      idle_stalls      = 0;
      lane_busy_cycles = 0;
      first_cycle      = -1;

      @(negedge clk);
      sp_rows      = 11'(rows);
      sp_stream    = 3'(config_words[2 + 4*k]);
      sp_frame     = 4'(config_words[3 + 4*k]);
      sp_stripe    = 2'(stripe_number);
      stripe_start = 1'b1;
      @(negedge clk);
      stripe_start = 1'b0;
      repeat (4) @(negedge clk);
      lanes_on = 1'b1;

      fork
        begin
          wait (eos_seen && done_seen);
        end
        begin
          repeat (400000) @(posedge clk);
          $fatal(1, "time-out in stripe %0d: %0d of %0d tiles retired, %0d pixels", k, retired, tiles, pixels);
        end
      join_any
      disable fork;
      lanes_on = 1'b0;
      repeat (20) @(negedge clk);
      compare_planes();
      $display("stripe %0d: rows %0d, %0d tiles, %0d beats, %0d pixels, %0d cycles, lane stall cycles %0d of %0d, %0d of them with no beat issued",
               k, rows, tiles, beats, pixels, eos_cycle - first_cycle, lane_stalls, lane_busy_cycles, idle_stalls);
      // At full lane rate a lane may wait only while a beat leaves every cycle
      if (rate_mode && (idle_stalls != 0)) begin
        $error("lanes held up while the blender issued no beat");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
