// ============================================================================
// lane_polyphase.sv : plain-tile luma upscaler, two pixels a cycle
// ============================================================================
module lane_polyphase (
  input  logic        clk,
  input  logic [63:0] taps,
  input  logic [39:0] column,
  input  logic        phase_y,
  output logic [15:0] pixels
);

  // Taps of both phases
  logic [95:0] digits;

  lane_booth u_booth (
    .clk    (clk),
    .taps   (taps),
    .digits (digits)
  );

  // Vertical pass, both output-row phases of each streamed column
  logic [17:0] upper;
  logic [17:0] lower;

  lane_fir4 #(
    .IN_WIDTH  (8),
    .IN_SIGNED (1'b0),
    .PP_WIDTH  (10),
    .SUM_WIDTH (18),
    .ROUND     (0)
  ) u_vertical0 (
    .clk      (clk),
    .operands (column[31:0]),
    .taps     (digits[47:0]),
    .sum      (upper)
  );

  lane_fir4 #(
    .IN_WIDTH  (8),
    .IN_SIGNED (1'b0),
    .PP_WIDTH  (10),
    .SUM_WIDTH (18),
    .ROUND     (0)
  ) u_vertical1 (
    .clk      (clk),
    .operands (column[39:8]),
    .taps     (digits[95:48]),
    .sum      (lower)
  );

  // Column histories. Phase-0 rows use the last five columns; phase-1 rows
  // run sixteen cycles later, so their columns wait in a longer chain.
  logic [17:0] upper_history [1:4];
  logic [17:0] lower_history [1:20];

  always_ff @(posedge clk) begin
    upper_history[1] <= upper;
    lower_history[1] <= lower;
    for (int d = 2; d <= 4; d++) begin
      upper_history[d] <= upper_history[d-1];
    end
    for (int d = 2; d <= 20; d++) begin
      lower_history[d] <= lower_history[d-1];
    end
  end

  // Five columns centred on the output pixel, oldest first
  logic [89:0] span;

  always_comb begin
    if (phase_y) begin
      for (int j = 0; j < 5; j++) begin
        span[18*j +: 18] = lower_history[20-j];
      end
    end else begin
      span[72 +: 18] = upper;
      for (int j = 0; j < 4; j++) begin
        span[18*j +: 18] = upper_history[4-j];
      end
    end
  end

  // Horizontal pass, both output-column phases
  logic [27:0] even_sum;
  logic [27:0] odd_sum;

  lane_fir4 #(
    .IN_WIDTH  (18),
    .IN_SIGNED (1'b1),
    .PP_WIDTH  (20),
    .SUM_WIDTH (28),
    .ROUND     (2048)
  ) u_horizontal0 (
    .clk      (clk),
    .operands (span[71:0]),
    .taps     (digits[47:0]),
    .sum      (even_sum)
  );

  lane_fir4 #(
    .IN_WIDTH  (18),
    .IN_SIGNED (1'b1),
    .PP_WIDTH  (20),
    .SUM_WIDTH (28),
    .ROUND     (2048)
  ) u_horizontal1 (
    .clk      (clk),
    .operands (span[89:18]),
    .taps     (digits[95:48]),
    .sum      (odd_sum)
  );

  // Shift and clip
  lane_clip #(
    .WIDTH (28),
    .SHIFT (12)
  ) u_clip0 (
    .value (even_sum),
    .pixel (pixels[7:0])
  );

  lane_clip #(
    .WIDTH (28),
    .SHIFT (12)
  ) u_clip1 (
    .value (odd_sum),
    .pixel (pixels[15:8])
  );

endmodule
