// ============================================================================
// tile_scheduler.sv : band readiness and tile dispatch to the lanes
// ============================================================================
module tile_scheduler
  import sru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              stripe_start,
  input  logic [2:0]        stripe_stream,
  input  logic [3:0]        stripe_frame,
  input  logic [1:0]        stripe_number,
  input  logic [10:0]       stripe_rows,
  input  logic [63:0]       luma_taps_cfg,
  input  logic [63:0]       chroma_taps_cfg,
  input  logic              chroma_row_done,
  output logic              entry_req,
  output logic [6:0]        entry_band,
  output logic [4:0]        entry_col,
  input  logic              entry_valid,
  input  logic [3:0]        entry_data,
  output logic [LANES-1:0]  tile_valid,
  input  logic [LANES-1:0]  tile_ready,
  output logic [6:0]        tile_band,
  output logic [4:0]        tile_col,
  output logic              tile_roi,
  output logic [1:0]        tile_class,
  input  logic              retire_valid,
  input  logic [6:0]        retire_band,
  input  logic [4:0]        retire_col,
  input  logic              stripe_done,
  output logic [6:0]        bands_done,
  output logic              stripe_busy,
  output logic [10:0]       sp_rows,
  output logic [63:0]       sp_luma_taps,
  output logic [63:0]       sp_chroma_taps,
  output logic [2:0]        sp_stream,
  output logic [3:0]        sp_frame,
  output logic [1:0]        sp_stripe
);

  localparam logic [4:0] LAST_COL = 5'(TILE_COLUMNS - 1);

  // --------------------------------------------------------------------------
  // Stripe parameters and row counts
  // --------------------------------------------------------------------------
  logic [6:0]    band_count;
  logic [9:0]    chroma_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_busy    <= 1'b0;
      sp_rows        <= 11'd0;
      sp_luma_taps   <= 64'd0;
      sp_chroma_taps <= 64'd0;
      sp_stream      <= 3'd0;
      sp_frame       <= 4'd0;
      sp_stripe      <= 2'd0;
      band_count     <= 7'd0;
      chroma_rows    <= 10'd0;
    end else if (stripe_start) begin
      stripe_busy    <= 1'b1;
      sp_rows        <= stripe_rows;
      sp_luma_taps   <= luma_taps_cfg;
      sp_chroma_taps <= chroma_taps_cfg;
      sp_stream      <= stripe_stream;
      sp_frame       <= stripe_frame;
      sp_stripe      <= stripe_number;
      band_count     <= stripe_rows[10:4] + 7'(stripe_rows[3]);
      chroma_rows    <= 10'd0;
    end else begin
      if (stripe_done) begin
        stripe_busy <= 1'b0;
      end
      if (chroma_row_done) begin
        chroma_rows <= chroma_rows + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retire bookkeeping, two bands in flight
  // --------------------------------------------------------------------------
  logic [TILE_COLUMNS-1:0] retired [2];
  logic [6:0]              done_count;
  logic                    oldest_full;

  assign oldest_full = &retired[done_count[0]];
  assign bands_done  = done_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      retired[0] <= '0;
      retired[1] <= '0;
      done_count <= 7'd0;
    end else if (stripe_start) begin
      retired[0] <= '0;
      retired[1] <= '0;
      done_count <= 7'd0;
    end else begin
      if (retire_valid) begin
        retired[retire_band[0]][retire_col] <= 1'b1;
      end
      if (oldest_full) begin
        retired[done_count[0]] <= '0;
        done_count             <= done_count + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry prefetch
  // --------------------------------------------------------------------------
  logic [6:0]    fetch_band;
  logic [4:0]    fetch_col;
  logic          outstanding;
  logic [3:0]    fifo_entry [2];
  logic          fifo_head;
  logic          fifo_tail;
  logic [1:0]    fifo_count;
  logic          fetch;
  logic          dispatch;

  // Requests start once the first chroma row is in, well after the map is chosen.
  assign fetch = stripe_busy & (chroma_rows != 10'd0) & (fetch_band != band_count) & ~outstanding
               & ~fifo_count[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_req   <= 1'b0;
      entry_band  <= 7'd0;
      entry_col   <= 5'd0;
      fetch_band  <= 7'd0;
      fetch_col   <= 5'd0;
      outstanding <= 1'b0;
      fifo_head   <= 1'b0;
      fifo_tail   <= 1'b0;
      fifo_count  <= 2'd0;
    end else if (stripe_start) begin
      entry_req   <= 1'b0;
      fetch_band  <= 7'd0;
      fetch_col   <= 5'd0;
      outstanding <= 1'b0;
      fifo_head   <= 1'b0;
      fifo_tail   <= 1'b0;
      fifo_count  <= 2'd0;
    end else begin
      entry_req <= fetch;
      if (fetch) begin
        entry_band  <= fetch_band;
        entry_col   <= fetch_col;
        outstanding <= 1'b1;
        if (fetch_col == LAST_COL) begin
          fetch_col  <= 5'd0;
          fetch_band <= fetch_band + 7'd1;
        end else begin
          fetch_col <= fetch_col + 5'd1;
        end
      end else if (entry_valid) begin
        outstanding <= 1'b0;
      end
      if (entry_valid) begin
        fifo_tail <= ~fifo_tail;
      end
      if (dispatch) begin
        fifo_head <= ~fifo_head;
      end
      if (entry_valid && !dispatch) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (!entry_valid && dispatch) begin
        fifo_count <= fifo_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      fifo_entry[fifo_tail] <= entry_data;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch conditions, two register stages behind the tile pointer
  // --------------------------------------------------------------------------
  logic [6:0]    next_band;
  logic [4:0]    next_col;
  logic [TILE_COLUMNS-1:0] above;
  logic [4:0]    above_right;
  logic [9:0]    chroma_span;
  logic [9:0]    chroma_need;
  logic          above_done;
  logic          seam_clear;
  logic          fresh;
  logic          go;

  // Every chroma row follows its two luma rows through the write queue, so
  // the chroma count alone tells that a band's luma rows are in as well.
  assign chroma_span = {next_band + 7'd1, 3'd2};
  assign above       = retired[~next_band[0]];
  assign above_right = (next_col == LAST_COL) ? LAST_COL : next_col + 5'd1;

  // Stage 1: row threshold and seam neighbours of the pointed tile. Tiles go
  // out in raster order, so (b, c-1) already waited for (b-1, c-2..c) and only
  // (b-1, c+1) is new, with (b-1, 0) as well at the start of a band.
  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_need <= 10'd0;
      above_done  <= 1'b0;
      seam_clear  <= 1'b0;
      fresh       <= 1'b0;
    end else begin
      chroma_need <= (chroma_span < sp_rows[10:1]) ? chroma_span : sp_rows[10:1];
      above_done  <= (next_band == 7'd0) | (done_count >= next_band);
      seam_clear  <= above[above_right] & ((next_col != 5'd0) | above[0]);
      fresh       <= ~dispatch & ~stripe_start;
    end
  end

  // Stage 2: rows in and seam neighbours retired. Tiles (b-1, c) go out only
  // after (b-2, c-1..c+1) retired, so by the time (b, 0) is reached every
  // tile of band b-2 has retired and no separate band check is needed.
  always_ff @(posedge clk) begin
    if (rst) begin
      go <= 1'b0;
    end else begin
      go <= fresh & ~dispatch & ~stripe_start & (above_done | seam_clear)
          & (chroma_rows >= chroma_need);
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch to the lowest ready lane
  // --------------------------------------------------------------------------
  logic [LANES-1:0] pick;

  always_comb begin
    pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (tile_ready[l]) begin
        pick    = '0;
        pick[l] = 1'b1;
      end
    end
  end

  assign dispatch = go & (fifo_count != 2'd0) & (|tile_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_band  <= 7'd0;
      next_col   <= 5'd0;
      tile_valid <= '0;
      tile_band  <= 7'd0;
      tile_col   <= 5'd0;
      tile_roi   <= 1'b0;
      tile_class <= 2'd0;
    end else if (stripe_start) begin
      next_band  <= 7'd0;
      next_col   <= 5'd0;
      tile_valid <= '0;
    end else begin
      tile_valid <= dispatch ? pick : '0;
      if (dispatch) begin
        tile_band  <= next_band;
        tile_col   <= next_col;
        tile_roi   <= fifo_entry[fifo_head][0];
        tile_class <= fifo_entry[fifo_head][2:1];
        if (next_col == LAST_COL) begin
          next_col  <= 5'd0;
          next_band <= next_band + 7'd1;
        end else begin
          next_col <= next_col + 5'd1;
        end
      end
    end
  end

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
      assert ($onehot0(tile_valid))
        else $error("tile_scheduler: tile_valid not one-hot");
      assert (!(dispatch && ({1'b0, done_count} + 8'd1 < {1'b0, next_band})))
        else $error("tile_scheduler: band %0d dispatched with %0d bands done", next_band, done_count);
      assert ((tile_valid & ~tile_ready) == '0)
        else $error("tile_scheduler: tile offered to a lane that is not ready");
      assert (!(entry_valid && !outstanding))
        else $error("tile_scheduler: entry without a request");
      assert (!(retire_valid && (retire_band != done_count) && (retire_band != done_count + 7'd1)))
        else $error("tile_scheduler: retire of band %0d with %0d bands done", retire_band, done_count);
      assert (!(retire_valid && retired[retire_band[0]][retire_col]))
        else $error("tile_scheduler: tile (%0d, %0d) retired twice", retire_band, retire_col);
      assert (!(retire_valid && (retire_col > LAST_COL)))
        else $error("tile_scheduler: retire of column %0d", retire_col);
    end
  end
`endif

endmodule
