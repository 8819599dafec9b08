// ============================================================================
// map_fifo.sv : map word crossing from npu_clk to core_clk
// ============================================================================
module map_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data
);

  // Each side clears its pointer only after its reset has been held for HOLD
  // cycles. Every reset pin resets both sides, and the other side is in reset
  // within three of its own cycles of the pin, so a pointer never jumps while
  // the side that synchronizes it is running: that side reads no garbage and
  // keeps its place. The synchronizers alone would leave under one core_clk
  // cycle of margin. Both pointers are zero and settled long before the
  // shortest reset ends.
  localparam int HOLD = 3;

  logic [31:0] memory [16];
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray;

  // --------------------------------------------------------------------------
  // Write side (wr_clk)
  // --------------------------------------------------------------------------
  logic [4:0]      wr_bin;
  logic [4:0]      wr_bin_next;
  logic [4:0]      rd_gray_sync;
  logic [HOLD-1:0] wr_hold;
  logic            full;
  logic            push;

  assign full        = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign wr_ready    = ~full & ~wr_rst;
  assign push        = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_hold <= {wr_hold[HOLD-2:0], 1'b1};
      if (wr_hold[HOLD-1]) begin
        wr_bin  <= '0;
        wr_gray <= '0;
      end
    end else begin
      wr_hold <= '0;
      if (push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // Storage
  always_ff @(posedge wr_clk) begin
    if (push) begin
      memory[wr_bin[3:0]] <= wr_data;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    sync_cell u_sync (
      .clk (wr_clk),
      .d   (rd_gray[i]),
      .q   (rd_gray_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read side (rd_clk)
  // --------------------------------------------------------------------------
  logic [4:0]      rd_bin;
  logic [4:0]      rd_bin_next;
  logic [4:0]      wr_gray_sync;
  logic [HOLD-1:0] rd_hold;
  logic            empty;
  logic            pop;

  assign empty       = (rd_gray == wr_gray_sync);
  assign rd_valid    = ~empty & ~rd_rst;
  assign pop         = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + 5'd1;
  assign rd_data     = memory[rd_bin[3:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_hold <= {rd_hold[HOLD-2:0], 1'b1};
      if (rd_hold[HOLD-1]) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end
    end else begin
      rd_hold <= '0;
      if (pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    sync_cell u_sync (
      .clk (rd_clk),
      .d   (wr_gray[i]),
      .q   (wr_gray_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

`ifndef SYNTHESIS
  // The checks wait for the first reset, because the start state is
  // arbitrary until then. The flag is read as sampled, because disable iff
  // takes current values and would let in the edge on which the reset
  // first acts.
  logic wr_reset_seen = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_reset_seen <= 1'b1;
    end
  end

  logic rd_reset_seen = 1'b0;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_reset_seen <= 1'b1;
    end
  end

  // A running side sees the other pointer only move forward, by at most the
  // two codes that the faster core_clk side can step in one npu_clk cycle
  assert property (@(posedge rd_clk) disable iff (rd_rst !== 1'b0 || !$sampled(rd_reset_seen))
    5'(gray_to_bin(wr_gray_sync) - gray_to_bin($past(wr_gray_sync))) <= 5'd2);
  assert property (@(posedge wr_clk) disable iff (wr_rst !== 1'b0 || !$sampled(wr_reset_seen))
    5'(gray_to_bin(rd_gray_sync) - gray_to_bin($past(rd_gray_sync))) <= 5'd2);

  // Occupancy as seen by each side stays within the depth
  assert property (@(posedge rd_clk) disable iff (rd_rst !== 1'b0 || !$sampled(rd_reset_seen))
    5'(gray_to_bin(wr_gray_sync) - rd_bin) <= 5'd16);
  assert property (@(posedge wr_clk) disable iff (wr_rst !== 1'b0 || !$sampled(wr_reset_seen))
    5'(wr_bin - gray_to_bin(rd_gray_sync)) <= 5'd16);
`endif

endmodule
