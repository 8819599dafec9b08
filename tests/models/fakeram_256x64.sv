// ============================================================================
// fakeram_256x64.sv : memory model with a clock edge count
// ============================================================================
`include "tests/models/memory_clock_pkg.sv"

module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:255];

  // Read data is unknown after an idle cycle, as in the macro's own model, so
  // that logic relying on held read data shows up in four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  memory_clock_monitor u_clock_monitor (
    .clk   (clk),
    .ce_in (ce_in)
  );

endmodule
