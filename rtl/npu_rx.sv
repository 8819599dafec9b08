// ============================================================================
// npu_rx.sv : NPU map link receiver
// ============================================================================
module npu_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic [31:0] npu_map_data,
  input  logic        npu_map_valid,
  output logic        npu_map_ready,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [31:0] fifo_data
);

  logic        reset_any;
  logic        live;
  logic        ready_reg;
  logic        take;
  logic        out_valid;
  logic [31:0] out_data;
  logic        held_valid;
  logic [31:0] held_data;
  logic        synced;
  logic        keep;
  logic        push;
  logic        out_free;
  logic        held_valid_next;

  assign reset_any     = rst | core_rst;
  assign npu_map_ready = ready_reg & ~reset_any;
  assign take          = npu_map_valid & npu_map_ready;

  // Data words before the first header after reset are dropped at the output,
  // in a cycle in which the FIFO could have taken them
  assign keep       = out_data[31] | synced;
  assign push       = out_valid & keep & fifo_ready;
  assign out_free   = ~out_valid | fifo_ready;
  assign fifo_valid = out_valid & keep;
  assign fifo_data  = out_data;

  // Output register with a skid register behind the registered ready
  assign held_valid_next = held_valid ? (~out_free | take) : (take & ~out_free);

  always_ff @(posedge clk) begin
    if (reset_any) begin
      live       <= 1'b0;
      ready_reg  <= 1'b0;
      out_valid  <= 1'b0;
      held_valid <= 1'b0;
      synced     <= 1'b0;
    end else begin
      live       <= 1'b1;
      ready_reg  <= live & ~held_valid_next;
      held_valid <= held_valid_next;
      if (out_free) begin
        out_valid <= held_valid | take;
      end
      if (push & out_data[31]) begin
        synced <= 1'b1;
      end
    end
  end

  // Words
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= held_valid ? held_data : npu_map_data;
    end
    if (take & (held_valid | ~out_free)) begin
      held_data <= npu_map_data;
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset, because the start state is
  // arbitrary until then. The flag is read as sampled, because disable iff
  // takes current values and would let in the edge on which the reset
  // first acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_any) begin
      reset_seen <= 1'b1;
    end
  end

  // No word is taken while the skid register is held
  assert property (@(posedge clk) disable iff (reset_any !== 1'b0 || !$sampled(reset_seen))
    take |-> !(held_valid && !out_free));
`endif

endmodule
