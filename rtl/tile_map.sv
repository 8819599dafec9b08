// ============================================================================
// tile_map.sv : two-slot store of NPU tile maps
// ============================================================================
module tile_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        npu_rst,
  input  logic [10:0] rows_cfg,
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [31:0] fifo_data,
  input  logic        stripe_start,
  input  logic [2:0]  stripe_stream,
  input  logic [3:0]  stripe_frame,
  input  logic [1:0]  stripe_number,
  input  logic        entry_req,
  input  logic [6:0]  entry_band,
  input  logic [4:0]  entry_col,
  output logic        entry_valid,
  output logic [3:0]  entry_data,
  output logic        map_miss,
  output logic        map_short,
  output logic        map_dropped,
  output logic        map_extra
);

  typedef enum logic [1:0] {
    RX_WAIT,
    RX_FILL,
    RX_SKIP,
    RX_DONE
  } receive_t;

  // --------------------------------------------------------------------------
  // Map length from ROWS
  // --------------------------------------------------------------------------
  logic [6:0] cfg_bands;
  logic [9:0] cfg_last_word;

  always_ff @(posedge clk) begin
    cfg_bands     <= 7'((rows_cfg + 11'd15) >> 4);
    cfg_last_word <= 10'({cfg_bands, 4'b0000} - {4'b0000, cfg_bands} - 11'd1);
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  receive_t        receive;
  logic [1:0]      slot_used;
  logic [1:0]      slot_complete;
  logic [1:0][2:0] slot_stream;
  logic [1:0][3:0] slot_frame;
  logic [1:0][6:0] slot_bands;
  logic            newest;
  logic            fill_slot;
  logic [9:0]      word_count;
  logic [9:0]      last_word;
  logic [7:0]      last_valid;
  logic [7:0][3:0] last_frame;
  logic            in_use_valid;
  logic            in_use_slot;
  logic [6:0]      stripe_base;
  logic            start_pending;
  logic [2:0]      start_stream;
  logic [3:0]      start_frame;
  logic [1:0]      start_number;
  logic            drop_again;
  logic            read2_valid;

  // --------------------------------------------------------------------------
  // Word intake
  // --------------------------------------------------------------------------
  logic        word_valid;
  logic [31:0] word;
  logic        consume;
  logic        header;
  logic        data_word;
  logic [2:0]  header_stream;
  logic [3:0]  header_frame;
  logic        cut;
  logic [1:0]  free;
  logic        repeated;
  logic        target;
  logic        overwrite;
  logic        allocate;
  logic        last;
  logic        store;
  logic        write_now;

  // A word is held in a register before it is decoded. Reads own the macros
  // in their cycle and a stripe start has its own cycle, so words wait then.
  assign consume    = word_valid & ~npu_rst & ~start_pending & ~drop_again & ~read2_valid;
  assign fifo_ready = ~rst & ~npu_rst & (~word_valid | consume);

  always_ff @(posedge clk) begin
    if (rst | npu_rst) begin
      word_valid <= 1'b0;
    end else if (fifo_ready) begin
      word_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_ready) begin
      word <= fifo_data;
    end
  end

  assign header        = consume & word[31];
  assign data_word     = consume & ~word[31];
  assign header_stream = word[2:0];
  assign header_frame  = word[7:4];

  // Slot for a new map
  assign cut       = (receive == RX_FILL);
  assign free[0]   = ~slot_used[0] | (cut & ~fill_slot);
  assign free[1]   = ~slot_used[1] | (cut & fill_slot);
  assign repeated  = last_valid[header_stream] & (last_frame[header_stream] == header_frame);
  assign overwrite = ~free[0] & ~free[1];
  assign allocate  = header & ~repeated;

  always_comb begin
    if (free[0]) begin
      target = 1'b0;
    end else if (free[1]) begin
      target = 1'b1;
    end else if (in_use_valid) begin
      target = ~in_use_slot;
    end else begin
      target = ~newest;
    end
  end

  // Data words
  assign last      = (word_count == last_word);
  assign store     = data_word & (receive == RX_FILL);
  assign write_now = store & (word_count[0] | last);

  // --------------------------------------------------------------------------
  // Stripe start
  // --------------------------------------------------------------------------
  logic       start_go;
  logic       first_stripe;
  logic [1:0] match;
  logic [1:0] stale;
  logic       release_in_use;
  logic       chosen;

  assign start_go     = start_pending & ~drop_again;
  assign first_stripe = (start_number == 2'd0);

  for (genvar i = 0; i < 2; i++) begin : g_match
    logic same_stream;
    logic same_frame;

    assign same_stream = slot_used[i] & slot_complete[i] & (slot_stream[i] == start_stream);
    assign same_frame  = (slot_frame[i] == start_frame);
    assign match[i]    = same_stream & same_frame;
    assign stale[i]    = first_stripe & same_stream & ~same_frame
                       & ~(release_in_use & (in_use_slot == i));
  end

  // The map of the previous stripe goes quietly; other frames of the stream count
  assign release_in_use = first_stripe & in_use_valid & ~match[in_use_slot];
  assign chosen         = (match[0] & match[1]) ? newest : match[1];

  // --------------------------------------------------------------------------
  // Map life
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      receive       <= RX_WAIT;
      slot_used     <= '0;
      slot_complete <= '0;
      newest        <= 1'b0;
      fill_slot     <= 1'b0;
      word_count    <= '0;
      last_valid    <= '0;
      in_use_valid  <= 1'b0;
      in_use_slot   <= 1'b0;
      start_pending <= 1'b0;
      drop_again    <= 1'b0;
      map_miss      <= 1'b0;
      map_short     <= 1'b0;
      map_dropped   <= 1'b0;
      map_extra     <= 1'b0;
    end else begin
      map_miss    <= 1'b0;
      map_short   <= 1'b0;
      map_dropped <= drop_again;
      map_extra   <= 1'b0;
      drop_again  <= 1'b0;

      // Receive
      if (npu_rst) begin
        if (cut) begin
          slot_used[fill_slot] <= 1'b0;
          map_short            <= 1'b1;
        end
        receive <= RX_WAIT;
      end else if (header) begin
        if (cut) begin
          slot_used[fill_slot] <= 1'b0;
          map_short            <= 1'b1;
        end
        word_count <= '0;
        if (repeated) begin
          map_dropped <= 1'b1;
          receive     <= RX_SKIP;
        end else begin
          slot_used[target]     <= 1'b1;
          slot_complete[target] <= 1'b0;
          newest                <= target;
          fill_slot             <= target;
          map_dropped           <= overwrite;
          receive               <= RX_FILL;
        end
      end else if (data_word) begin
        case (receive)
          RX_FILL: begin
            word_count <= word_count + 10'd1;
            if (last) begin
              slot_complete[fill_slot] <= 1'b1;
              receive                  <= RX_DONE;
            end
          end
          RX_SKIP: begin
            word_count <= word_count + 10'd1;
            if (last) begin
              receive <= RX_DONE;
            end
          end
          RX_DONE: begin
            map_extra <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // Stripe start, one cycle after the pulse
      if (start_go) begin
        start_pending <= 1'b0;
        if (first_stripe) begin
          last_valid[start_stream] <= 1'b1;
          for (int i = 0; i < 2; i++) begin
            if (stale[i] | (release_in_use & (in_use_slot == 1'(i)))) begin
              slot_used[i] <= 1'b0;
            end
          end
        end
        in_use_valid <= |match;
        in_use_slot  <= chosen;
        map_miss     <= ~|match;
        map_dropped  <= |stale;
        drop_again   <= &stale;
      end
      if (stripe_start) begin
        start_pending <= 1'b1;
      end
    end
  end

  // Slot and stripe records
  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_stream[target] <= header_stream;
      slot_frame[target]  <= header_frame;
      slot_bands[target]  <= cfg_bands;
    end
    if (header) begin
      last_word <= cfg_last_word;
    end
    if (start_go & first_stripe) begin
      last_frame[start_stream] <= start_frame;
    end
    if (start_go) begin
      case (start_number)
        2'd0:    stripe_base <= 7'd0;
        2'd1:    stripe_base <= 7'd30;
        2'd2:    stripe_base <= 7'd60;
        default: stripe_base <= 7'd90;
      endcase
    end
    if (stripe_start) begin
      start_stream <= stripe_stream;
      start_frame  <= stripe_frame;
      start_number <= stripe_number;
    end
  end

  // --------------------------------------------------------------------------
  // Entry reads: index, then macro pins, macro, word, entry
  // --------------------------------------------------------------------------
  logic        read1_valid;
  logic [6:0]  read1_band;
  logic [4:0]  read1_col;
  logic [6:0]  read2_band;
  logic [10:0] read2_band15;
  logic [6:0]  read2_offset;
  logic [12:0] read2_entry;
  logic        read2_hit;
  logic        read3_valid;
  logic [1:0]  read3_bank;
  logic [3:0]  read3_nibble;
  logic        read3_hit;
  logic        read4_valid;
  logic [1:0]  read4_bank;
  logic [3:0]  read4_nibble;
  logic        read4_hit;
  logic        read5_valid;
  logic [3:0]  read5_nibble;
  logic        read5_hit;
  logic [63:0] read5_word;

  // Entry index band*120 + 30*stripe + col, as band*15*8 + offset
  assign read2_entry = 13'({read2_band15, 3'b000} + {7'd0, read2_offset});
  assign read2_hit   = in_use_valid & (read2_band < slot_bands[in_use_slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      read4_valid <= 1'b0;
      read5_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read1_valid <= entry_req;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
      read4_valid <= read3_valid;
      read5_valid <= read4_valid;
      entry_valid <= read5_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [3:0]       ram_enable;
  logic             ram_write;
  logic [7:0]       ram_addr;
  logic [63:0]      ram_wdata;
  logic [3:0][63:0] ram_rdata;

  // Macro pins straight from flip-flops
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end else if (read2_valid) begin
      ram_enable <= read2_hit ? (4'b0001 << {in_use_slot, read2_entry[12]}) : 4'b0000;
      ram_write  <= 1'b0;
    end else if (write_now) begin
      ram_enable <= 4'b0001 << {fill_slot, word_count[9]};
      ram_write  <= 1'b1;
    end else begin
      ram_enable <= '0;
      ram_write  <= 1'b0;
    end
  end

  // Map words pair up in the write register. A map of an odd length ends
  // with a stale upper half, which no entry read reaches.
  always_ff @(posedge clk) begin
    if (read2_valid) begin
      ram_addr <= read2_entry[11:4];
    end else if (write_now) begin
      ram_addr <= word_count[8:1];
    end
    if (store & ~word_count[0]) begin
      ram_wdata[31:0] <= word;
    end
    if (store & word_count[0]) begin
      ram_wdata[63:32] <= word;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    sram_256x64 u_ram (
      .clk    (clk),
      .enable (ram_enable[i]),
      .write  (ram_write),
      .addr   (ram_addr),
      .wdata  (ram_wdata),
      .rdata  (ram_rdata[i])
    );
  end

  // Read pipeline data
  always_ff @(posedge clk) begin
    read1_band   <= entry_band;
    read1_col    <= entry_col;
    read2_band   <= read1_band;
    read2_band15 <= {read1_band, 4'b0000} - {4'b0000, read1_band};
    read2_offset <= stripe_base + {2'b00, read1_col};
    read3_bank   <= {in_use_slot, read2_entry[12]};
    read3_nibble <= read2_entry[3:0];
    read3_hit    <= read2_hit;
    read4_bank   <= read3_bank;
    read4_nibble <= read3_nibble;
    read4_hit    <= read3_hit;
    read5_word   <= ram_rdata[read4_bank];
    read5_nibble <= read4_nibble;
    read5_hit    <= read4_hit;
    if (read5_valid) begin
      entry_data <= read5_hit ? read5_word[{read5_nibble, 2'b00} +: 4] : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks wait for the first reset, because the start state is
  // arbitrary until then. The flag is read as sampled, because disable iff
  // takes current values and would let in the edge on which the reset
  // first acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    $onehot0(ram_enable));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    !(stripe_start && start_pending));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    (ram_write && in_use_valid) |-> (ram_enable[{in_use_slot, 1'b0}] == 1'b0
                                     && ram_enable[{in_use_slot, 1'b1}] == 1'b0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    (receive == RX_FILL) |-> (slot_used[fill_slot] && !slot_complete[fill_slot]));
`endif

endmodule
