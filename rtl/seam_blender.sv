// ============================================================================
// seam_blender.sv : tile seam cross-fade over three strip memories
// ============================================================================
module seam_blender
  import sru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stripe_start,
  input  logic [10:0]           sp_rows,
  input  logic [2:0]            sp_stream,
  input  logic [3:0]            sp_frame,
  input  logic [1:0]            sp_stripe,
  input  logic [LANES-1:0]      rec_valid,
  output logic [LANES-1:0]      rec_ready,
  input  logic [LANES*256-1:0]  rec_data,
  input  logic [LANES*2-1:0]    rec_plane,
  input  logic [LANES*5-1:0]    rec_y,
  input  logic [LANES*7-1:0]    rec_band,
  input  logic [LANES*5-1:0]    rec_col,
  input  logic [LANES-1:0]      rec_last,
  output logic                  retire_valid,
  output logic [6:0]            retire_band,
  output logic [4:0]            retire_col,
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [127:0]          beat_data,
  output logic [15:0]           beat_keep,
  output logic [32:0]           beat_user,
  output logic                  beat_last
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Body programs
  localparam logic [1:0] BODY_PLAIN = 2'd0;
  localparam logic [1:0] BODY_TOP0  = 2'd1;
  localparam logic [1:0] BODY_TOP1  = 2'd2;
  localparam logic [1:0] BODY_STORE = 2'd3;

  // Issue phases
  localparam logic [1:0] PHASE_BODY  = 2'd0;
  localparam logic [1:0] PHASE_LEFT  = 2'd1;
  localparam logic [1:0] PHASE_RIGHT = 2'd2;
  localparam logic [1:0] PHASE_WRITE = 2'd3;

  // Op kinds
  localparam logic [1:0] KIND_ROW    = 2'd0;
  localparam logic [1:0] KIND_SEAM   = 2'd1;
  localparam logic [1:0] KIND_CORNER = 2'd2;
  localparam logic [1:0] KIND_CSTORE = 2'd3;

  // Corner slot of a seam column: {macro, address}. Luma corners share no
  // macro with group 0 of the luma seam words, chroma corners none with the
  // chroma seam words, so a corner event reads both in one cycle.
  function automatic logic [9:0] corner_location(input logic luma, input logic [4:0] seam);
    if (seam < 5'd10) begin
      corner_location = {2'd0, (luma ? 8'd236 : 8'd246) + {3'd0, seam}};
    end else begin
      corner_location = {(luma ? 2'd2 : 2'd1), 8'd226 + {3'd0, seam}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stripe geometry
  // --------------------------------------------------------------------------
  logic [6:0]   last_band;
  logic [6:0]   band_count;
  logic [10:0]  tile_total;

  always_ff @(posedge clk) begin
    last_band  <= 7'((sp_rows - 11'd1) >> 4);
    band_count <= last_band + 7'd1;
    tile_total <= 11'({band_count, 5'd0} - {4'd0, band_count, 1'b0});
  end

  // --------------------------------------------------------------------------
  // Record intake, round robin over the lanes
  // --------------------------------------------------------------------------
  logic [LANE_BITS-1:0]  next_lane;
  logic [LANES-1:0]      grant;
  logic                  grant_any;
  logic [LANE_BITS-1:0]  grant_lane;
  logic                  queue_room;
  logic                  take;

  always_comb begin
    grant      = '0;
    grant_any  = 1'b0;
    grant_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      int lane;
      lane = int'(next_lane) + i;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (!grant_any && rec_valid[lane]) begin
        grant[lane] = 1'b1;
        grant_lane  = LANE_BITS'(lane);
        grant_any   = 1'b1;
      end
    end
  end

  assign rec_ready = queue_room ? grant : '0;
  assign take      = queue_room && grant_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_lane <= '0;
    end else if (take) begin
      next_lane <= (int'(grant_lane) == LANES - 1) ? '0 : grant_lane + 1'b1;
    end
  end

  // Two-entry queue, so that rec_ready comes from a register
  logic [255:0]          queue_data  [2];
  logic [1:0]            queue_plane [2];
  logic [4:0]            queue_y     [2];
  logic [6:0]            queue_band  [2];
  logic [4:0]            queue_col   [2];
  logic                  queue_last  [2];
  logic [LANE_BITS-1:0]  queue_lane  [2];
  logic                  queue_wr;
  logic                  queue_rd;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic                  cur_load;

  always_ff @(posedge clk) begin
    if (take) begin
      queue_data[queue_wr]  <= rec_data[grant_lane*256 +: 256];
      queue_plane[queue_wr] <= rec_plane[grant_lane*2 +: 2];
      queue_y[queue_wr]     <= rec_y[grant_lane*5 +: 5];
      queue_band[queue_wr]  <= rec_band[grant_lane*7 +: 7];
      queue_col[queue_wr]   <= rec_col[grant_lane*5 +: 5];
      queue_last[queue_wr]  <= rec_last[grant_lane];
      queue_lane[queue_wr]  <= grant_lane;
    end
  end

  assign queue_count_next = queue_count + {1'b0, take} - {1'b0, cur_load};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr    <= 1'b0;
      queue_rd    <= 1'b0;
      queue_count <= 2'd0;
      queue_room  <= 1'b0;
    end else begin
      if (take) begin
        queue_wr <= !queue_wr;
      end
      if (cur_load) begin
        queue_rd <= !queue_rd;
      end
      queue_count <= queue_count_next;
      queue_room  <= (queue_count_next != 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Decode of the queue head
  // --------------------------------------------------------------------------
  logic                  head_valid;
  logic [255:0]          head_data;
  logic [4:0]            head_y;
  logic [6:0]            head_band;
  logic [4:0]            head_col;
  logic [LANE_BITS-1:0]  head_lane;
  logic                  head_luma;
  logic                  head_cr;
  logic [2:0]            head_group;
  logic [1:0]            head_row;
  logic                  head_first_band;
  logic                  head_last_band;
  logic                  head_group_end;
  logic                  head_top;
  logic                  head_store;
  logic [1:0]            head_body;
  logic [2:0]            head_body_end;
  logic                  head_bottom;
  logic                  head_corner;
  logic [3:0]            group_index;
  logic [4:0]            slot_left;
  logic [4:0]            slot_right;
  logic                  held_left;
  logic                  held_right;
  logic                  event_left;
  logic                  event_right;
  logic [63:0]           own_left;
  logic [63:0]           own_right;
  logic [1:0]            head_vmacro;
  logic [1:0]            head_vslot;
  logic [9:0]            corner_left;
  logic [9:0]            corner_right;

  // Seam words held in the strips, one bit per slot and row group
  logic [11:0]           seam_held [29];

  // Edge columns gathered per lane until a row group is complete
  logic [63:0]           edge_luma_left    [LANES];
  logic [63:0]           edge_luma_right   [LANES];
  logic [63:0]           edge_chroma_left  [LANES];
  logic [63:0]           edge_chroma_right [LANES];
  logic [2:0]            chroma_count      [LANES];

  assign head_valid = (queue_count != 2'd0);
  assign head_data  = queue_data[queue_rd];
  assign head_y     = queue_y[queue_rd];
  assign head_band  = queue_band[queue_rd];
  assign head_col   = queue_col[queue_rd];
  assign head_lane  = queue_lane[queue_rd];
  assign head_luma  = (queue_plane[queue_rd] == PLANE_Y);
  assign head_cr    = (queue_plane[queue_rd] == PLANE_CR);

  assign head_group      = head_luma ? head_y[4:2] : {1'b0, head_y[3:2]};
  assign head_row        = head_y[1:0];
  assign head_first_band = (head_band == 7'd0);
  assign head_last_band  = (head_band == last_band);
  assign head_group_end  = head_luma ? (head_row == 2'd3) : (chroma_count[head_lane] == 3'd7);
  assign head_top        = !head_first_band && (head_y == 5'd0);
  assign head_store      = !head_last_band && (head_luma ? (head_y[4:1] == 4'hF) : (head_y == 5'd15));
  assign head_bottom     = !head_last_band && (head_luma ? (head_group == 3'd7) : (head_group == 3'd3));
  assign head_corner     = !head_first_band && (head_group == 3'd0);

  always_comb begin
    if (head_store) begin
      head_body = BODY_STORE;
    end else if (head_top) begin
      head_body = BODY_TOP0;
    end else if (head_luma && !head_first_band && (head_y == 5'd1)) begin
      head_body = BODY_TOP1;
    end else begin
      head_body = BODY_PLAIN;
    end
  end

  // Last body step: two half rows of luma, one chroma row, six for the
  // luma row that also finishes rows 30 and 31 of the band above
  always_comb begin
    if (head_luma) begin
      head_body_end = (head_body == BODY_TOP0) ? 3'd5 : 3'd1;
    end else begin
      head_body_end = (head_body == BODY_TOP0) ? 3'd1 : 3'd0;
    end
  end

  // Seam slots on either side of the tile
  assign group_index = head_luma ? {1'b0, head_group} : {2'b10, head_group[1:0]};
  assign slot_left   = (head_col == 5'd0) ? 5'd0 : head_col - 5'd1;
  assign slot_right  = (head_col == 5'd29) ? 5'd0 : head_col;
  assign held_left   = seam_held[slot_left][group_index];
  assign held_right  = seam_held[slot_right][group_index];
  assign event_left  = head_group_end && (head_col != 5'd0);
  assign event_right = head_group_end && (head_col != 5'd29);

  // Seam word of a group: luma groups alternate between macros 1 and 0, chroma
  // groups sit in macro 2, so that the words stored with rows 31 and 15 avoid
  // the strip words written in the same cycles
  assign head_vmacro  = head_luma ? (head_group[0] ? 2'd0 : 2'd1) : 2'd2;
  assign head_vslot   = head_luma ? head_group[2:1] : head_group[1:0];
  assign corner_left  = corner_location(head_luma, slot_left);
  assign corner_right = corner_location(head_luma, slot_right);

  // Own side of each seam with this record's row merged in
  always_comb begin
    if (head_luma) begin
      own_left                   = edge_luma_left[head_lane];
      own_right                  = edge_luma_right[head_lane];
      for (int row = 0; row < 4; row++) begin
        if (head_row == 2'(row)) begin
          own_left[16*row +: 16]  = head_data[15:0];
          own_right[16*row +: 16] = head_data[255:240];
        end
      end
    end else begin
      own_left                           = edge_chroma_left[head_lane];
      own_right                          = edge_chroma_right[head_lane];
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if ({head_row, head_cr} == 3'(byte_index)) begin
          own_left[8*byte_index +: 8]  = head_data[7:0];
          own_right[8*byte_index +: 8] = head_data[127:120];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      if (head_luma) begin
        edge_luma_left[head_lane]  <= own_left;
        edge_luma_right[head_lane] <= own_right;
      end else begin
        edge_chroma_left[head_lane]  <= own_left;
        edge_chroma_right[head_lane] <= own_right;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        chroma_count[l] <= 3'd0;
      end
    end else if (cur_load && !head_luma) begin
      chroma_count[head_lane] <= chroma_count[head_lane] + 3'd1;
    end
  end

  // The first side of a seam group stores its word, the second blends
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 29; s++) begin
        seam_held[s] <= '0;
      end
    end else if (cur_load) begin
      if (event_left) begin
        seam_held[slot_left][group_index] <= !held_left;
      end
      if (event_right) begin
        seam_held[slot_right][group_index] <= !held_right;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Current record
  // --------------------------------------------------------------------------
  logic          cur_valid;
  logic [1:0]    cur_phase;
  logic [2:0]    cur_step;
  logic [2:0]    cur_index;
  logic          cur_second;
  logic          cur_pend_left;
  logic          cur_pend_right;

  logic [255:0]  cur_data;
  logic          cur_luma;
  logic          cur_cr;
  logic [6:0]    cur_band;
  logic [4:0]    cur_col;
  logic [4:0]    cur_y;
  logic          cur_last;
  logic [1:0]    cur_body;
  logic [2:0]    cur_body_end;
  logic          cur_blend_left;
  logic          cur_blend_right;
  logic          cur_bottom;
  logic          cur_corner;
  logic [2:0]    cur_group;
  logic [63:0]   cur_own_left;
  logic [63:0]   cur_own_right;
  logic [1:0]    cur_vmacro;
  logic [7:0]    cur_vaddr_left;
  logic [7:0]    cur_vaddr_right;
  logic [9:0]    cur_corner_left;
  logic [9:0]    cur_corner_right;

  logic          issue;
  logic          done;
  logic [1:0]    next_phase;
  logic [2:0]    next_step;
  logic [2:0]    next_index;
  logic          next_second;
  logic          pend_left_after;
  logic          pend_right_after;

  assign cur_load = head_valid && (!cur_valid || (issue && done));

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_data         <= head_data;
      cur_luma         <= head_luma;
      cur_cr           <= head_cr;
      cur_band         <= head_band;
      cur_col          <= head_col;
      cur_y            <= head_y;
      cur_last         <= queue_last[queue_rd];
      cur_body         <= head_body;
      cur_body_end     <= head_body_end;
      cur_blend_left   <= event_left && held_left;
      cur_blend_right  <= event_right && held_right;
      cur_bottom       <= head_bottom;
      cur_corner       <= head_corner;
      cur_group        <= head_group;
      cur_own_left     <= own_left;
      cur_own_right    <= own_right;
      cur_vmacro       <= head_vmacro;
      cur_vaddr_left   <= 8'd120 + {1'b0, slot_left, head_vslot};
      cur_vaddr_right  <= 8'd120 + {1'b0, slot_right, head_vslot};
      cur_corner_left  <= corner_left;
      cur_corner_right <= corner_right;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid      <= 1'b0;
      cur_phase      <= PHASE_BODY;
      cur_step       <= 3'd0;
      cur_index      <= 3'd0;
      cur_second     <= 1'b0;
      cur_pend_left  <= 1'b0;
      cur_pend_right <= 1'b0;
    end else if (cur_load) begin
      cur_valid      <= 1'b1;
      cur_phase      <= PHASE_BODY;
      cur_step       <= 3'd0;
      cur_index      <= 3'd0;
      cur_second     <= 1'b0;
      cur_pend_left  <= event_left && !held_left;
      cur_pend_right <= event_right && !held_right;
    end else if (issue) begin
      if (done) begin
        cur_valid <= 1'b0;
      end
      cur_phase      <= next_phase;
      cur_step       <= next_step;
      cur_index      <= next_index;
      cur_second     <= next_second;
      cur_pend_left  <= pend_left_after;
      cur_pend_right <= pend_right_after;
    end
  end

  // --------------------------------------------------------------------------
  // Op of this cycle
  // --------------------------------------------------------------------------
  logic          side_right;
  logic [4:0]    seam_col;
  logic [2:0]    index_first;
  logic [2:0]    index_end;
  logic          index_cstore;
  logic          event_first;
  logic          event_last;
  logic          upper_row;
  logic [1:0]    group_row;
  logic          half;
  logic          left_margin;
  logic          right_margin;
  logic [63:0]   side_own;
  logic [7:0]    side_vaddr;
  logic [9:0]    side_corner;

  assign side_right   = (cur_phase == PHASE_RIGHT);
  assign seam_col     = side_right ? cur_col : cur_col - 5'd1;
  assign index_first  = cur_corner ? (cur_luma ? 3'd0 : 3'd1) : 3'd2;
  assign index_end    = cur_bottom ? (cur_luma ? 3'd3 : 3'd4) : 3'd5;
  assign index_cstore = (cur_index == 3'd6);
  assign event_first  = (cur_index == index_first) && !cur_second;
  assign event_last   = cur_bottom ? index_cstore : ((cur_index == index_end) && (cur_luma || cur_second));
  assign upper_row    = (cur_index < 3'd2);
  assign group_row    = index_cstore ? 2'd3 : (upper_row ? 2'd0 : 2'(cur_index - 3'd2));
  assign half         = cur_step[0];
  assign left_margin  = (cur_col != 5'd0);
  assign right_margin = (cur_col != 5'd29);
  assign side_own     = side_right ? cur_own_right : cur_own_left;
  assign side_vaddr   = side_right ? cur_vaddr_right : cur_vaddr_left;
  assign side_corner  = side_right ? cur_corner_right : cur_corner_left;

  logic          credit;
  logic          eos_pending;
  logic          eos_issue;

  logic          op_valid;
  logic          op_beat;
  logic          op_last;
  logic [1:0]    op_kind;
  logic [2:0]    op_weight;
  logic          op_load_seam;
  logic          op_load_corner;
  logic          op_own_a;
  logic [1:0]    op_row;
  logic [2:0]    op_corner_weight;
  logic          op_upper_sel;
  logic [1:0]    op_shift;
  logic [1:0]    op_plane;
  logic [6:0]    op_band;
  logic [4:0]    op_col;
  logic [4:0]    op_x;
  logic [4:0]    op_y;
  logic [4:0]    op_count;
  logic          op_retire;
  logic [127:0]  op_payload;

  // Strip requests of the op: a word pair of a horizontal slot (low word in
  // macro 0 or 1, high word in macro 2 or 1), a seam word and a corner word
  logic          pair_req;
  logic          pair_write;
  logic          pair_row31;
  logic [1:0]    pair_low_macro;
  logic [1:0]    pair_high_macro;
  logic [7:0]    pair_low_addr;
  logic [7:0]    pair_high_addr;
  logic [63:0]   pair_low_data;
  logic [63:0]   pair_high_data;
  logic          seam_req;
  logic          corner_req;
  logic          phase_end;

  always_comb begin
    op_beat          = 1'b0;
    op_last          = 1'b0;
    op_kind          = KIND_ROW;
    op_weight        = 3'd0;
    op_load_seam     = 1'b0;
    op_load_corner   = 1'b0;
    op_own_a         = side_right;
    op_row           = group_row;
    op_corner_weight = 3'd0;
    op_upper_sel     = 1'b0;
    op_shift         = 2'd0;
    op_plane         = cur_luma ? PLANE_Y : (cur_cr ? PLANE_CR : PLANE_CB);
    op_band          = cur_band;
    op_col           = cur_col;
    op_x             = 5'd0;
    op_y             = cur_y;
    op_count         = 5'd0;
    op_payload       = cur_luma ? cur_data[128*half +: 128] : cur_data[127:0];
    pair_req         = 1'b0;
    pair_write       = 1'b0;
    pair_row31       = 1'b0;
    seam_req         = 1'b0;
    corner_req       = 1'b0;
    phase_end        = 1'b0;

    if (!cur_valid) begin
      // End of stripe
      op_beat    = 1'b1;
      op_last    = 1'b1;
      op_plane   = PLANE_Y;
      op_band    = band_count;
      op_col     = 5'd0;
      op_y       = 5'd0;
      op_payload = '0;
    end else if (cur_phase == PHASE_BODY) begin
      phase_end = (cur_step == cur_body_end);
      if (cur_luma) begin
        op_x     = half ? 5'd16 : (left_margin ? 5'd2 : 5'd0);
        op_count = half ? (right_margin ? 5'd14 : 5'd16) : (left_margin ? 5'd14 : 5'd16);
        op_shift = (!half && left_margin) ? 2'd2 : 2'd0;
      end else begin
        op_x     = left_margin ? 5'd1 : 5'd0;
        op_count = 5'd16 - {4'd0, left_margin} - {4'd0, right_margin};
        op_shift = left_margin ? 2'd1 : 2'd0;
      end
      case (cur_body)
        BODY_TOP0: begin
          op_beat  = 1'b1;
          pair_req = 1'b1;
          if (cur_luma) begin
            // rows 30, 31 of the band above, then row 0
            pair_row31 = (cur_step[2:1] != 2'd0);
            case (cur_step[2:1])
              2'd0: begin
                op_weight = 3'd7;
                op_band   = cur_band - 7'd1;
                op_y      = 5'd30;
              end
              2'd1: begin
                op_weight = 3'd5;
                op_band   = cur_band - 7'd1;
                op_y      = 5'd31;
              end
              default: begin
                op_weight = 3'd3;
                op_y      = 5'd0;
              end
            endcase
          end else if (!cur_step[0]) begin
            op_weight = 3'd6;
            op_band   = cur_band - 7'd1;
            op_y      = 5'd15;
          end else begin
            op_weight = 3'd2;
            op_y      = 5'd0;
          end
        end
        BODY_TOP1: begin
          op_beat    = 1'b1;
          pair_req   = 1'b1;
          pair_row31 = 1'b1;
          op_weight  = 3'd1;
        end
        BODY_STORE: begin
          pair_req   = 1'b1;
          pair_write = 1'b1;
          pair_row31 = cur_y[0];
        end
        default: begin
          op_beat = 1'b1;
        end
      endcase
    end else if (cur_phase != PHASE_WRITE) begin
      phase_end        = event_last;
      op_beat          = !index_cstore;
      op_kind          = index_cstore ? KIND_CSTORE :
                         ((cur_corner && (cur_index <= (cur_luma ? 3'd3 : 3'd2))) ? KIND_CORNER : KIND_SEAM);
      op_load_seam     = event_first;
      op_load_corner   = event_first && cur_corner;
      seam_req         = event_first;
      corner_req       = event_first && cur_corner;
      op_payload       = {64'd0, side_own};
      op_plane         = cur_luma ? PLANE_Y : (cur_second ? PLANE_CR : PLANE_CB);
      op_band          = upper_row ? cur_band - 7'd1 : cur_band;
      op_col           = seam_col;
      op_x             = cur_luma ? 5'd30 : 5'd15;
      op_count         = cur_luma ? 5'd4 : 5'd2;
      op_upper_sel     = cur_luma ? (cur_index != 3'd0) : cur_second;
      if (cur_luma) begin
        op_y = upper_row ? {4'hF, cur_index[0]} : {cur_group, group_row};
        case (cur_index[1:0])
          2'd0:    op_corner_weight = 3'd7;
          2'd1:    op_corner_weight = 3'd5;
          2'd2:    op_corner_weight = 3'd3;
          default: op_corner_weight = 3'd1;
        endcase
      end else begin
        op_y             = upper_row ? 5'd15 : {1'b0, cur_group[1:0], group_row};
        op_corner_weight = upper_row ? 3'd6 : 3'd2;
      end
    end
  end

  // Word pair of a horizontal slot: rows 30 and 31 alternate their words over
  // macros 0, 2 and 1, 2, chroma rows use macros 0 and 1
  always_comb begin
    if (cur_luma) begin
      pair_low_macro  = pair_row31 ? 2'd1 : 2'd0;
      pair_high_macro = 2'd2;
      pair_low_addr   = {1'b0, cur_col, 1'b0, half};
      pair_high_addr  = {1'b0, cur_col, pair_row31, half};
      pair_low_data   = cur_data[128*half +: 64];
      pair_high_data  = cur_data[128*half+64 +: 64];
    end else begin
      pair_low_macro  = 2'd0;
      pair_high_macro = 2'd1;
      pair_low_addr   = {1'b0, cur_col, 1'b1, cur_cr};
      pair_high_addr  = {1'b0, cur_col, 1'b1, cur_cr};
      pair_low_data   = cur_data[63:0];
      pair_high_data  = cur_data[127:64];
    end
  end

  // --------------------------------------------------------------------------
  // Strip ports, held writes and issue
  // --------------------------------------------------------------------------
  logic          late_valid;
  logic [1:0]    late_macro;
  logic [7:0]    late_addr;
  logic [63:0]   late_data;
  logic [2:0]    late_mask;
  logic [2:0]    used_mask;
  logic [2:0]    blocked;
  logic          vmacro_free;
  logic          attach_left;
  logic          attach_right;
  logic          stall;

  logic [2:0]    port_enable;
  logic [2:0]    port_write;
  logic [7:0]    port_addr  [3];
  logic [63:0]   port_wdata [3];
  logic [2:0]    strip_enable;
  logic [2:0]    strip_write;
  logic [7:0]    strip_addr  [3];
  logic [63:0]   strip_wdata [3];
  logic [191:0]  strip_rdata;

  always_comb begin
    late_mask = '0;
    used_mask = '0;
    if (late_valid) begin
      late_mask[late_macro] = 1'b1;
    end
    if (pair_req) begin
      used_mask[pair_low_macro]  = 1'b1;
      used_mask[pair_high_macro] = 1'b1;
    end
    if (seam_req) begin
      used_mask[cur_vmacro] = 1'b1;
    end
    if (corner_req) begin
      used_mask[side_corner[9:8]] = 1'b1;
    end
  end

  // A first side's seam word rides along with any op that leaves its macro
  // free. A write phase at the end of the record takes what is left.
  assign blocked      = used_mask | late_mask;
  assign vmacro_free  = (cur_vmacro == 2'd0) ? !blocked[0] : ((cur_vmacro == 2'd1) ? !blocked[1] : !blocked[2]);
  assign attach_left  = cur_pend_left && vmacro_free;
  assign attach_right = cur_pend_right && !attach_left && vmacro_free;

  assign pend_left_after  = cur_pend_left && !attach_left;
  assign pend_right_after = cur_pend_right && !attach_right;

  always_comb begin
    if (!cur_valid) begin
      stall = 1'b1;
    end else if (cur_phase == PHASE_WRITE) begin
      stall = !attach_left && !attach_right;
    end else begin
      stall = (op_beat && !credit) || ((used_mask & late_mask) != 3'd0);
    end
  end

  assign issue     = cur_valid && !stall;
  assign eos_issue = !cur_valid && eos_pending && credit;
  assign op_valid  = issue || eos_issue;
  assign op_retire = issue && cur_last && done;

  // Next step of the record program
  always_comb begin
    next_phase  = cur_phase;
    next_step   = cur_step + 3'd1;
    next_index  = cur_index;
    next_second = cur_second;
    done        = 1'b0;
    if ((cur_phase == PHASE_WRITE) || phase_end) begin
      if ((cur_phase == PHASE_BODY) && cur_blend_left) begin
        next_phase  = PHASE_LEFT;
        next_index  = index_first;
        next_second = 1'b0;
      end else if ((cur_phase != PHASE_RIGHT) && (cur_phase != PHASE_WRITE) && cur_blend_right) begin
        next_phase  = PHASE_RIGHT;
        next_index  = index_first;
        next_second = 1'b0;
      end else if (pend_left_after || pend_right_after) begin
        next_phase = PHASE_WRITE;
      end else begin
        done = 1'b1;
      end
    end else if ((cur_phase == PHASE_LEFT) || (cur_phase == PHASE_RIGHT)) begin
      if (cur_index == index_end) begin
        if (!cur_luma && !cur_second) begin
          next_second = 1'b1;
          next_index  = index_first;
        end else begin
          next_index = 3'd6;
        end
      end else begin
        next_index = cur_index + 3'd1;
      end
    end
  end

  // Port values, loaded into flip-flops that drive the macros
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      port_enable[m] = 1'b0;
      port_write[m]  = 1'b0;
      port_addr[m]   = '0;
      port_wdata[m]  = '0;
      if (late_mask[m]) begin
        port_enable[m] = 1'b1;
        port_write[m]  = 1'b1;
        port_addr[m]   = late_addr;
        port_wdata[m]  = late_data;
      end else if (issue) begin
        if (pair_req && (pair_low_macro == 2'(m))) begin
          port_enable[m] = 1'b1;
          port_write[m]  = pair_write;
          port_addr[m]   = pair_low_addr;
          port_wdata[m]  = pair_low_data;
        end else if (pair_req && (pair_high_macro == 2'(m))) begin
          port_enable[m] = 1'b1;
          port_write[m]  = pair_write;
          port_addr[m]   = pair_high_addr;
          port_wdata[m]  = pair_high_data;
        end else if (seam_req && (cur_vmacro == 2'(m))) begin
          port_enable[m] = 1'b1;
          port_addr[m]   = side_vaddr;
        end else if (corner_req && (side_corner[9:8] == 2'(m))) begin
          port_enable[m] = 1'b1;
          port_addr[m]   = side_corner[7:0];
        end else if ((attach_left || attach_right) && (cur_vmacro == 2'(m))) begin
          port_enable[m] = 1'b1;
          port_write[m]  = 1'b1;
          port_addr[m]   = attach_left ? cur_vaddr_left : cur_vaddr_right;
          port_wdata[m]  = attach_left ? cur_own_left : cur_own_right;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_enable <= '0;
      strip_write  <= '0;
    end else begin
      strip_enable <= port_enable;
      strip_write  <= port_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      strip_addr[m]  <= port_addr[m];
      strip_wdata[m] <= port_wdata[m];
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_strip
    sram_256x64 u_ram (
      .clk    (clk),
      .enable (strip_enable[m]),
      .write  (strip_write[m]),
      .addr   (strip_addr[m]),
      .wdata  (strip_wdata[m]),
      .rdata  (strip_rdata[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------
  seam_beats u_seam_beats (
    .clk               (clk),
    .rst               (rst),
    .op_valid          (op_valid),
    .op_beat           (op_beat),
    .op_last           (op_last),
    .op_kind           (op_kind),
    .op_weight         (op_weight),
    .op_low_sel        (pair_low_macro[0]),
    .op_high_sel       (pair_high_macro[0]),
    .op_load_seam      (op_load_seam),
    .op_seam_macro     (cur_vmacro),
    .op_load_corner    (op_load_corner),
    .op_corner_macro   (side_corner[9:8]),
    .op_luma           (cur_luma),
    .op_cr             (cur_second),
    .op_own_a          (op_own_a),
    .op_row            (op_row),
    .op_corner_weight  (op_corner_weight),
    .op_upper_sel      (op_upper_sel),
    .op_shift          (op_shift),
    .op_late_macro     (side_corner[9:8]),
    .op_late_addr      (side_corner[7:0]),
    .op_plane          (op_plane),
    .op_band           (op_band),
    .op_col            (op_col),
    .op_x              (op_x),
    .op_y              (op_y),
    .op_count          (op_count),
    .op_retire         (op_retire),
    .op_retire_band    (cur_band),
    .op_retire_col     (cur_col),
    .op_payload        (op_payload),
    .strip_rdata       (strip_rdata),
    .sp_stream         (sp_stream),
    .sp_frame          (sp_frame),
    .sp_stripe         (sp_stripe),
    .credit            (credit),
    .late_valid        (late_valid),
    .late_macro        (late_macro),
    .late_addr         (late_addr),
    .late_data         (late_data),
    .retire_valid      (retire_valid),
    .retire_band       (retire_band),
    .retire_col        (retire_col),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_user         (beat_user),
    .beat_last         (beat_last)
  );

  // --------------------------------------------------------------------------
  // End of stripe
  // --------------------------------------------------------------------------
  logic [10:0]   retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      retired     <= 11'd0;
      eos_pending <= 1'b0;
    end else if (stripe_start) begin
      retired     <= 11'd0;
      eos_pending <= 1'b0;
    end else begin
      if (retire_valid) begin
        retired <= retired + 11'd1;
        if (retired + 11'd1 == tile_total) begin
          eos_pending <= 1'b1;
        end
      end else if (eos_issue) begin
        eos_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Side that each seam group holds, for the checks only: {band bit, A, B}.
  // A group is written only while empty and blended only by the other tile
  // of the same band.
  logic [2:0]    held_tag     [29][12];
  logic [1:0]    chroma_group [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 29; s++) begin
        for (int g = 0; g < 12; g++) begin
          held_tag[s][g] <= 3'd0;
        end
      end
    end else if (cur_load) begin
      if (event_left) begin
        held_tag[slot_left][group_index] <= held_left ? 3'd0 : {head_band[0], 2'b01};
      end
      if (event_right) begin
        held_tag[slot_right][group_index] <= held_right ? 3'd0 : {head_band[0], 2'b10};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load && !head_luma && (chroma_count[head_lane] == 3'd0)) begin
      chroma_group[head_lane] <= head_group[1:0];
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
    if (!rst && reset_seen && cur_load && event_left) begin
      assert (held_left ? (held_tag[slot_left][group_index] == {head_band[0], 2'b10})
                        : (held_tag[slot_left][group_index] == 3'd0))
        else $error("seam slot %0d group %0d holds a side of another tile", slot_left, group_index);
    end
    if (!rst && reset_seen && cur_load && event_right) begin
      assert (held_right ? (held_tag[slot_right][group_index] == {head_band[0], 2'b01})
                         : (held_tag[slot_right][group_index] == 3'd0))
        else $error("seam slot %0d group %0d holds a side of another tile", slot_right, group_index);
    end
    if (!rst && reset_seen && cur_load && !head_luma && (chroma_count[head_lane] != 3'd0)) begin
      assert (head_group[1:0] == chroma_group[head_lane])
        else $error("chroma records of lane %0d cross a row group", head_lane);
    end
  end
`endif

endmodule
