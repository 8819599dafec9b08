// ============================================================================
// lane_booth.sv : radix-4 Booth digits of eight polyphase taps
// ============================================================================
module lane_booth (
  input  logic        clk,
  input  logic [63:0] taps,
  output logic [95:0] digits
);

  // Digit d of tap t at [12t+3d +: 3] as {negate, two, one}
  logic [95:0] encoded;

  for (genvar t = 0; t < 8; t++) begin : g_tap
    logic [8:0] bits;

    assign bits = {taps[8*t +: 8], 1'b0};

    for (genvar d = 0; d < 4; d++) begin : g_digit
      logic [2:0] group;

      assign group = bits[2*d +: 3];
      assign encoded[12*t+3*d] = group[1] ^ group[0];
      assign encoded[12*t+3*d+1] = (group == 3'b011) | (group == 3'b100);
      assign encoded[12*t+3*d+2] = group[2];
    end
  end

  always_ff @(posedge clk) begin
    digits <= encoded;
  end

endmodule
