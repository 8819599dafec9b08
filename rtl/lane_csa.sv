// ============================================================================
// lane_csa.sv : carry-save reduction of summand rows
// ============================================================================
module lane_csa #(
  parameter int WIDTH  = 24,
  parameter int ROWS   = 3,
  parameter int LEVELS = 1,
  parameter int OUTS   = 2
) (
  input  logic [ROWS*WIDTH-1:0] rows_in,
  output logic [OUTS*WIDTH-1:0] rows_out
);

  // Full adders on each group of three rows, leftover rows pass
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT   = 2 * GROUPS + ROWS % 3;

  logic [NEXT*WIDTH-1:0] level;

  for (genvar g = 0; g < GROUPS; g++) begin : g_add
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-1:0] majority;

    assign a = rows_in[(3*g)*WIDTH +: WIDTH];
    assign b = rows_in[(3*g+1)*WIDTH +: WIDTH];
    assign c = rows_in[(3*g+2)*WIDTH +: WIDTH];
    assign majority = (a & b) | (a & c) | (b & c);
    assign level[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
    assign level[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
  end

  if (NEXT > 2 * GROUPS) begin : g_pass
    assign level[NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows_in[ROWS*WIDTH-1:3*GROUPS*WIDTH];
  end

  // Further levels. A mismatched OUTS leaves the output undriven, which lint
  // reports.
  if (LEVELS > 1) begin : g_more
    lane_csa #(
      .WIDTH  (WIDTH),
      .ROWS   (NEXT),
      .LEVELS (LEVELS - 1),
      .OUTS   (OUTS)
    ) u_next (
      .rows_in  (level),
      .rows_out (rows_out)
    );
  end else if (OUTS == NEXT) begin : g_last
    assign rows_out = level;
  end

endmodule
