// ============================================================================
// lane.sv : tile lane, window fetch, learned filter and polyphase
// ============================================================================
module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [6:0]   tile_band,
  input  logic [4:0]   tile_col,
  input  logic         tile_roi,
  input  logic [1:0]   tile_class,
  input  logic [10:0]  sp_rows,
  input  logic [63:0]  sp_luma_taps,
  input  logic [63:0]  sp_chroma_taps,
  input  logic         lb_slot,
  output logic         luma_req,
  output logic [39:0]  luma_addr,
  output logic [19:0]  luma_macro,
  output logic         chroma_req,
  output logic [39:0]  chroma_addr,
  output logic [14:0]  chroma_macro,
  input  logic [639:0] luma_rdata,
  input  logic [319:0] chroma_rdata,
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [7:0]   coef_addr,
  input  logic [255:0] coef_wdata,
  output logic [255:0] coef_rdata,
  output logic         coef_rvalid,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic [1:0]   rec_plane,
  output logic [4:0]   rec_y,
  output logic [6:0]   rec_band,
  output logic [4:0]   rec_col,
  output logic         rec_last
);

  // Pipeline stages after the sequencer cycle
  localparam int STAGES = 11;

  logic gated_clk;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic        next_valid;
  logic [6:0]  next_band;
  logic [4:0]  next_col;
  logic        next_short;
  logic        luma_ready;
  logic        chroma_ready;
  logic        luma_advance;
  logic        chroma_advance;
  logic [3:0]  luma_release;
  logic [3:0]  chroma_release;
  logic        luma_pop;
  logic        chroma_pop;
  logic        seq_valid;
  logic        seq_roi;
  logic [1:0]  seq_class;
  logic        seq_parity;
  logic [2:0]  seq_step;
  logic [6:0]  seq_q;
  logic        seq_rowtog;
  logic [13:0] desc_band;
  logic [9:0]  desc_col;
  logic [1:0]  desc_short;
  logic        sequencer_busy;

  lane_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_band      (tile_band),
    .tile_col       (tile_col),
    .tile_roi       (tile_roi),
    .tile_class     (tile_class),
    .sp_rows        (sp_rows),
    .next_valid     (next_valid),
    .next_band      (next_band),
    .next_col       (next_col),
    .next_short     (next_short),
    .luma_ready     (luma_ready),
    .chroma_ready   (chroma_ready),
    .luma_advance   (luma_advance),
    .chroma_advance (chroma_advance),
    .luma_release   (luma_release),
    .chroma_release (chroma_release),
    .luma_pop       (luma_pop),
    .chroma_pop     (chroma_pop),
    .seq_valid      (seq_valid),
    .seq_roi        (seq_roi),
    .seq_class      (seq_class),
    .seq_parity     (seq_parity),
    .seq_step       (seq_step),
    .seq_q          (seq_q),
    .seq_rowtog     (seq_rowtog),
    .desc_band      (desc_band),
    .desc_col       (desc_col),
    .desc_short     (desc_short),
    .busy           (sequencer_busy)
  );

  // --------------------------------------------------------------------------
  // Control pipeline: each stage sees the sequencer cycle of its data
  // --------------------------------------------------------------------------
  logic        stage_valid  [1:STAGES];
  logic        stage_roi    [1:STAGES];
  logic [1:0]  stage_class  [1:STAGES];
  logic        stage_parity [1:STAGES];
  logic [2:0]  stage_step   [1:STAGES];
  logic [6:0]  stage_q      [1:STAGES];
  logic        stage_rowtog [1:STAGES];
  logic        pipe_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= seq_valid;
      for (int k = 2; k <= STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_roi[1] <= seq_roi;
    stage_class[1] <= seq_class;
    stage_parity[1] <= seq_parity;
    stage_step[1] <= seq_step;
    stage_q[1] <= seq_q;
    stage_rowtog[1] <= seq_rowtog;
    for (int k = 2; k <= STAGES; k++) begin
      stage_roi[k] <= stage_roi[k-1];
      stage_class[k] <= stage_class[k-1];
      stage_parity[k] <= stage_parity[k-1];
      stage_step[k] <= stage_step[k-1];
      stage_q[k] <= stage_q[k-1];
      stage_rowtog[k] <= stage_rowtog[k-1];
    end
  end

  always_comb begin
    pipe_busy = seq_valid;
    for (int k = 1; k <= STAGES; k++) begin
      pipe_busy = pipe_busy | stage_valid[k];
    end
  end

  // --------------------------------------------------------------------------
  // Window fetch
  // --------------------------------------------------------------------------
  logic        luma_land;
  logic [1:0]  luma_land_word;
  logic [4:0]  luma_land_high;
  logic        luma_land_left;
  logic        luma_land_right;
  logic [14:0] luma_rowsel;
  logic        luma_fetch_busy;
  logic        chroma_land;
  logic [1:0]  chroma_land_word;
  logic [4:0]  chroma_land_high;
  logic        chroma_land_left;
  logic        chroma_land_right;
  logic [14:0] chroma_rowsel;
  logic        chroma_fetch_busy;

  lane_fetch #(
    .CHROMA     (1'b0),
    .MACRO_BITS (4)
  ) u_luma_fetch (
    .clk           (clk),
    .rst           (rst),
    .sp_rows       (sp_rows),
    .next_valid    (next_valid),
    .next_band     (next_band),
    .next_col      (next_col),
    .next_short    (next_short),
    .advance       (luma_advance),
    .release_words (luma_release),
    .ready         (luma_ready),
    .lb_slot       (lb_slot),
    .req           (luma_req),
    .addr          (luma_addr),
    .macro         (luma_macro),
    .land          (luma_land),
    .land_word     (luma_land_word),
    .land_high     (luma_land_high),
    .land_left     (luma_land_left),
    .land_right    (luma_land_right),
    .staged_rowsel (luma_rowsel),
    .busy          (luma_fetch_busy)
  );

  lane_fetch #(
    .CHROMA     (1'b1),
    .MACRO_BITS (3)
  ) u_chroma_fetch (
    .clk           (clk),
    .rst           (rst),
    .sp_rows       (sp_rows),
    .next_valid    (next_valid),
    .next_band     (next_band),
    .next_col      (next_col),
    .next_short    (next_short),
    .advance       (chroma_advance),
    .release_words (chroma_release),
    .ready         (chroma_ready),
    .lb_slot       (lb_slot),
    .req           (chroma_req),
    .addr          (chroma_addr),
    .macro         (chroma_macro),
    .land          (chroma_land),
    .land_word     (chroma_land_word),
    .land_high     (chroma_land_high),
    .land_left     (chroma_land_left),
    .land_right    (chroma_land_right),
    .staged_rowsel (chroma_rowsel),
    .busy          (chroma_fetch_busy)
  );

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------
  logic coef_busy;
  logic active;

  assign active = sequencer_busy | pipe_busy | luma_fetch_busy | chroma_fetch_busy | coef_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Window buffers
  // --------------------------------------------------------------------------
  logic [39:0]  luma_column;
  logic [39:0]  chroma_column;
  logic [199:0] window;

  lane_window u_window (
    .clk               (gated_clk),
    .luma_rdata        (luma_rdata),
    .chroma_rdata      (chroma_rdata),
    .luma_land         (luma_land),
    .luma_land_word    (luma_land_word),
    .luma_land_high    (luma_land_high),
    .luma_land_left    (luma_land_left),
    .luma_land_right   (luma_land_right),
    .chroma_land       (chroma_land),
    .chroma_land_word  (chroma_land_word),
    .chroma_land_left  (chroma_land_left),
    .chroma_land_right (chroma_land_right),
    .luma_advance      (luma_advance),
    .luma_toggle       (seq_rowtog),
    .luma_rowsel       (luma_rowsel),
    .chroma_advance    (chroma_advance),
    .chroma_rowsel     (chroma_rowsel),
    .stream_roi        (seq_roi),
    .stream_q          (seq_q),
    .stream_toggle     (seq_rowtog),
    .window_fresh      (stage_valid[1] & stage_roi[1] & (stage_q[1][1:0] == 2'd3)),
    .window_load       (stage_valid[6] & stage_roi[6] & (stage_q[6][1:0] == 2'd0)),
    .window_start      (stage_q[6][5:2] == 4'd0),
    .window_toggle     (stage_rowtog[6]),
    .luma_column       (luma_column),
    .chroma_column     (chroma_column),
    .window            (window)
  );

  // --------------------------------------------------------------------------
  // Learned filter: bucket, coefficients, taps
  // --------------------------------------------------------------------------
  logic         coef_lookup;
  logic [7:0]   coef_address;
  logic [255:0] coef_data;
  logic [7:0]   roi_pixel;

  lane_gradient u_gradient (
    .clk          (gated_clk),
    .column       (luma_column),
    .gather       (stage_valid[1] & stage_roi[1]),
    .gather_phase (stage_q[1][1:0]),
    .lookup       (stage_valid[4] & stage_roi[4]),
    .lookup_phase (stage_q[4][1:0]),
    .lookup_class (stage_class[4]),
    .read         (coef_lookup),
    .address      (coef_address)
  );

  coef_store u_coef_store (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .pipe_read    (coef_lookup),
    .pipe_address (coef_address),
    .coef_write   (coef_write),
    .coef_read    (coef_read),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_data    (coef_data),
    .coef_rvalid  (coef_rvalid),
    .busy         (coef_busy)
  );

  assign coef_rdata = coef_data;

  lane_filter u_filter (
    .clk    (gated_clk),
    .window (window),
    .coef   (coef_data),
    .pixel  (roi_pixel)
  );

  // --------------------------------------------------------------------------
  // Polyphase: plain luma and chroma
  // --------------------------------------------------------------------------
  logic [15:0] plain_pixels;
  logic [7:0]  chroma_pixel;

  lane_polyphase u_polyphase (
    .clk     (gated_clk),
    .taps    (sp_luma_taps),
    .column  (luma_column),
    .phase_y (stage_q[8][4]),
    .pixels  (plain_pixels)
  );

  lane_chroma u_chroma (
    .clk          (gated_clk),
    .taps         (sp_chroma_taps),
    .column       (chroma_column),
    .column_phase (stage_q[1][5]),
    .phase_x      (stage_q[8][0]),
    .position     (stage_q[8][3:1]),
    .pixel        (chroma_pixel)
  );

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  lane_output u_output (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .write        (stage_valid[STAGES]),
    .write_roi    (stage_roi[STAGES]),
    .write_q      (stage_q[STAGES]),
    .write_step   (stage_step[STAGES]),
    .write_parity (stage_parity[STAGES]),
    .plain_pixels (plain_pixels),
    .roi_pixel    (roi_pixel),
    .chroma_pixel (chroma_pixel),
    .desc_band    (desc_band),
    .desc_col     (desc_col),
    .desc_short   (desc_short),
    .luma_pop     (luma_pop),
    .chroma_pop   (chroma_pop),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_plane    (rec_plane),
    .rec_y        (rec_y),
    .rec_band     (rec_band),
    .rec_col      (rec_col),
    .rec_last     (rec_last)
  );

endmodule
