// ============================================================================
// packer.sv : output stream port registers behind a skid buffer
// ============================================================================
module packer (
  input  logic          clk,
  input  logic          rst,
  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [127:0]  beat_data,
  input  logic [15:0]   beat_keep,
  input  logic [32:0]   beat_user,
  input  logic          beat_last,
  output logic [127:0]  out_tdata,
  output logic [15:0]   out_tkeep,
  output logic [32:0]   out_tuser,
  output logic          out_tlast,
  output logic          out_tvalid,
  input  logic          out_tready,
  output logic          stripe_done
);

  localparam int BEAT_BITS = 128 + 16 + 33 + 1;

  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic                  bank_load;

  skid_buffer #(
    .WIDTH (BEAT_BITS)
  ) u_skid_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, beat_user, beat_keep, beat_data}),
    .out_valid (skid_valid),
    .out_ready (bank_load),
    .out_data  (skid_data)
  );

  // The port bank loads on the raw out_tready, which arrives late in the
  // cycle; everything else in its input cone comes from registers.
  assign bank_load = !out_tvalid || out_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
    end else if (bank_load) begin
      out_tvalid <= skid_valid;
    end
  end

  // out_tlast is a control output, so it has a reset; the data fields do not
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tlast <= 1'b0;
    end else if (bank_load && skid_valid) begin
      out_tlast <= skid_data[BEAT_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_load && skid_valid) begin
      {out_tuser, out_tkeep, out_tdata} <= skid_data[BEAT_BITS-2:0];
    end
  end

  // End-of-stripe beat taken
  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= out_tvalid && out_tready && out_tlast;
    end
  end

endmodule
