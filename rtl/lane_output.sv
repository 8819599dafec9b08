// ============================================================================
// lane_output.sv : row assembly in the record FIFOs, record port
// ============================================================================
module lane_output (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         write,
  input  logic         write_roi,
  input  logic [6:0]   write_q,
  input  logic [2:0]   write_step,
  input  logic         write_parity,
  input  logic [15:0]  plain_pixels,
  input  logic [7:0]   roi_pixel,
  input  logic [7:0]   chroma_pixel,
  input  logic [13:0]  desc_band,
  input  logic [9:0]   desc_col,
  input  logic [1:0]   desc_short,
  output logic         luma_pop,
  output logic         chroma_pop,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic [1:0]   rec_plane,
  output logic [4:0]   rec_y,
  output logic [6:0]   rec_band,
  output logic [4:0]   rec_col,
  output logic         rec_last
);

  // Six entries a kind: four records of a step plus two still in flight
  // when the next step starts.
  localparam int DEPTH = 6;

  function automatic logic [2:0] wrap(input logic [2:0] value);
    return (value >= 3'(DEPTH)) ? value - 3'(DEPTH) : value;
  endfunction

  // --------------------------------------------------------------------------
  // Luma pixel positions: plain pixels by pairs, ROI pixels in the order
  // (row 0, col 0), (row 0, col 1), (row 1, col 0), (row 1, col 1)
  // --------------------------------------------------------------------------
  logic [3:0] luma_x;
  logic       luma_px;
  logic       luma_py;
  logic       luma_row;
  logic       commit_first;
  logic       commit_second;

  assign luma_x = write_roi ? write_q[5:2] : write_q[3:0];
  assign luma_px = write_q[0];
  assign luma_py = write_roi ? write_q[1] : write_q[4];
  assign luma_row = write_roi ? write_q[6] : write_q[5];
  assign commit_first = write & (luma_x == 4'd15) & (write_roi ? (write_q[1:0] == 2'd1) : 1'b1);
  assign commit_second = write & write_roi & (luma_x == 4'd15) & (write_q[1:0] == 2'd3);

  // --------------------------------------------------------------------------
  // Luma FIFO
  // --------------------------------------------------------------------------
  logic [255:0] luma_entry [DEPTH];
  logic [5:0]   luma_meta  [DEPTH];
  logic [2:0]   luma_write_ptr;
  logic [2:0]   luma_read_ptr;
  logic [2:0]   luma_count;
  logic [2:0]   luma_target;
  logic [4:0]   luma_y;

  assign luma_target = (write_roi && luma_py) ? wrap(luma_write_ptr + 3'd1) : luma_write_ptr;
  assign luma_y = {write_step, luma_row, luma_py};

  always_ff @(posedge gated_clk) begin
    if (write) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (3'(e) == luma_target) begin
          for (int b = 0; b < 32; b++) begin
            if (write_roi ? (b == 2 * int'(luma_x) + int'(luma_px)) : (b / 2 == int'(luma_x))) begin
              luma_entry[e][8*b +: 8] <= (b % 2 == 1 && !write_roi) ? plain_pixels[15:8] : (write_roi ? roi_pixel : plain_pixels[7:0]);
            end
          end
          luma_meta[e] <= {luma_y, write_parity};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chroma FIFO: Cb and Cr rows of output row 2s, then of 2s+1
  // --------------------------------------------------------------------------
  logic         chroma_write;
  logic         chroma_commit;
  logic [127:0] chroma_entry [DEPTH];
  logic [5:0]   chroma_meta  [DEPTH];
  logic [2:0]   chroma_write_ptr;
  logic [2:0]   chroma_read_ptr;
  logic [2:0]   chroma_count;

  assign chroma_write = write & ~write_q[6];
  assign chroma_commit = chroma_write & (write_q[3:0] == 4'd15);

  always_ff @(posedge gated_clk) begin
    if (chroma_write) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (3'(e) == chroma_write_ptr) begin
          for (int b = 0; b < 16; b++) begin
            if (b == int'(write_q[3:0])) begin
              chroma_entry[e][8*b +: 8] <= chroma_pixel;
            end
          end
          chroma_meta[e] <= {write_q[4], write_step, write_q[5], write_parity};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------
  logic luma_commits;
  logic choose_chroma;

  assign luma_pop = rec_valid & rec_ready & ~choose_chroma;
  assign chroma_pop = rec_valid & rec_ready & choose_chroma;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_write_ptr <= '0;
      luma_read_ptr <= '0;
      luma_count <= '0;
      chroma_write_ptr <= '0;
      chroma_read_ptr <= '0;
      chroma_count <= '0;
    end else begin
      if (commit_second) begin
        luma_write_ptr <= wrap(luma_write_ptr + 3'd2);
      end else if (commit_first && !write_roi) begin
        luma_write_ptr <= wrap(luma_write_ptr + 3'd1);
      end
      if (luma_pop) begin
        luma_read_ptr <= wrap(luma_read_ptr + 3'd1);
      end
      luma_count <= luma_count + {2'b00, commit_first | commit_second} - {2'b00, luma_pop};

      if (chroma_commit) begin
        chroma_write_ptr <= wrap(chroma_write_ptr + 3'd1);
      end
      if (chroma_pop) begin
        chroma_read_ptr <= wrap(chroma_read_ptr + 3'd1);
      end
      chroma_count <= chroma_count + {2'b00, chroma_commit} - {2'b00, chroma_pop};
    end
  end

  assign luma_commits = commit_first | commit_second;

  // --------------------------------------------------------------------------
  // Record port: luma and chroma alternate when both wait, and a record on
  // offer stays until it is taken.
  // --------------------------------------------------------------------------
  logic luma_waiting;
  logic chroma_waiting;
  logic held;
  logic held_chroma;
  logic prefer_chroma;

  assign luma_waiting = luma_count != 3'd0;
  assign chroma_waiting = chroma_count != 3'd0;
  assign rec_valid = luma_waiting | chroma_waiting;
  assign choose_chroma = held ? held_chroma : (chroma_waiting & (~luma_waiting | prefer_chroma));

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      held_chroma <= 1'b0;
      prefer_chroma <= 1'b0;
    end else begin
      held <= rec_valid & ~rec_ready;
      held_chroma <= choose_chroma;
      if (rec_valid && rec_ready) begin
        prefer_chroma <= ~choose_chroma;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  logic [5:0] head_meta;
  logic       head_parity;
  logic [6:0] sent [2];
  logic [6:0] tile_records;

  assign head_meta = choose_chroma ? chroma_meta[chroma_read_ptr] : luma_meta[luma_read_ptr];
  assign head_parity = head_meta[0];
  assign rec_data = choose_chroma ? {128'd0, chroma_entry[chroma_read_ptr]} : luma_entry[luma_read_ptr];
  assign rec_plane = choose_chroma ? (head_meta[5] ? 2'd2 : 2'd1) : 2'd0;
  assign rec_y = choose_chroma ? {1'b0, head_meta[4:1]} : head_meta[5:1];
  assign rec_band = head_parity ? desc_band[13:7] : desc_band[6:0];
  assign rec_col = head_parity ? desc_col[9:5] : desc_col[4:0];
  assign tile_records = (head_parity ? desc_short[1] : desc_short[0]) ? 7'd31 : 7'd63;
  assign rec_last = sent[head_parity] == tile_records;

  // Records taken of each tile in the FIFOs
  always_ff @(posedge clk) begin
    if (rst) begin
      sent[0] <= '0;
      sent[1] <= '0;
    end else if (rec_valid && rec_ready) begin
      sent[head_parity] <= rec_last ? 7'd0 : sent[head_parity] + 7'd1;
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
      assert (!(luma_commits && luma_count == 3'(DEPTH) && !luma_pop))
        else $error("lane: luma record FIFO overflow");
      assert (!(chroma_commit && chroma_count == 3'(DEPTH) && !chroma_pop))
        else $error("lane: chroma record FIFO overflow");
    end
  end
`endif

endmodule
