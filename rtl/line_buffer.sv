// ============================================================================
// line_buffer.sv : luma and chroma row rings with lane read port
// ============================================================================
module line_buffer
  import sru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [3:0]            wr_macro,
  input  logic [7:0]            wr_addr,
  input  logic [63:0]           wr_data,
  input  logic                  wr_row_end,
  output logic                  chroma_row_done,
  output logic [LANES-1:0]      slot,
  input  logic [LANES-1:0]      luma_req,
  input  logic [LANES*40-1:0]   luma_addr,
  input  logic [LANES*20-1:0]   luma_macro,
  input  logic [LANES-1:0]      chroma_req,
  input  logic [LANES*40-1:0]   chroma_addr,
  input  logic [LANES*15-1:0]   chroma_macro,
  output logic [10*64-1:0]      luma_rdata,
  output logic [5*64-1:0]       chroma_rdata
);

  localparam int MACROS = LUMA_MACROS + CHROMA_MACROS;
  localparam int DEPTH  = 4;

  // --------------------------------------------------------------------------
  // Read slots
  // --------------------------------------------------------------------------
  logic [LANES-1:0] slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= LANES'(1);
    end else begin
      slot_q <= (slot_q << 1) | LANES'(slot_q[LANES-1]);
    end
  end

  assign slot = slot_q;

  // --------------------------------------------------------------------------
  // Request of the lane that owns the slot
  // --------------------------------------------------------------------------
  logic          luma_go;
  logic          chroma_go;
  logic [7:0]    luma_row_addr [WINDOW_ROWS];
  logic [3:0]    luma_row_macro [WINDOW_ROWS];
  logic [7:0]    chroma_row_addr [WINDOW_ROWS];
  logic [2:0]    chroma_row_macro [WINDOW_ROWS];

  always_comb begin
    luma_go   = 1'b0;
    chroma_go = 1'b0;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      luma_row_addr[i]    = 8'd0;
      luma_row_macro[i]   = 4'd0;
      chroma_row_addr[i]  = 8'd0;
      chroma_row_macro[i] = 3'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      luma_go   = luma_go | (slot_q[l] & luma_req[l]);
      chroma_go = chroma_go | (slot_q[l] & chroma_req[l]);
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        luma_row_addr[i]    = luma_row_addr[i] | ({8{slot_q[l]}} & luma_addr[l*40 + 8*i +: 8]);
        luma_row_macro[i]   = luma_row_macro[i] | ({4{slot_q[l]}} & luma_macro[l*20 + 4*i +: 4]);
        chroma_row_addr[i]  = chroma_row_addr[i] | ({8{slot_q[l]}} & chroma_addr[l*40 + 8*i +: 8]);
        chroma_row_macro[i] = chroma_row_macro[i] | ({3{slot_q[l]}} & chroma_macro[l*15 + 3*i +: 3]);
      end
    end
  end

  // Macro decode; rows naming one macro share its address
  logic [MACROS-1:0] read_hit;
  logic [7:0]        read_addr [MACROS];

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_hit[m]  = 1'b0;
      read_addr[m] = 8'd0;
    end
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      for (int m = 0; m < LUMA_MACROS; m++) begin
        if (luma_go && (luma_row_macro[i] == 4'(m))) begin
          read_hit[m]  = 1'b1;
          read_addr[m] = read_addr[m] | luma_row_addr[i];
        end
      end
      for (int m = 0; m < CHROMA_MACROS; m++) begin
        if (chroma_go && (chroma_row_macro[i] == 3'(m))) begin
          read_hit[LUMA_MACROS+m]  = 1'b1;
          read_addr[LUMA_MACROS+m] = read_addr[LUMA_MACROS+m] | chroma_row_addr[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  logic [3:0]    queue_macro [DEPTH];
  logic [7:0]    queue_addr [DEPTH];
  logic [63:0]   queue_data [DEPTH];
  logic          queue_row_end [DEPTH];
  logic [1:0]    head;
  logic [1:0]    tail;
  logic [2:0]    count;

  logic          push;
  logic          head_valid;
  logic [3:0]    head_macro;
  logic [3:0]    head_chroma;
  logic          head_blocked;
  logic          write_go;
  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] write_sel;

  assign wr_ready    = ~count[2];
  assign push        = wr_valid & wr_ready;
  assign head_valid  = (count != 3'd0);
  assign head_macro  = queue_macro[head];
  assign head_chroma = head_macro - 4'(LUMA_MACROS);
  assign write_go    = head_valid & ~head_blocked;

  // The queue pops on a short path that compares the window rows with the
  // head macro directly instead of reducing the decoded macro hits.
  always_comb begin
    head_blocked = 1'b0;
    for (int i = 0; i < WINDOW_ROWS; i++) begin
      if (luma_go && (luma_row_macro[i] == head_macro)) begin
        head_blocked = 1'b1;
      end
      if (chroma_go && (head_macro >= 4'(LUMA_MACROS)) && ({1'b0, chroma_row_macro[i]} == head_chroma)) begin
        head_blocked = 1'b1;
      end
    end
  end

  // The head write goes to its macro unless the registered read takes it
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_hit[m] = (head_macro == 4'(m));
      write_sel[m] = head_valid & write_hit[m] & ~read_hit[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (write_go) begin
        head <= head + 2'd1;
      end
      if (push && !write_go) begin
        count <= count + 3'd1;
      end else if (!push && write_go) begin
        count <= count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_macro[tail]   <= wr_macro;
      queue_addr[tail]    <= wr_addr;
      queue_data[tail]    <= wr_data;
      queue_row_end[tail] <= wr_row_end;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins, reads first
  // --------------------------------------------------------------------------
  logic [MACROS-1:0] ram_enable;
  logic [MACROS-1:0] ram_write;
  logic [7:0]        ram_addr [MACROS];
  logic [63:0]       ram_wdata;
  logic [63:0]       ram_rdata [MACROS];
  logic [MACROS-1:0] read_pending;
  logic [63:0]       read_data [MACROS];

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable      <= '0;
      ram_write       <= '0;
      read_pending    <= '0;
      chroma_row_done <= 1'b0;
    end else begin
      ram_enable      <= read_hit | write_sel;
      ram_write       <= write_sel;
      read_pending    <= ram_enable & ~ram_write;
      chroma_row_done <= write_go & queue_row_end[head] & (head_macro >= 4'(LUMA_MACROS));
    end
  end

  // Address and data follow the head even while it waits, which is harmless
  // because the head changes only once it has been written.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_hit[m]) begin
        ram_addr[m] <= read_addr[m];
      end else if (write_hit[m]) begin
        ram_addr[m] <= queue_addr[head];
      end
    end
    if (head_valid) begin
      ram_wdata <= queue_data[head];
    end
  end

  // Read data registered beside the macros
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_pending[m]) begin
        read_data[m] <= ram_rdata[m];
      end
    end
  end

  for (genvar i = 0; i < LUMA_MACROS; i++) begin : g_luma
    sram_256x64 u_ram (
      .clk    (clk),
      .enable (ram_enable[i]),
      .write  (ram_write[i]),
      .addr   (ram_addr[i]),
      .wdata  (ram_wdata),
      .rdata  (ram_rdata[i])
    );

    assign luma_rdata[64*i +: 64] = read_data[i];
  end

  for (genvar i = 0; i < CHROMA_MACROS; i++) begin : g_chroma
    sram_256x64 u_ram (
      .clk    (clk),
      .enable (ram_enable[LUMA_MACROS+i]),
      .write  (ram_write[LUMA_MACROS+i]),
      .addr   (ram_addr[LUMA_MACROS+i]),
      .wdata  (ram_wdata),
      .rdata  (ram_rdata[LUMA_MACROS+i])
    );

    assign chroma_rdata[64*i +: 64] = read_data[LUMA_MACROS+i];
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
      assert ((luma_req & ~slot_q) == '0)
        else $error("line_buffer: luma request outside its slot");
      assert ((chroma_req & ~slot_q) == '0)
        else $error("line_buffer: chroma request outside its slot");
      assert (!(head_valid && (head_macro >= 4'(MACROS))))
        else $error("line_buffer: queued write to macro %0d", head_macro);
      assert (write_go == |write_sel)
        else $error("line_buffer: write pop and macro pins disagree");
      for (int i = 0; i < WINDOW_ROWS; i++) begin
        assert (!(luma_go && (luma_row_macro[i] >= 4'(LUMA_MACROS))))
          else $error("line_buffer: luma row %0d names macro %0d", i, luma_row_macro[i]);
        assert (!(chroma_go && (chroma_row_macro[i] >= 3'(CHROMA_MACROS))))
          else $error("line_buffer: chroma row %0d names macro %0d", i, chroma_row_macro[i]);
        for (int j = i + 1; j < WINDOW_ROWS; j++) begin
          assert (!(luma_go && (luma_row_macro[i] == luma_row_macro[j]) && (luma_row_addr[i] != luma_row_addr[j])))
            else $error("line_buffer: luma rows %0d and %0d share a macro at two addresses", i, j);
          assert (!(chroma_go && (chroma_row_macro[i] == chroma_row_macro[j]) && (chroma_row_addr[i] != chroma_row_addr[j])))
            else $error("line_buffer: chroma rows %0d and %0d share a macro at two addresses", i, j);
        end
      end
    end
  end
`endif

endmodule
