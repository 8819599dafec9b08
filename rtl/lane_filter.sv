// ============================================================================
// lane_filter.sv : 25-tap learned filter, compressor tree and rounding
// ============================================================================
module lane_filter (
  input  logic         clk,
  input  logic [199:0] window,
  input  logic [255:0] coef,
  output logic [7:0]   pixel
);

  // Each product is unsigned pixel times signed tap: the tap's sign bit row
  // is inverted (Baugh-Wooley) and 2^9 * 255 per product is taken back by a
  // constant row.
  localparam int  TAPS   = 25;
  localparam int  GROUP  = 15;
  localparam int  WIDTH  = 24;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(-(TAPS * 255 * 512));

  // --------------------------------------------------------------------------
  // Stage A: partial products, reduced by pixel bit
  // --------------------------------------------------------------------------
  logic [4*GROUP-1:0] group_q [8];
  logic [5:0]         shift_a;

  for (genvar j = 0; j < 8; j++) begin : g_bit
    logic [TAPS*GROUP-1:0] rows;
    logic [4*GROUP-1:0]    reduced;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic       pixel_bit;
      logic [9:0] tap;

      assign pixel_bit = window[8*t+j];
      assign tap = coef[10*t +: 10];
      assign rows[t*GROUP +: GROUP] = GROUP'({~(pixel_bit & tap[9]), {9{pixel_bit}} & tap[8:0]});
    end

    lane_csa #(
      .WIDTH  (GROUP),
      .ROWS   (TAPS),
      .LEVELS (5),
      .OUTS   (4)
    ) u_group (
      .rows_in  (rows),
      .rows_out (reduced)
    );

    always_ff @(posedge clk) begin
      group_q[j] <= reduced;
    end
  end

  always_ff @(posedge clk) begin
    shift_a <= coef[255:250];
  end

  // --------------------------------------------------------------------------
  // Stage B: groups at their weights, bias and rounding bit
  // --------------------------------------------------------------------------
  logic [34*WIDTH-1:0] aligned;
  logic [WIDTH-1:0]    round_bit;
  logic [6*WIDTH-1:0]  level_b;
  logic [6*WIDTH-1:0]  level_b_q;
  logic [5:0]          shift_b;

  for (genvar j = 0; j < 8; j++) begin : g_align
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign aligned[(4*j+r)*WIDTH +: WIDTH] = WIDTH'(group_q[j][r*GROUP +: GROUP]) << j;
    end
  end

  // Shifts past 23 give zero with or without the rounding bit
  always_comb begin
    round_bit = '0;
    if (shift_a != 6'd0 && shift_a <= 6'd23) begin
      round_bit[5'(shift_a-6'd1)] = 1'b1;
    end
  end

  assign aligned[32*WIDTH +: WIDTH] = BIAS;
  assign aligned[33*WIDTH +: WIDTH] = round_bit;

  lane_csa #(
    .WIDTH  (WIDTH),
    .ROWS   (34),
    .LEVELS (5),
    .OUTS   (6)
  ) u_level_b (
    .rows_in  (aligned),
    .rows_out (level_b)
  );

  always_ff @(posedge clk) begin
    level_b_q <= level_b;
    shift_b <= shift_a;
  end

  // --------------------------------------------------------------------------
  // Stage C: down to two rows
  // --------------------------------------------------------------------------
  logic [2*WIDTH-1:0] level_c;
  logic [2*WIDTH-1:0] level_c_q;
  logic [5:0]         shift_c;

  lane_csa #(
    .WIDTH  (WIDTH),
    .ROWS   (6),
    .LEVELS (3),
    .OUTS   (2)
  ) u_level_c (
    .rows_in  (level_b_q),
    .rows_out (level_c)
  );

  always_ff @(posedge clk) begin
    level_c_q <= level_c;
    shift_c <= shift_b;
  end

  // --------------------------------------------------------------------------
  // Carry-propagate add
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] total;
  logic [5:0]       shift_d;

  always_ff @(posedge clk) begin
    total <= level_c_q[WIDTH-1:0] + level_c_q[2*WIDTH-1:WIDTH];
    shift_d <= shift_c;
  end

  // --------------------------------------------------------------------------
  // Shift and clip
  // --------------------------------------------------------------------------
  logic signed [WIDTH-1:0] scaled;

  assign scaled = $signed(total) >>> shift_d;
  assign pixel = scaled[WIDTH-1] ? 8'd0 : ((|scaled[WIDTH-2:8]) ? 8'd255 : scaled[7:0]);

endmodule
