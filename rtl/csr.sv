// ============================================================================
// csr.sv : AXI4-Lite configuration registers
// ============================================================================
module csr (
  input  logic            clk,
  input  logic            rst,
  input  logic            core_rst,
  input  logic [11:0]     axil_awaddr,
  input  logic            axil_awvalid,
  output logic            axil_awready,
  input  logic [31:0]     axil_wdata,
  input  logic [3:0]      axil_wstrb,
  input  logic            axil_wvalid,
  output logic            axil_wready,
  output logic [1:0]      axil_bresp,
  output logic            axil_bvalid,
  input  logic            axil_bready,
  input  logic [11:0]     axil_araddr,
  input  logic            axil_arvalid,
  output logic            axil_arready,
  output logic [31:0]     axil_rdata,
  output logic [1:0]      axil_rresp,
  output logic            axil_rvalid,
  input  logic            axil_rready,
  output logic            run,
  output logic [10:0]     rows,
  output logic [31:0]     luma_taps0,
  output logic [31:0]     luma_taps1,
  output logic [31:0]     chroma_taps0,
  output logic [31:0]     chroma_taps1,
  output logic [255:0]    coef_data,
  output logic [7:0]      coef_addr,
  output logic            commit_toggle,
  output logic            read_toggle,
  input  logic            ack_toggle,
  input  logic [255:0]    coef_rdata,
  input  logic            core_busy,
  input  logic            core_idle,
  input  logic [16*7-1:0] counters
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_ROWS         = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_LUMA_TAPS0   = 12'h010;
  localparam logic [11:0] ADDR_LUMA_TAPS1   = 12'h014;
  localparam logic [11:0] ADDR_CHROMA_TAPS0 = 12'h018;
  localparam logic [11:0] ADDR_CHROMA_TAPS1 = 12'h01C;
  localparam logic [11:0] ADDR_COEF_DATA0   = 12'h020;
  localparam logic [11:0] ADDR_COEF_DATA7   = 12'h03C;
  localparam logic [11:0] ADDR_COEF_ADDR    = 12'h040;
  localparam logic [11:0] ADDR_COEF_COMMIT  = 12'h044;
  localparam logic [11:0] ADDR_COEF_READ    = 12'h048;
  localparam logic [11:0] ADDR_COUNTER0     = 12'h050;
  localparam logic [11:0] ADDR_COUNTER6     = 12'h068;

  localparam logic [31:0] ID_VALUE     = 32'h5352_5501;
  localparam logic [10:0] ROWS_RESET   = 11'd1080;
  localparam logic [31:0] TAPS0_RESET  = 32'hF93C_0DFE;
  localparam logic [31:0] TAPS1_RESET  = 32'hFE0D_3CF9;

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  typedef struct packed {
    logic mapped;
    logic core_side;
  } decode_t;

  function automatic decode_t decode(input logic [11:0] address);
    decode_t result;
    result = '{mapped: 1'b0, core_side: 1'b0};
    if (address[1:0] == 2'b00) begin
      if (address <= ADDR_COEF_ADDR) begin
        result.mapped = 1'b1;
      end
      if (address == ADDR_STATUS || address == ADDR_COEF_COMMIT || address == ADDR_COEF_READ
          || (address >= ADDR_COUNTER0 && address <= ADDR_COUNTER6)) begin
        result.mapped    = 1'b1;
        result.core_side = 1'b1;
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  // A coefficient request is raised only once the acknowledge of the one
  // before has fallen, so that a late acknowledge cannot complete it.
  typedef enum logic [1:0] {
    WR_COLLECT,
    WR_WAIT,
    WR_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         live;
  logic         awready_reg;
  logic         wready_reg;
  logic         aw_held;
  logic         w_held;
  logic         aw_take;
  logic         w_take;
  logic         b_done;
  logic         aw_held_next;
  logic         w_held_next;
  logic [11:0]  wr_addr;
  logic [31:0]  wr_data;
  logic [3:0]   wr_strb;
  decode_t      wr_decode;
  logic         wr_coef_op;
  logic         wr_commit;
  logic         rows_ok;
  logic         wr_error;

  assign axil_awready = awready_reg & ~rst;
  assign axil_wready  = wready_reg & ~rst;
  assign aw_take      = axil_awvalid & axil_awready;
  assign w_take       = axil_wvalid & axil_wready;
  assign b_done       = axil_bvalid & axil_bready;
  assign aw_held_next = (aw_held | aw_take) & ~b_done;
  assign w_held_next  = (w_held | w_take) & ~b_done;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      wr_addr <= axil_awaddr;
    end
    if (w_take) begin
      wr_data <= axil_wdata;
      wr_strb <= axil_wstrb;
    end
  end

  // Checks on a complete write
  assign wr_decode  = decode(wr_addr);
  assign wr_commit  = (wr_addr == ADDR_COEF_COMMIT);
  assign wr_coef_op = wr_commit | (wr_addr == ADDR_COEF_READ);
  assign rows_ok    = (wr_data >= 32'd32) && (wr_data <= 32'd1080) && (wr_data[2:0] == 3'd0);
  assign wr_error   = ~wr_decode.mapped
                    | (wr_strb != 4'hF)
                    | (wr_decode.core_side & core_rst)
                    | ((wr_addr == ADDR_ROWS) & ~rows_ok)
                    | (wr_coef_op & (run | ~core_idle));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state   <= WR_COLLECT;
      live          <= 1'b0;
      awready_reg   <= 1'b0;
      wready_reg    <= 1'b0;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      axil_bvalid   <= 1'b0;
      axil_bresp    <= RESP_OKAY;
      commit_toggle <= 1'b0;
      read_toggle   <= 1'b0;
      run           <= 1'b0;
      rows          <= ROWS_RESET;
      luma_taps0    <= TAPS0_RESET;
      luma_taps1    <= TAPS1_RESET;
      chroma_taps0  <= TAPS0_RESET;
      chroma_taps1  <= TAPS1_RESET;
      coef_data     <= '0;
      coef_addr     <= '0;
    end else begin
      live        <= 1'b1;
      awready_reg <= live & ~aw_held_next;
      wready_reg  <= live & ~w_held_next;
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;

      case (write_state)
        WR_COLLECT: begin
          if (aw_held & w_held) begin
            if (wr_error) begin
              axil_bresp  <= RESP_SLVERR;
              axil_bvalid <= 1'b1;
              write_state <= WR_RESPOND;
            end else if (wr_coef_op) begin
              if (~ack_toggle) begin
                commit_toggle <= wr_commit;
                read_toggle   <= ~wr_commit;
                write_state   <= WR_WAIT;
              end
            end else begin
              case (wr_addr)
                ADDR_CTRL:         run          <= wr_data[0];
                ADDR_ROWS:         rows         <= wr_data[10:0];
                ADDR_LUMA_TAPS0:   luma_taps0   <= wr_data;
                ADDR_LUMA_TAPS1:   luma_taps1   <= wr_data;
                ADDR_CHROMA_TAPS0: chroma_taps0 <= wr_data;
                ADDR_CHROMA_TAPS1: chroma_taps1 <= wr_data;
                ADDR_COEF_ADDR:    coef_addr    <= wr_data[7:0];
                default: begin
                  for (int word = 0; word < 8; word++) begin
                    if (wr_addr == ADDR_COEF_DATA0 + 12'(4 * word)) begin
                      coef_data[32*word +: 32] <= wr_data;
                    end
                  end
                end
              endcase
              axil_bresp  <= RESP_OKAY;
              axil_bvalid <= 1'b1;
              write_state <= WR_RESPOND;
            end
          end
        end

        // The core side is reset no later than this side sees it, and its
        // acknowledge then holds while the request stands, so the answer is
        // OKAY exactly when the coefficient operation was done.
        WR_WAIT: begin
          if (ack_toggle) begin
            if (read_toggle) begin
              coef_data <= coef_rdata;
            end
            commit_toggle <= 1'b0;
            read_toggle   <= 1'b0;
            axil_bresp    <= RESP_OKAY;
            axil_bvalid   <= 1'b1;
            write_state   <= WR_RESPOND;
          end else if (core_rst) begin
            commit_toggle <= 1'b0;
            read_toggle   <= 1'b0;
            axil_bresp    <= RESP_SLVERR;
            axil_bvalid   <= 1'b1;
            write_state   <= WR_RESPOND;
          end
        end

        default: begin
          if (axil_bready) begin
            axil_bvalid <= 1'b0;
            write_state <= WR_COLLECT;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic        arready_reg;
  logic        ar_held;
  logic        ar_take;
  logic        r_done;
  logic        ar_held_next;
  logic [11:0] rd_addr;
  decode_t     rd_decode;
  logic [31:0] rd_value;
  logic [2:0]  counter_index;

  assign axil_arready  = arready_reg & ~rst;
  assign ar_take       = axil_arvalid & axil_arready;
  assign r_done        = axil_rvalid & axil_rready;
  assign ar_held_next  = (ar_held | ar_take) & ~r_done;
  assign rd_decode     = decode(rd_addr);
  assign counter_index = 3'(rd_addr[6:2] - 5'd20);

  always_ff @(posedge clk) begin
    if (ar_take) begin
      rd_addr <= axil_araddr;
    end
  end

  // Read data
  always_comb begin
    rd_value = '0;
    case (rd_addr)
      ADDR_ID:           rd_value = ID_VALUE;
      ADDR_CTRL:         rd_value = {31'd0, run};
      ADDR_ROWS:         rd_value = {21'd0, rows};
      ADDR_STATUS:       rd_value = {30'd0, core_idle, core_busy};
      ADDR_LUMA_TAPS0:   rd_value = luma_taps0;
      ADDR_LUMA_TAPS1:   rd_value = luma_taps1;
      ADDR_CHROMA_TAPS0: rd_value = chroma_taps0;
      ADDR_CHROMA_TAPS1: rd_value = chroma_taps1;
      ADDR_COEF_ADDR:    rd_value = {24'd0, coef_addr};
      default: begin
        if (rd_addr >= ADDR_COEF_DATA0 && rd_addr <= ADDR_COEF_DATA7 && rd_addr[1:0] == 2'b00) begin
          rd_value = coef_data[32*rd_addr[4:2] +: 32];
        end
        if (rd_addr >= ADDR_COUNTER0 && rd_addr <= ADDR_COUNTER6 && rd_addr[1:0] == 2'b00) begin
          rd_value = {16'd0, counters[16*counter_index +: 16]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arready_reg <= 1'b0;
      ar_held     <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rresp  <= RESP_OKAY;
      axil_rdata  <= '0;
    end else begin
      arready_reg <= live & ~ar_held_next;
      ar_held     <= ar_held_next;
      if (r_done) begin
        axil_rvalid <= 1'b0;
      end else if (ar_held & ~axil_rvalid) begin
        axil_rvalid <= 1'b1;
        if (~rd_decode.mapped | (rd_decode.core_side & core_rst)) begin
          axil_rresp <= RESP_SLVERR;
          axil_rdata <= '0;
        end else begin
          axil_rresp <= RESP_OKAY;
          axil_rdata <= rd_value;
        end
      end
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
    !(commit_toggle && read_toggle));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    (axil_bvalid && !axil_bready) |=> axil_bvalid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    (axil_rvalid && !axil_rready) |=> axil_rvalid);
`endif

endmodule
