// ============================================================================
// seam_beats.sv : seam blend pipeline and output beat queue
// ============================================================================
module seam_beats (
  input  logic          clk,
  input  logic          rst,

  // Op from the issue stage
  input  logic          op_valid,
  input  logic          op_beat,
  input  logic          op_last,
  input  logic [1:0]    op_kind,
  input  logic [2:0]    op_weight,
  input  logic          op_low_sel,
  input  logic          op_high_sel,
  input  logic          op_load_seam,
  input  logic [1:0]    op_seam_macro,
  input  logic          op_load_corner,
  input  logic [1:0]    op_corner_macro,
  input  logic          op_luma,
  input  logic          op_cr,
  input  logic          op_own_a,
  input  logic [1:0]    op_row,
  input  logic [2:0]    op_corner_weight,
  input  logic          op_upper_sel,
  input  logic [1:0]    op_shift,
  input  logic [1:0]    op_late_macro,
  input  logic [7:0]    op_late_addr,
  input  logic [1:0]    op_plane,
  input  logic [6:0]    op_band,
  input  logic [4:0]    op_col,
  input  logic [4:0]    op_x,
  input  logic [4:0]    op_y,
  input  logic [4:0]    op_count,
  input  logic          op_retire,
  input  logic [6:0]    op_retire_band,
  input  logic [4:0]    op_retire_col,
  input  logic [127:0]  op_payload,

  // Strip read data, valid in the second cycle after the op
  input  logic [191:0]  strip_rdata,

  input  logic [2:0]    sp_stream,
  input  logic [3:0]    sp_frame,
  input  logic [1:0]    sp_stripe,

  output logic          credit,
  output logic          late_valid,
  output logic [1:0]    late_macro,
  output logic [7:0]    late_addr,
  output logic [63:0]   late_data,
  output logic          retire_valid,
  output logic [6:0]    retire_band,
  output logic [4:0]    retire_col,
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [127:0]  beat_data,
  output logic [15:0]   beat_keep,
  output logic [32:0]   beat_user,
  output logic          beat_last
);

  localparam logic [1:0] KIND_ROW    = 2'd0;
  localparam logic [1:0] KIND_CORNER = 2'd2;
  localparam logic [1:0] KIND_CSTORE = 2'd3;

  // Issue to queue is seven cycles and an entry freed by a pop is lent to the
  // issue stage in the same cycle, so eight entries keep one beat a cycle
  // flowing.
  localparam int DEPTH = 8;

  // Beat fields carried to the queue: beat, last, plane, band, col, x, y,
  // count, retire, retire band, retire col
  localparam int TAG_BITS = 44;

  // First half of a two-cycle blend (w * a + (8 - w) * b + 4) >> 3
  function automatic logic [10:0] weigh(input logic [7:0] value, input logic [3:0] weight);
    case (weight)
      4'd1:    weigh = {3'd0, value};
      4'd2:    weigh = {2'd0, value, 1'b0};
      4'd3:    weigh = {2'd0, value, 1'b0} + {3'd0, value};
      4'd5:    weigh = {1'd0, value, 2'd0} + {3'd0, value};
      4'd6:    weigh = {1'd0, value, 2'd0} + {2'd0, value, 1'b0};
      4'd7:    weigh = {value, 3'd0} - {3'd0, value};
      4'd8:    weigh = {value, 3'd0};
      default: weigh = 11'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Op stages
  // --------------------------------------------------------------------------
  logic [7:1]           stage_valid;
  logic [TAG_BITS-1:0]  tag        [1:7];
  logic [1:0]           kind       [1:7];
  logic                 luma       [1:7];
  logic [127:0]         payload    [1:3];
  logic [2:0]           weight     [1:3];
  logic                 low_sel    [1:3];
  logic                 high_sel   [1:3];
  logic                 load_seam  [1:3];
  logic [1:0]           seam_macro [1:3];
  logic                 load_corner   [1:3];
  logic [1:0]           corner_macro  [1:3];
  logic                 cr         [1:4];
  logic                 own_a      [1:4];
  logic [1:0]           row        [1:4];
  logic                 upper_sel  [1:4];
  logic [1:0]           shift      [1:4];
  logic [2:0]           corner_weight [1:6];
  logic [1:0]           late_m     [1:6];
  logic [7:0]           late_a     [1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1]           <= {op_beat, op_last, op_plane, op_band, op_col, op_x, op_y, op_count,
                         op_retire, op_retire_band, op_retire_col};
    kind[1]          <= op_kind;
    luma[1]          <= op_luma;
    payload[1]       <= op_payload;
    weight[1]        <= op_weight;
    low_sel[1]       <= op_low_sel;
    high_sel[1]      <= op_high_sel;
    load_seam[1]     <= op_load_seam;
    seam_macro[1]    <= op_seam_macro;
    load_corner[1]   <= op_load_corner;
    corner_macro[1]  <= op_corner_macro;
    cr[1]            <= op_cr;
    own_a[1]         <= op_own_a;
    row[1]           <= op_row;
    upper_sel[1]     <= op_upper_sel;
    shift[1]         <= op_shift;
    corner_weight[1] <= op_corner_weight;
    late_m[1]        <= op_late_macro;
    late_a[1]        <= op_late_addr;
    for (int s = 2; s <= 7; s++) begin
      tag[s]  <= tag[s-1];
      kind[s] <= kind[s-1];
      luma[s] <= luma[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      payload[s]      <= payload[s-1];
      weight[s]       <= weight[s-1];
      low_sel[s]      <= low_sel[s-1];
      high_sel[s]     <= high_sel[s-1];
      load_seam[s]    <= load_seam[s-1];
      seam_macro[s]   <= seam_macro[s-1];
      load_corner[s]  <= load_corner[s-1];
      corner_macro[s] <= corner_macro[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      cr[s]        <= cr[s-1];
      own_a[s]     <= own_a[s-1];
      row[s]       <= row[s-1];
      upper_sel[s] <= upper_sel[s-1];
      shift[s]     <= shift[s-1];
    end
    for (int s = 2; s <= 6; s++) begin
      corner_weight[s] <= corner_weight[s-1];
      late_m[s]        <= late_m[s-1];
      late_a[s]        <= late_a[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: registered strip words, held seam words, row blend first half
  // --------------------------------------------------------------------------
  logic [63:0]   read_word [3];
  logic [63:0]   hold_seam;
  logic [63:0]   hold_own;
  logic [63:0]   hold_corner;
  logic [127:0]  upper_row;
  logic [10:0]   row_a [16];
  logic [10:0]   row_b [16];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      read_word[m] <= strip_rdata[64*m +: 64];
    end
  end

  function automatic logic [63:0] pick_word(input logic [1:0] macro);
    case (macro)
      2'd1:    pick_word = read_word[1];
      2'd2:    pick_word = read_word[2];
      default: pick_word = read_word[0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[3] && load_seam[3]) begin
      hold_seam <= pick_word(seam_macro[3]);
      hold_own  <= payload[3][63:0];
    end
    if (stage_valid[3] && load_corner[3]) begin
      hold_corner <= pick_word(corner_macro[3]);
    end
  end

  // Row of the band above next to the record row; a plain row is weighed 0:8
  assign upper_row = {(high_sel[3] ? read_word[1] : read_word[2]),
                      (low_sel[3] ? read_word[1] : read_word[0])};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      row_a[i] <= weigh(upper_row[8*i +: 8], {1'b0, weight[3]});
      row_b[i] <= weigh(payload[3][8*i +: 8], 4'd8 - {1'b0, weight[3]}) + 11'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: row blend sum, seam blend first half
  // --------------------------------------------------------------------------
  logic [127:0]  row_sum;
  logic [127:0]  row_data;
  logic [127:0]  row_data_5;
  logic [63:0]   side_a;
  logic [63:0]   side_b;
  logic [7:0]    lane_a [8];
  logic [7:0]    lane_b [8];
  logic [3:0]    lane_w [8];
  logic [10:0]   seam_a [8];
  logic [10:0]   seam_b [8];
  logic [31:0]   corner_upper_5;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_sum[8*i +: 8] = 8'((row_a[i] + row_b[i]) >> 3);
    end
    case (shift[4])
      2'd1:    row_data = {8'd0, row_sum[127:8]};
      2'd2:    row_data = {16'd0, row_sum[127:16]};
      default: row_data = row_sum;
    endcase
  end

  assign side_a = own_a[4] ? hold_own : hold_seam;
  assign side_b = own_a[4] ? hold_seam : hold_own;

  // Lanes 0-3 blend group row 2 (luma) or row 3 of both chroma planes, which
  // a corner store keeps; lanes 4-7 blend the op's own row.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_a[i] = '0;
      lane_b[i] = '0;
      lane_w[i] = 4'd0;
    end
    if (luma[4]) begin
      for (int i = 0; i < 2; i++) begin
        lane_a[4*i]     = side_a[(i == 0 ? 32 : 16*row[4])     +: 8];
        lane_a[4*i + 1] = side_a[(i == 0 ? 40 : 16*row[4] + 8) +: 8];
        lane_a[4*i + 2] = side_a[(i == 0 ? 40 : 16*row[4] + 8) +: 8];
        lane_a[4*i + 3] = side_a[(i == 0 ? 40 : 16*row[4] + 8) +: 8];
        lane_b[4*i]     = side_b[(i == 0 ? 32 : 16*row[4])     +: 8];
        lane_b[4*i + 1] = side_b[(i == 0 ? 32 : 16*row[4])     +: 8];
        lane_b[4*i + 2] = side_b[(i == 0 ? 32 : 16*row[4])     +: 8];
        lane_b[4*i + 3] = side_b[(i == 0 ? 40 : 16*row[4] + 8) +: 8];
        lane_w[4*i]     = 4'd7;
        lane_w[4*i + 1] = 4'd5;
        lane_w[4*i + 2] = 4'd3;
        lane_w[4*i + 3] = 4'd1;
      end
    end else begin
      lane_a[0] = side_a[55:48];
      lane_b[0] = side_b[55:48];
      lane_a[1] = side_a[55:48];
      lane_b[1] = side_b[55:48];
      lane_a[2] = side_a[63:56];
      lane_b[2] = side_b[63:56];
      lane_a[3] = side_a[63:56];
      lane_b[3] = side_b[63:56];
      lane_a[4] = side_a[8*{row[4], cr[4]} +: 8];
      lane_b[4] = side_b[8*{row[4], cr[4]} +: 8];
      lane_a[5] = side_a[8*{row[4], cr[4]} +: 8];
      lane_b[5] = side_b[8*{row[4], cr[4]} +: 8];
      lane_w[0] = 4'd6;
      lane_w[1] = 4'd2;
      lane_w[2] = 4'd6;
      lane_w[3] = 4'd2;
      lane_w[4] = 4'd6;
      lane_w[5] = 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    row_data_5 <= row_data;
    for (int i = 0; i < 8; i++) begin
      seam_a[i] <= weigh(lane_a[i], lane_w[i]);
      seam_b[i] <= weigh(lane_b[i], 4'd8 - lane_w[i]) + 11'd4;
    end
    if (luma[4]) begin
      corner_upper_5 <= upper_sel[4] ? hold_corner[63:32] : hold_corner[31:0];
    end else begin
      corner_upper_5 <= {16'd0, (upper_sel[4] ? hold_corner[31:16] : hold_corner[15:0])};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: seam blend sum
  // --------------------------------------------------------------------------
  logic [63:0]   seam_sum;
  logic [127:0]  data_6;
  logic [63:0]   seam_6;
  logic [31:0]   corner_upper_6;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      seam_sum[8*i +: 8] = 8'((seam_a[i] + seam_b[i]) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (kind[5] == KIND_ROW) begin
      data_6 <= row_data_5;
    end else if (luma[5]) begin
      data_6 <= {96'd0, seam_sum[63:32]};
    end else begin
      data_6 <= {112'd0, seam_sum[47:32]};
    end
    seam_6         <= seam_sum;
    corner_upper_6 <= corner_upper_5;
  end

  // Corner store: rows 30, 31 (luma) or row 15 of both chroma planes, blended
  // across the vertical seam, are written back into the corner slot
  assign late_valid = stage_valid[6] && (kind[6] == KIND_CSTORE);
  assign late_macro = late_m[6];
  assign late_addr  = late_a[6];
  assign late_data  = seam_6;

  // --------------------------------------------------------------------------
  // Stages 6 and 7: corner blend across the horizontal seam
  // --------------------------------------------------------------------------
  logic [10:0]   corner_a [4];
  logic [10:0]   corner_b [4];
  logic [127:0]  data_7;
  logic [31:0]   corner_sum;
  logic [127:0]  beat_in;

  always_ff @(posedge clk) begin
    data_7 <= data_6;
    for (int i = 0; i < 4; i++) begin
      corner_a[i] <= weigh(corner_upper_6[8*i +: 8], {1'b0, corner_weight[6]});
      corner_b[i] <= weigh(seam_6[8*(4+i) +: 8], 4'd8 - {1'b0, corner_weight[6]}) + 11'd4;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      corner_sum[8*i +: 8] = 8'((corner_a[i] + corner_b[i]) >> 3);
    end
    if (kind[7] != KIND_CORNER) begin
      beat_in = data_7;
    end else if (luma[7]) begin
      beat_in = {96'd0, corner_sum};
    end else begin
      beat_in = {112'd0, corner_sum[15:0]};
    end
  end

  // Retire after every write of the tile has reached the strips
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= stage_valid[7] && tag[7][12];
    end
  end

  always_ff @(posedge clk) begin
    retire_band <= tag[7][11:5];
    retire_col  <= tag[7][4:0];
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  logic [127:0]  queue_data  [DEPTH];
  logic [29:0]   queue_field [DEPTH];
  logic [2:0]    queue_wr;
  logic [2:0]    queue_rd;
  logic [3:0]    queue_count;
  logic [3:0]    credit_count;
  logic          push;
  logic          pop;
  logic [29:0]   head;
  logic [6:0]    col_base;

  assign push = stage_valid[7] && tag[7][43];
  assign pop  = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_wr]  <= beat_in;
      queue_field[queue_wr] <= tag[7][42:13];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr     <= 3'd0;
      queue_rd     <= 3'd0;
      queue_count  <= 4'd0;
      credit_count <= 4'(DEPTH);
    end else begin
      if (push) begin
        queue_wr <= queue_wr + 3'd1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 3'd1;
      end
      queue_count  <= queue_count + {3'd0, push} - {3'd0, pop};
      credit_count <= credit_count - {3'd0, op_valid && op_beat} + {3'd0, pop};
    end
  end

  assign credit = (credit_count != 4'd0) || pop;

  // Head fields: last, plane, band, col, x, y, count
  assign head       = queue_field[queue_rd];
  assign col_base   = {sp_stripe, 5'd0} - {4'd0, sp_stripe, 1'b0};
  assign beat_valid = (queue_count != 4'd0);
  assign beat_data  = queue_data[queue_rd];
  assign beat_last  = head[29];
  assign beat_user  = {head[9:5], head[14:10], head[26:20], col_base + {2'd0, head[19:15]},
                       head[28:27], sp_frame, sp_stream};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_keep[i] = (5'(i) < head[4:0]);
    end
  end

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
      assert (!(push && (queue_count == 4'(DEPTH)) && !pop))
        else $error("beat queue overflow");
      assert (!(op_valid && op_beat && (credit_count == 4'd0) && !pop))
        else $error("beat issued without credit");
    end
  end
`endif

endmodule
