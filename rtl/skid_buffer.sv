// ============================================================================
// skid_buffer.sv : two-entry buffer with a registered input ready
// ============================================================================
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data
);

  logic [WIDTH-1:0]  entry [2];
  logic              wr_ptr;
  logic              rd_ptr;
  logic [1:0]        count;
  logic [1:0]        count_hold;
  logic [1:0]        count_pop;
  logic              push;
  logic              pop;

  assign push      = in_valid && in_ready;
  assign out_valid = (count != 2'd0);
  assign pop       = out_valid && out_ready;
  assign out_data  = entry[rd_ptr];

  // Both next counts come from registers; the late out_ready only selects
  assign count_hold = count + {1'b0, push};
  assign count_pop  = count + {1'b0, push} - 2'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[wr_ptr] <= in_data;
    end
  end

  // Only the pointers, the count and in_ready see out_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr   <= 1'b0;
      rd_ptr   <= 1'b0;
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= !wr_ptr;
      end
      if (pop) begin
        rd_ptr <= !rd_ptr;
      end
      if (pop) begin
        count    <= count_pop;
        in_ready <= (count_pop != 2'd2);
      end else begin
        count    <= count_hold;
        in_ready <= (count_hold != 2'd2);
      end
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
      assert (!(push && (count == 2'd2)))
        else $error("skid buffer overflow");
    end
  end
`endif

endmodule
