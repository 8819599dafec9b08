// ============================================================================
// lane_gradient.sv : gradient bucket and coefficient address
// ============================================================================
module lane_gradient (
  input  logic        clk,
  input  logic [39:0] column,
  input  logic        gather,
  input  logic [1:0]  gather_phase,
  input  logic        lookup,
  input  logic [1:0]  lookup_phase,
  input  logic [1:0]  lookup_class,
  output logic        read,
  output logic [7:0]  address
);

  // Columns x+1, x+2 and x+3 arrive in phases 0, 1 and 2
  logic [7:0] left;
  logic [8:0] vertical;
  logic [8:0] horizontal;
  logic [7:0] across;
  logic [7:0] down;
  logic       across_sign;
  logic       down_sign;

  assign horizontal = {1'b0, column[23:16]} - {1'b0, left};

  always_ff @(posedge clk) begin
    if (gather && gather_phase == 2'd0) begin
      left <= column[23:16];
    end
    if (gather && gather_phase == 2'd1) begin
      vertical <= {1'b0, column[31:24]} - {1'b0, column[15:8]};
    end
    if (gather && gather_phase == 2'd2) begin
      across <= horizontal[8] ? 8'(-horizontal) : horizontal[7:0];
      down <= vertical[8] ? 8'(-vertical) : vertical[7:0];
      across_sign <= horizontal[8];
      down_sign <= vertical[8];
    end
  end

  // Orientation and magnitude class
  logic [1:0] orientation;
  logic [8:0] magnitude;
  logic [1:0] strength;
  logic [3:0] bucket;
  logic [3:0] bucket_q;

  assign magnitude = {1'b0, across} + {1'b0, down};

  always_comb begin
    if ({1'b0, across} >= {down, 1'b0}) begin
      orientation = 2'd0;
    end else if ({1'b0, down} >= {across, 1'b0}) begin
      orientation = 2'd1;
    end else if (across_sign == down_sign) begin
      orientation = 2'd2;
    end else begin
      orientation = 2'd3;
    end

    if (magnitude < 9'd16) begin
      strength = 2'd0;
    end else if (magnitude < 9'd64) begin
      strength = 2'd1;
    end else if (magnitude < 9'd160) begin
      strength = 2'd2;
    end else begin
      strength = 2'd3;
    end
  end

  assign bucket = (lookup_phase == 2'd0) ? {strength, orientation} : bucket_q;

  always_ff @(posedge clk) begin
    if (lookup && lookup_phase == 2'd0) begin
      bucket_q <= bucket;
    end
  end

  assign read = lookup;
  assign address = {lookup_class, bucket, lookup_phase};

endmodule
