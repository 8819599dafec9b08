// ============================================================================
// lane_clip.sv : fixed arithmetic shift and clip to a pixel
// ============================================================================
module lane_clip #(
  parameter int WIDTH = 28,
  parameter int SHIFT = 12
) (
  input  logic [WIDTH-1:0] value,
  output logic [7:0]       pixel
);

  logic [WIDTH-SHIFT-1:0] scaled;
  logic                   negative;
  logic                   overflow;

  assign scaled = value[WIDTH-1:SHIFT];
  assign negative = scaled[WIDTH-SHIFT-1];
  assign overflow = |scaled[WIDTH-SHIFT-2:8];
  assign pixel = negative ? 8'd0 : (overflow ? 8'd255 : scaled[7:0]);

endmodule
