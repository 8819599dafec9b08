// ============================================================================
// lane_window.sv : window buffers, column streams and 5x5 window
// ============================================================================
module lane_window (
  input  logic         clk,
  input  logic [639:0] luma_rdata,
  input  logic [319:0] chroma_rdata,
  input  logic         luma_land,
  input  logic [1:0]   luma_land_word,
  input  logic [4:0]   luma_land_high,
  input  logic         luma_land_left,
  input  logic         luma_land_right,
  input  logic         chroma_land,
  input  logic [1:0]   chroma_land_word,
  input  logic         chroma_land_left,
  input  logic         chroma_land_right,
  input  logic         luma_advance,
  input  logic         luma_toggle,
  input  logic [14:0]  luma_rowsel,
  input  logic         chroma_advance,
  input  logic [14:0]  chroma_rowsel,
  input  logic         stream_roi,
  input  logic [6:0]   stream_q,
  input  logic         stream_toggle,
  input  logic         window_fresh,
  input  logic         window_load,
  input  logic         window_start,
  input  logic         window_toggle,
  output logic [39:0]  luma_column,
  output logic [39:0]  chroma_column,
  output logic [199:0] window
);

  // Buffers are kept by slot: luma slot s holds ring macro s or s+5, chroma
  // slot s holds macro s. Position p is pixel 16c-2+p (chroma 8c-2+p).
  logic [7:0]  luma_buffer   [5][20];
  logic [15:0] chroma_buffer [5][12];

  // --------------------------------------------------------------------------
  // Landing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (luma_land) begin
      for (int s = 0; s < 5; s++) begin
        logic [63:0] data;
        data = luma_land_high[s] ? luma_rdata[64*(s+5) +: 64] : luma_rdata[64*s +: 64];
        case (luma_land_word)
          2'd0: begin
            luma_buffer[s][0] <= luma_land_left ? data[7:0] : data[55:48];
            luma_buffer[s][1] <= luma_land_left ? data[7:0] : data[63:56];
          end
          2'd1: begin
            for (int k = 0; k < 8; k++) begin
              luma_buffer[s][2+k] <= data[8*k +: 8];
            end
          end
          2'd2: begin
            for (int k = 0; k < 8; k++) begin
              luma_buffer[s][10+k] <= data[8*k +: 8];
            end
          end
          default: begin
            luma_buffer[s][18] <= luma_land_right ? data[63:56] : data[7:0];
            luma_buffer[s][19] <= luma_land_right ? data[63:56] : data[15:8];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_land) begin
      for (int s = 0; s < 5; s++) begin
        logic [63:0] data;
        data = chroma_rdata[64*s +: 64];
        case (chroma_land_word)
          2'd0: begin
            chroma_buffer[s][0] <= chroma_land_left ? data[15:0] : data[47:32];
            chroma_buffer[s][1] <= chroma_land_left ? data[15:0] : data[63:48];
          end
          2'd1: begin
            for (int k = 0; k < 4; k++) begin
              chroma_buffer[s][2+k] <= data[16*k +: 16];
            end
          end
          2'd2: begin
            for (int k = 0; k < 4; k++) begin
              chroma_buffer[s][6+k] <= data[16*k +: 16];
            end
          end
          default: begin
            chroma_buffer[s][10] <= chroma_land_right ? data[63:48] : data[15:0];
            chroma_buffer[s][11] <= chroma_land_right ? data[63:48] : data[31:16];
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot of each window row, per luma row and per chroma step
  // --------------------------------------------------------------------------
  logic [14:0] luma_order [2];
  logic [14:0] chroma_order;

  always_ff @(posedge clk) begin
    if (luma_advance) begin
      luma_order[~luma_toggle] <= luma_rowsel;
    end
    if (chroma_advance) begin
      chroma_order <= chroma_rowsel;
    end
  end

  // --------------------------------------------------------------------------
  // Luma column stream: every column of a plain row, or columns x+1..x+3 of
  // an ROI pixel for its gradient and column x+4 for its window
  // --------------------------------------------------------------------------
  logic [4:0]  luma_position;
  logic [7:0]  luma_slot [5];
  logic [14:0] luma_stream_order;
  logic [39:0] luma_stream;

  assign luma_position = stream_roi ? (5'(stream_q[5:2]) + 5'(stream_q[1:0]) + 5'd1) : stream_q[4:0];
  assign luma_stream_order = luma_order[stream_toggle];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      luma_slot[s] = luma_buffer[s][(luma_position < 5'd20) ? luma_position : 5'd0];
    end
    for (int i = 0; i < 5; i++) begin
      luma_stream[8*i +: 8] = luma_slot[luma_stream_order[3*i +: 3]];
    end
  end

  always_ff @(posedge clk) begin
    luma_column <= luma_stream;
  end

  // --------------------------------------------------------------------------
  // Chroma column stream
  // --------------------------------------------------------------------------
  logic [3:0]  chroma_position;
  logic [7:0]  chroma_slot [5];
  logic [39:0] chroma_stream;

  assign chroma_position = stream_q[3:0];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      logic [15:0] pair;
      pair = chroma_buffer[s][(chroma_position < 4'd12) ? chroma_position : 4'd0];
      chroma_slot[s] = stream_q[4] ? pair[15:8] : pair[7:0];
    end
    for (int i = 0; i < 5; i++) begin
      chroma_stream[8*i +: 8] = chroma_slot[chroma_order[3*i +: 3]];
    end
  end

  always_ff @(posedge clk) begin
    chroma_column <= chroma_stream;
  end

  // --------------------------------------------------------------------------
  // 5x5 window of an ROI pixel: loaded from positions 0..4 at the start of a
  // row, then shifted by one streamed column for each pixel
  // --------------------------------------------------------------------------
  logic [39:0]  fresh;
  logic [14:0]  window_order;
  logic [199:0] window_first;
  logic [199:0] window_shifted;

  assign window_order = luma_order[window_toggle];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 5; k++) begin
        window_first[8*(5*i+k) +: 8] = luma_buffer[window_order[3*i +: 3]][k];
      end
      window_shifted[40*i +: 40] = {fresh[8*i +: 8], window[40*i+8 +: 32]};
    end
  end

  always_ff @(posedge clk) begin
    if (window_fresh) begin
      fresh <= luma_column;
    end
    if (window_load) begin
      window <= window_start ? window_first : window_shifted;
    end
  end

endmodule
