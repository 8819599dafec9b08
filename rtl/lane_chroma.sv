// ============================================================================
// lane_chroma.sv : chroma upscaler, one pixel a cycle
// ============================================================================
module lane_chroma (
  input  logic        clk,
  input  logic [63:0] taps,
  input  logic [39:0] column,
  input  logic        column_phase,
  input  logic        phase_x,
  input  logic [2:0]  position,
  output logic [7:0]  pixel
);

  // Taps of both phases
  logic [95:0] digits;

  lane_booth u_booth (
    .clk    (clk),
    .taps   (taps),
    .digits (digits)
  );

  // Vertical pass, the phase of the row being streamed
  logic [31:0] rows;
  logic [47:0] vertical_taps;
  logic [17:0] vertical;

  assign rows = column_phase ? column[39:8] : column[31:0];
  assign vertical_taps = column_phase ? digits[95:48] : digits[47:0];

  lane_fir4 #(
    .IN_WIDTH  (8),
    .IN_SIGNED (1'b0),
    .PP_WIDTH  (10),
    .SUM_WIDTH (18),
    .ROUND     (0)
  ) u_vertical (
    .clk      (clk),
    .operands (rows),
    .taps     (vertical_taps),
    .sum      (vertical)
  );

  // Columns are made one a cycle and used one every two cycles, so each tap
  // picks its column from the history by output position.
  logic [17:0] history [1:11];

  always_ff @(posedge clk) begin
    history[1] <= vertical;
    for (int d = 2; d <= 11; d++) begin
      history[d] <= history[d-1];
    end
  end

  logic [71:0] span;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      span[18*k +: 18] = history[4+int'(position)-k];
    end
  end

  // Horizontal pass
  logic [47:0] horizontal_taps;
  logic [27:0] horizontal;

  assign horizontal_taps = phase_x ? digits[95:48] : digits[47:0];

  lane_fir4 #(
    .IN_WIDTH  (18),
    .IN_SIGNED (1'b1),
    .PP_WIDTH  (20),
    .SUM_WIDTH (28),
    .ROUND     (2048)
  ) u_horizontal (
    .clk      (clk),
    .operands (span),
    .taps     (horizontal_taps),
    .sum      (horizontal)
  );

  // Shift and clip
  lane_clip #(
    .WIDTH (28),
    .SHIFT (12)
  ) u_clip (
    .value (horizontal),
    .pixel (pixel)
  );

endmodule
