// ============================================================================
// isp_rx.sv : ISP stream receiver and row writer
// ============================================================================
module isp_rx
  import sru_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          run,
  input  logic [10:0]   rows_cfg,
  input  logic [63:0]   isp_tdata,
  input  logic          isp_tvalid,
  output logic          isp_tready,
  input  logic          isp_tlast,
  input  logic [9:0]    isp_tuser,
  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [3:0]    wr_macro,
  output logic [7:0]    wr_addr,
  output logic [63:0]   wr_data,
  output logic          wr_row_end,
  output logic          stripe_start,
  output logic [2:0]    stripe_stream,
  output logic [3:0]    stripe_frame,
  output logic [1:0]    stripe_number,
  output logic [10:0]   stripe_rows,
  input  logic [6:0]    bands_done,
  input  logic          stripe_busy,
  output logic          waiting,
  output logic          row_error,
  output logic          order_error
);

  localparam logic [5:0] LAST_WORD  = 6'(ROW_WORDS - 1);
  localparam logic [5:0] EXTRA_WORD = 6'(ROW_WORDS);
  localparam logic [5:0] WORD_CAP   = 6'(ROW_WORDS + 1);
  localparam logic [7:0] BANK_STEP  = 8'(ROW_WORDS);
  localparam logic [7:0] LAST_BANK  = 8'(3 * ROW_WORDS);

  // --------------------------------------------------------------------------
  // Port and skid registers
  // --------------------------------------------------------------------------
  logic          ready_q;
  logic          take;

  logic          main_valid;
  logic          main_last;
  logic [63:0]   main_data;
  logic [9:0]    main_user;
  logic          skid_valid;
  logic          skid_last;
  logic [63:0]   skid_data;
  logic [9:0]    skid_user;

  logic          consume;
  logic          main_free;
  logic          skid_valid_next;

  assign isp_tready = ready_q & ~rst;
  assign take       = isp_tvalid & isp_tready;
  assign main_free  = ~main_valid | consume;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~consume;
    end else begin
      skid_valid_next = take & ~main_free;
    end
  end

  // Skid control
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      main_last  <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_valid) begin
        if (consume) begin
          main_last <= skid_last;
        end
      end else if (main_free) begin
        main_valid <= take;
        main_last  <= isp_tlast;
      end else if (take) begin
        skid_last <= isp_tlast;
      end
    end
  end

  // Skid data
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (consume) begin
        main_data <= skid_data;
        main_user <= skid_user;
      end
    end else if (main_free) begin
      if (ready_q) begin
        main_data <= isp_tdata;
        main_user <= isp_tuser;
      end
    end else if (ready_q) begin
      skid_data <= isp_tdata;
      skid_user <= isp_tuser;
    end
  end

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------
  logic          in_stripe;
  logic [1:0]    phase;
  logic [5:0]    word;
  logic          packet_write;
  logic [3:0]    luma_macro;
  logic [7:0]    luma_base;
  logic [10:0]   luma_row;
  logic [2:0]    chroma_macro;
  logic [7:0]    chroma_base;
  logic [9:0]    chroma_row;
  logic [9:0]    chroma_last;
  logic [3:0]    target_macro;
  logic [7:0]    target_addr;

  logic          first_beat;
  logic          packet_is_row;
  logic          beat_write;
  logic          row_end_beat;
  logic          stripe_end;

  // Beat classification
  assign first_beat    = (word == 6'd0);
  assign packet_is_row = first_beat ? (in_stripe ^ main_user[0]) : packet_write;
  assign beat_write    = packet_is_row & (word < EXTRA_WORD);
  assign consume       = main_valid & (~beat_write | wr_ready);
  assign row_end_beat  = consume & main_last & packet_is_row;
  assign stripe_end    = (phase == 2'd2) & (chroma_row == chroma_last);

  // Line-buffer write
  assign wr_valid   = main_valid & beat_write;
  assign wr_macro   = target_macro;
  assign wr_addr    = target_addr;
  assign wr_data    = main_data;
  assign wr_row_end = main_last | (word == LAST_WORD);

  // --------------------------------------------------------------------------
  // Packet boundary and port ready
  // --------------------------------------------------------------------------
  logic          between;
  logic          drained;
  logic          settled;
  logic          peek_valid;
  logic          peek_start;
  logic          start_allowed;
  logic          row_room;
  logic          accept;
  logic          ready_next;
  logic [11:0]   luma_limit;
  logic [10:0]   chroma_limit;

  assign drained       = ~main_valid & ~skid_valid;
  assign start_allowed = run & ~stripe_busy;

  // A start-of-stripe beat is only known once it is shown, so outside a stripe
  // the port opens either when a new stripe may start or when the waiting
  // first beat is seen to be an ordinary one (dropped). The row check is a
  // register, so the pipeline must have been empty for a cycle before it
  // holds for the next row.
  always_comb begin
    if (in_stripe) begin
      accept = between & drained & settled & row_room;
    end else begin
      accept = between & drained & settled & (start_allowed | (peek_valid & ~peek_start));
    end
  end

  // The skid register fills only in a cycle without wr_ready, and the port is
  // then closed for the next cycle, so one skid entry always suffices.
  always_comb begin
    if (between) begin
      ready_next = accept;
    end else begin
      ready_next = ~(take & isp_tlast) & wr_ready;
    end
  end

  // Ready and boundary. settled is low in the first cycle after reset too, so
  // the port opens no earlier than the second edge after the release.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      settled    <= 1'b0;
      between    <= 1'b1;
      peek_valid <= 1'b0;
      waiting    <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      settled    <= drained;
      peek_valid <= isp_tvalid;
      waiting    <= between & drained & ~in_stripe & ~start_allowed & peek_valid & peek_start;
      if (between) begin
        between <= ~accept;
      end else begin
        between <= take & isp_tlast;
      end
    end
  end

  // The peek is read only after the pipeline has drained, one cycle or more
  // after the port closed, so it always shows a beat that is still offered.
  always_ff @(posedge clk) begin
    peek_start <= isp_tuser[0];
  end

  // Ring limits from the bands already done, and room for the next row
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_limit   <= 12'd39;
      chroma_limit <= 11'd19;
      row_room     <= 1'b0;
    end else begin
      if (bands_done == 7'd0) begin
        luma_limit   <= 12'd39;
        chroma_limit <= 11'd19;
      end else begin
        luma_limit   <= {1'b0, bands_done, 4'd0} + 12'd37;
        chroma_limit <= {1'b0, bands_done, 3'd0} + 11'd17;
      end
      if (phase == 2'd2) begin
        row_room <= ({1'b0, chroma_row} <= chroma_limit);
      end else begin
        row_room <= ({1'b0, luma_row} <= luma_limit);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row counters and events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      in_stripe     <= 1'b0;
      phase         <= 2'd0;
      word          <= 6'd0;
      packet_write  <= 1'b0;
      luma_macro    <= 4'd0;
      luma_base     <= 8'd0;
      luma_row      <= 11'd0;
      chroma_macro  <= 3'd0;
      chroma_base   <= 8'd0;
      chroma_row    <= 10'd0;
      chroma_last   <= 10'd0;
      target_macro  <= 4'd0;
      target_addr   <= 8'd0;
      stripe_start  <= 1'b0;
      stripe_stream <= 3'd0;
      stripe_frame  <= 4'd0;
      stripe_number <= 2'd0;
      stripe_rows   <= 11'd0;
      row_error     <= 1'b0;
      order_error   <= 1'b0;
    end else begin
      stripe_start <= 1'b0;
      row_error    <= 1'b0;
      order_error  <= 1'b0;

      // Next row target, loaded while the pipeline is empty
      if (between & drained) begin
        if (phase == 2'd2) begin
          target_macro <= 4'(LUMA_MACROS) + {1'b0, chroma_macro};
          target_addr  <= chroma_base;
        end else begin
          target_macro <= luma_macro;
          target_addr  <= luma_base;
        end
      end

      if (consume) begin
        // Packet start
        if (first_beat) begin
          packet_write <= packet_is_row;
          order_error  <= ~packet_is_row;
          if (~in_stripe & main_user[0]) begin
            in_stripe     <= 1'b1;
            stripe_start  <= 1'b1;
            stripe_stream <= main_user[3:1];
            stripe_number <= main_user[5:4];
            stripe_frame  <= main_user[9:6];
            stripe_rows   <= rows_cfg;
            chroma_last   <= rows_cfg[10:1] - 10'd1;
          end
        end

        // Beat position
        if (main_last) begin
          word <= 6'd0;
        end else if (word != WORD_CAP) begin
          word <= word + 6'd1;
        end

        if (beat_write) begin
          target_addr <= target_addr + 8'd1;
        end

        // Short or long row
        if (packet_is_row & ((main_last & (word < LAST_WORD)) | (word == EXTRA_WORD))) begin
          row_error <= 1'b1;
        end
      end

      // Row advance
      if (row_end_beat) begin
        if (phase == 2'd2) begin
          phase <= 2'd0;
          if (stripe_end) begin
            in_stripe    <= 1'b0;
            luma_macro   <= 4'd0;
            luma_base    <= 8'd0;
            luma_row     <= 11'd0;
            chroma_macro <= 3'd0;
            chroma_base  <= 8'd0;
            chroma_row   <= 10'd0;
          end else begin
            chroma_row <= chroma_row + 10'd1;
            if (chroma_macro == 3'(CHROMA_MACROS - 1)) begin
              chroma_macro <= 3'd0;
              chroma_base  <= (chroma_base == LAST_BANK) ? 8'd0 : chroma_base + BANK_STEP;
            end else begin
              chroma_macro <= chroma_macro + 3'd1;
            end
          end
        end else begin
          phase    <= phase + 2'd1;
          luma_row <= luma_row + 11'd1;
          if (luma_macro == 4'(LUMA_MACROS - 1)) begin
            luma_macro <= 4'd0;
            luma_base  <= (luma_base == LAST_BANK) ? 8'd0 : luma_base + BANK_STEP;
          end else begin
            luma_macro <= luma_macro + 4'd1;
          end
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
      assert (!(take && skid_valid))
        else $error("isp_rx: beat taken while the skid register is full");
      assert (!(wr_valid && (wr_macro > 4'd14)))
        else $error("isp_rx: write to macro %0d", wr_macro);
      assert (!(take && between))
        else $error("isp_rx: beat taken at a closed packet boundary");
    end
  end
`endif

endmodule
