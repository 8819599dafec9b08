// ============================================================================
// coef_store.sv : learned-filter coefficient memory of one lane
// ============================================================================
module coef_store (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         pipe_read,
  input  logic [7:0]   pipe_address,
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [7:0]   coef_addr,
  input  logic [255:0] coef_wdata,
  output logic [255:0] coef_data,
  output logic         coef_rvalid,
  output logic         busy
);

  // Macro pins, all from flip-flops. The write data is taken straight from
  // the register side, which holds it past the write cycle.
  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;
  logic       read_q1;
  logic       read_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      coef_rvalid <= 1'b0;
    end else begin
      enable_q <= coef_write | coef_read | pipe_read;
      write_q <= coef_write;
      read_q1 <= coef_read;
      read_q2 <= read_q1;
      coef_rvalid <= read_q2;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= (coef_write | coef_read) ? coef_addr : pipe_address;
  end

  // Half 0 holds bits 127:0
  logic [255:0] read_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    sram_256x128 u_ram (
      .clk    (clk),
      .enable (enable_q),
      .write  (write_q),
      .addr   (address_q),
      .wdata  (coef_wdata[128*h +: 128]),
      .rdata  (read_data[128*h +: 128])
    );
  end

  // Read data register
  always_ff @(posedge gated_clk) begin
    coef_data <= read_data;
  end

  assign busy = enable_q | read_q1 | read_q2;

endmodule
