// ============================================================================
// lane_fir4.sv : four-tap multiply-accumulate, Booth taps, three stages
// ============================================================================
module lane_fir4 #(
  parameter int IN_WIDTH  = 8,
  parameter bit IN_SIGNED = 1'b0,
  parameter int PP_WIDTH  = 10,
  parameter int SUM_WIDTH = 18,
  parameter int ROUND     = 0
) (
  input  logic                  clk,
  input  logic [4*IN_WIDTH-1:0] operands,
  input  logic [47:0]           taps,
  output logic [SUM_WIDTH-1:0]  sum
);

  localparam int ROWS = 21;

  // Each product row is signed. Its top bit is inverted, and one constant
  // row pays back the offsets of all rows.
  localparam longint OFFSET = longint'(85) * 4 * (longint'(1) << (PP_WIDTH - 1));
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(longint'(ROUND) - OFFSET);

  logic [PP_WIDTH-1:0]       extended [4];
  logic [ROWS*SUM_WIDTH-1:0] summands;

  // Operands
  for (genvar i = 0; i < 4; i++) begin : g_operand
    if (IN_SIGNED) begin : g_signed
      assign extended[i] = PP_WIDTH'($signed(operands[i*IN_WIDTH +: IN_WIDTH]));
    end else begin : g_unsigned
      assign extended[i] = PP_WIDTH'(operands[i*IN_WIDTH +: IN_WIDTH]);
    end
  end

  // Booth partial products
  for (genvar i = 0; i < 4; i++) begin : g_tap
    logic [3:0] negate;

    for (genvar d = 0; d < 4; d++) begin : g_digit
      logic                one;
      logic                two;
      logic [PP_WIDTH-1:0] magnitude;
      logic [PP_WIDTH-1:0] product;
      logic [SUM_WIDTH-1:0] row;

      assign one = taps[12*i+3*d];
      assign two = taps[12*i+3*d+1];
      assign negate[d] = taps[12*i+3*d+2];
      assign magnitude = two ? (extended[i] << 1) : (one ? extended[i] : '0);
      assign product = magnitude ^ {PP_WIDTH{negate[d]}};
      assign row = SUM_WIDTH'({~product[PP_WIDTH-1], product[PP_WIDTH-2:0]});
      assign summands[(4*i+d)*SUM_WIDTH +: SUM_WIDTH] = row << (2 * d);
    end

    assign summands[(16+i)*SUM_WIDTH +: SUM_WIDTH] =
      SUM_WIDTH'({negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]});
  end

  assign summands[20*SUM_WIDTH +: SUM_WIDTH] = BIAS;

  // Stage 1: four levels
  logic [5*SUM_WIDTH-1:0] level1;
  logic [5*SUM_WIDTH-1:0] level1_q;

  lane_csa #(
    .WIDTH  (SUM_WIDTH),
    .ROWS   (ROWS),
    .LEVELS (4),
    .OUTS   (5)
  ) u_level1 (
    .rows_in  (summands),
    .rows_out (level1)
  );

  always_ff @(posedge clk) begin
    level1_q <= level1;
  end

  // Stage 2: three levels
  logic [2*SUM_WIDTH-1:0] level2;
  logic [2*SUM_WIDTH-1:0] level2_q;

  lane_csa #(
    .WIDTH  (SUM_WIDTH),
    .ROWS   (5),
    .LEVELS (3),
    .OUTS   (2)
  ) u_level2 (
    .rows_in  (level1_q),
    .rows_out (level2)
  );

  always_ff @(posedge clk) begin
    level2_q <= level2;
  end

  // Stage 3: carry-propagate add
  always_ff @(posedge clk) begin
    sum <= level2_q[SUM_WIDTH-1:0] + level2_q[2*SUM_WIDTH-1:SUM_WIDTH];
  end

endmodule
