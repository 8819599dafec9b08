// ============================================================================
// lane_sequencer.sv : tile registers, step timing and output credit
// ============================================================================
module lane_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [6:0]  tile_band,
  input  logic [4:0]  tile_col,
  input  logic        tile_roi,
  input  logic [1:0]  tile_class,
  input  logic [10:0] sp_rows,
  output logic        next_valid,
  output logic [6:0]  next_band,
  output logic [4:0]  next_col,
  output logic        next_short,
  input  logic        luma_ready,
  input  logic        chroma_ready,
  output logic        luma_advance,
  output logic        chroma_advance,
  output logic [3:0]  luma_release,
  output logic [3:0]  chroma_release,
  input  logic        luma_pop,
  input  logic        chroma_pop,
  output logic        seq_valid,
  output logic        seq_roi,
  output logic [1:0]  seq_class,
  output logic        seq_parity,
  output logic [2:0]  seq_step,
  output logic [6:0]  seq_q,
  output logic        seq_rowtog,
  output logic [13:0] desc_band,
  output logic [9:0]  desc_col,
  output logic [1:0]  desc_short,
  output logic        busy
);

  // Each record FIFO is six deep and a step makes four records of each kind
  localparam logic [2:0] DEPTH = 3'd6;
  localparam logic [2:0] STEP_RECORDS = 3'd4;

  // --------------------------------------------------------------------------
  // Next tile register
  // --------------------------------------------------------------------------
  logic       next_roi;
  logic [1:0] next_class;
  logic       start_tile;

  assign tile_ready = ~next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_band <= '0;
      next_col <= '0;
      next_roi <= 1'b0;
      next_class <= '0;
      next_short <= 1'b0;
    end else if (tile_valid && !next_valid) begin
      next_valid <= 1'b1;
      next_band <= tile_band;
      next_col <= tile_col;
      next_roi <= tile_roi;
      next_class <= tile_class;
      next_short <= ({tile_band, 4'b1000} == sp_rows);
    end else if (start_tile) begin
      next_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Step and cycle counters
  // --------------------------------------------------------------------------
  logic       tile_active;
  logic       tile_short;
  logic [2:0] luma_reserved;
  logic [2:0] chroma_reserved;
  logic       credit;
  logic       step_end;
  logic       last_step;
  logic       row_middle;
  logic       start_step;

  assign credit = (luma_reserved <= DEPTH - STEP_RECORDS) & (chroma_reserved <= DEPTH - STEP_RECORDS);
  assign step_end = seq_valid & (seq_q == (seq_roi ? 7'd127 : 7'd63));
  assign last_step = seq_step == (tile_short ? 3'd3 : 3'd7);
  assign row_middle = seq_valid & (seq_roi ? (seq_q == 7'd63) : (seq_q == 7'd31));

  always_comb begin
    start_step = 1'b0;
    start_tile = 1'b0;
    if (!seq_valid || step_end) begin
      if (tile_active && !(seq_valid && last_step)) begin
        start_step = luma_ready & chroma_ready & credit;
      end else begin
        start_tile = next_valid & luma_ready & chroma_ready & credit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      tile_short <= 1'b0;
      seq_valid <= 1'b0;
      seq_roi <= 1'b0;
      seq_class <= '0;
      seq_parity <= 1'b0;
      seq_step <= '0;
      seq_q <= '0;
    end else if (start_tile) begin
      tile_active <= 1'b1;
      tile_short <= next_short;
      seq_valid <= 1'b1;
      seq_roi <= next_roi;
      seq_class <= next_class;
      seq_parity <= ~seq_parity;
      seq_step <= '0;
      seq_q <= '0;
    end else if (seq_valid && !step_end) begin
      seq_q <= seq_q + 7'd1;
    end else begin
      if (step_end) begin
        if (last_step) begin
          tile_active <= 1'b0;
        end else begin
          seq_step <= seq_step + 3'd1;
        end
      end
      seq_valid <= start_step;
      seq_q <= '0;
    end
  end

  // Luma rows and chroma steps begin in the cycle after these
  assign luma_advance = start_tile | start_step | row_middle;
  assign chroma_advance = start_tile | start_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_rowtog <= 1'b0;
    end else if (luma_advance) begin
      seq_rowtog <= ~seq_rowtog;
    end
  end

  // --------------------------------------------------------------------------
  // Window words released by the current row and step
  // --------------------------------------------------------------------------
  // A released word may be requested three cycles later, and its new data
  // lands three cycles after that. Each point is at most the last read of
  // the word less six cycles, so a change to the read schedule moves them.
  logic [5:0] row_cycle;

  assign row_cycle = seq_roi ? seq_q[5:0] : {1'b0, seq_q[4:0]};

  always_comb begin
    luma_release = '0;
    chroma_release = '0;
    if (seq_valid) begin
      if (seq_roi) begin
        luma_release[0] = row_cycle == 6'd0;
        luma_release[1] = row_cycle == 6'd26;
        luma_release[2] = row_cycle == 6'd55;
        luma_release[3] = row_cycle == 6'd57;
      end else begin
        luma_release[0] = row_cycle == 6'd0;
        luma_release[1] = row_cycle == 6'd3;
        luma_release[2] = row_cycle == 6'd11;
        luma_release[3] = row_cycle == 6'd13;
      end
      chroma_release[0] = seq_q == 7'd43;
      chroma_release[1] = seq_q == 7'd47;
      chroma_release[2] = seq_q == 7'd51;
      chroma_release[3] = seq_q == 7'd53;
    end
  end

  // --------------------------------------------------------------------------
  // Output credit
  // --------------------------------------------------------------------------
  logic [2:0] reserve;

  assign reserve = (start_tile | start_step) ? STEP_RECORDS : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_reserved <= '0;
      chroma_reserved <= '0;
    end else begin
      luma_reserved <= luma_reserved + reserve - {2'b00, luma_pop};
      chroma_reserved <= chroma_reserved + reserve - {2'b00, chroma_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Tile descriptors by parity, for the records still in the FIFOs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_band <= '0;
      desc_col <= '0;
      desc_short <= '0;
    end else if (start_tile) begin
      if (seq_parity) begin
        desc_band[6:0] <= next_band;
        desc_col[4:0] <= next_col;
        desc_short[0] <= next_short;
      end else begin
        desc_band[13:7] <= next_band;
        desc_col[9:5] <= next_col;
        desc_short[1] <= next_short;
      end
    end
  end

  assign busy = next_valid | tile_active | seq_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks wait for the first reset, because the start state is
  // arbitrary until then.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(row_middle && !luma_ready))
        else $error("lane: luma window not ready inside a step");
      assert (luma_reserved <= DEPTH && chroma_reserved <= DEPTH)
        else $error("lane: output credit overrun");
    end
  end
`endif

endmodule
